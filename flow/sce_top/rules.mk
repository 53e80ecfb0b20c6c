# ORFS for the top, with sce_tile as a hardened block from build/views
TOP_WORK = $(CURDIR)/build/sce_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/sce_top/base
TOP_VIEWS ?= $(CURDIR)/build/views
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/sce_top/config.mk \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(NUM_CORES) \
	TILE_VIEWS=$(TOP_VIEWS) \
	DONT_USE_CELLS='$(TILE_DONT_USE)'

TOP_TILE_VIEWS = $(TOP_VIEWS)/sce_tile.lef $(TOP_VIEWS)/sce_tile_ss.lib $(TOP_VIEWS)/sce_tile_ff.lib

.PHONY: top-synth top-floorplan top-place top-check top-early top-picture top-clean

top-synth: $(TOP_TILE_VIEWS)
	$(TOP_ORFS) synth

top-floorplan: $(TOP_TILE_VIEWS)
	$(TOP_ORFS) floorplan

top-place: $(TOP_TILE_VIEWS)
	$(TOP_ORFS) place

# Any other ORFS target, such as top-gui_3_place or top-clean_place
top-%:
	$(TOP_ORFS) $*

top-clean:
	rm -rf $(TOP_WORK)

$(TOP_RESULTS)/3_place.odb: $(TOP_TILE_VIEWS)
	$(TOP_ORFS) place

# Floorplan, pin and layer targets on the placed top
top-check: $(TOP_RESULTS)/3_place.odb
	CHECK_DB=$< CHECK_CONFIG=flow/sce_top/config.mk \
		openroad -no_splash -exit scripts/check_floorplan.tcl

# Constraints and taps on the placed top
top-early: $(TOP_RESULTS)/3_place.odb
	signoff run signoff/sce_top.toml --early $< --out build/signoff/sce_top.early -j 4

# Placed top picture
top-picture: build/sce_top/sce_top_placed.png

build/sce_top/sce_top_placed.png: $(TOP_RESULTS)/3_place.odb flow/sce_top/picture.tcl flow/sce_top/picture.py
	PICTURE_DB=$< PICTURE_BOXES=build/sce_top/placed_boxes.txt \
		openroad -no_splash -exit flow/sce_top/picture.tcl > build/sce_top/picture.log 2>&1
	PICTURE_BOXES=build/sce_top/placed_boxes.txt PICTURE_OUT=$@ PICTURE_WIDTH=720 \
		klayout -zz -r flow/sce_top/picture.py >> build/sce_top/picture.log 2>&1

# Timing ECO on the routed top, then the ECO variant's final report and GDS
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/sce_top/eco
.PHONY: top-eco
top-eco: $(TOP_RESULTS)/6_final.odb
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_RESULTS)/* $(TOP_ECO_RESULTS)/
	rm -f $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_RESULTS)/6_1_merged.gds
	echo 'if {[catch {source $(CURDIR)/flow/sce_top/eco.tcl} message]} {puts "ECO failed: $$message"; exit 1}; exit 0' | \
		TOP_ECO_SPEF=$(TOP_RESULTS)/6_final.spef $(TOP_ORFS) FLOW_VARIANT=eco open_6_final.odb
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Hand-off views of the top: LEF, and Liberty for each corner written in a session of its own
TOP_HANDOFF = build/handoff/sce_top
TOP_VIEW_DB = $(TOP_RESULTS)/6_final.odb
TOP_VIEW_SDC = constraints/sce_top_func.sdc
top_corner_libs = $(shell $(TOP_ORFS) -s print-$(1)_NLDM_LIB_FILES | sed 's/^[A-Z_]*: //') $(SRAM_VIEW_LIBS)
SRAM_VIEW_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x64.lib
TOP_LIBS_ss = $(call top_corner_libs,WC) $(TOP_VIEWS)/sce_tile_ss.lib
TOP_LIBS_tt = $(call top_corner_libs,TC) $(TOP_VIEWS)/sce_tile_tt.lib
TOP_LIBS_ff = $(call top_corner_libs,BC) $(TOP_VIEWS)/sce_tile_ff.lib

.PHONY: top-views handoff
top-views: $(TOP_HANDOFF)/sce_top.lef $(foreach corner,ss tt ff,$(TOP_HANDOFF)/sce_top_$(corner).lib)

$(TOP_HANDOFF)/sce_top.lef: $(TOP_VIEW_DB)
	mkdir -p $(TOP_HANDOFF)
	VIEW_DB=$(TOP_VIEW_DB) VIEW_OUT=$@ openroad -no_splash -exit flow/sce_top/write_lef.tcl > $(TOP_HANDOFF)/sce_top_lef.log 2>&1

$(TOP_HANDOFF)/sce_top_%.lib: $(TOP_VIEW_DB) $(TOP_VIEW_SDC) constraints/sce_top_common.sdc
	mkdir -p $(TOP_HANDOFF)
	VIEW_LIBS="$(TOP_LIBS_$*)" VIEW_DB=$(TOP_VIEW_DB) VIEW_SDC=$(TOP_VIEW_SDC) VIEW_CORNER=$* VIEW_OUT=$@ \
		VIEW_SPEF=$(TOP_RESULTS)/6_final.spef \
		openroad -no_splash -exit flow/sce_top/write_lib.tcl > $(TOP_HANDOFF)/sce_top_$*.log 2>&1

# Everything a chip integration team takes, for both levels: GDS, LEF, Liberty, netlist, SPEF, SDC
handoff: tile-views top-views
	mkdir -p build/handoff/sce_tile
	cp $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.v $(TILE_RESULTS)/6_final.spef build/handoff/sce_tile/
	cp $(VIEWS)/sce_tile.lef $(VIEWS)/sce_tile_ss.lib $(VIEWS)/sce_tile_tt.lib $(VIEWS)/sce_tile_ff.lib build/handoff/sce_tile/
	cp constraints/sce_tile_common.sdc constraints/sce_tile_func.sdc constraints/sce_tile_shift.sdc build/handoff/sce_tile/
	cp $(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.v $(TOP_RESULTS)/6_final.spef $(TOP_HANDOFF)/
	cp constraints/sce_top_common.sdc constraints/sce_top_func.sdc constraints/sce_top_shift.sdc $(TOP_HANDOFF)/

# Routed top picture, from the final report's routing image
.PHONY: top-picture-routed
top-picture-routed:
	convert $(TOP_WORK)/reports/asap7/sce_top/base/final_routing.webp.png -resize 900x -colors 64 doc/images/sce_top_routed.png
