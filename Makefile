export FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
# Yosys's ABC can hang when TMPDIR is a long path.
export TMPDIR = /tmp

all: tile-views

# ORFS for the tile
# The platform sets DONT_USE_CELLS with '=', so ours must come from the command line. DFFHQx4 is
# barred because it has no scan twin.
TILE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
TILE_WORK = $(CURDIR)/build/sce_tile
TILE_RESULTS = $(TILE_WORK)/results/asap7/sce_tile/base
# ORFS runs serially: under make -j its copy steps look for a stage's SDC before the stage writes it.
TILE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/sce_tile/config.mk \
	WORK_HOME=$(TILE_WORK) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS='$(TILE_DONT_USE)'
# The build targets run ORFS through a wrapper that keeps each stage whose inputs hash as before.
TILE_STAMPED = scripts/orfs_stamped.py sce_tile $(TILE_ORFS)

.PHONY: all tile-synth tile-floorplan tile-place tile-cts tile-route tile-gds tile-early tile-views tile-picture tile-picture-routed tile-clean tile-stamp

tile-synth:
	$(TILE_STAMPED) synth

tile-floorplan:
	$(TILE_STAMPED) floorplan

tile-place:
	$(TILE_STAMPED) place

tile-cts:
	$(TILE_STAMPED) cts

tile-route:
	$(TILE_STAMPED) route

tile-gds:
	$(TILE_STAMPED) finish

# Any other ORFS target, such as tile-gui_3_place or tile-clean_place
tile-%:
	$(TILE_ORFS) $*

tile-clean:
	rm -rf $(TILE_WORK)

# Stamps the tile's present results as built from the present inputs
tile-stamp:
	scripts/orfs_stamped.py sce_tile --record $(TILE_ORFS)

$(TILE_RESULTS)/3_place.odb:
	$(TILE_STAMPED) place

# Constraints and taps on the placed tile
tile-early: $(TILE_RESULTS)/3_place.odb
	signoff run signoff/sce_tile.toml --early $< --out build/signoff/sce_tile.early -j 4

# Leakage recovery runs in the final report, which ORFS does not rerun when only a hook changes.
.PHONY: tile-recover tile-leakage
tile-recover:
	$(TILE_ORFS) clean_finish
	$(TILE_ORFS) finish

# Vt mix and TT leakage before recovery (6_1_fill) and after it (6_final)
tile-leakage:
	VT_DESIGN=$(TILE_RESULTS)/6_1_fill.odb openroad -no_splash -exit scripts/vt_mix.tcl
	VT_DESIGN=$(TILE_RESULTS)/6_final.odb openroad -no_splash -exit scripts/vt_mix.tcl

# Tile views for the top
# They come from the routed tile with its extracted parasitics once it exists, and from the placed
# tile with estimated ones before that.
VIEWS = build/views
TILE_ROUTED = $(wildcard $(TILE_RESULTS)/6_final.odb)
TILE_VIEW_DB ?= $(if $(TILE_ROUTED),$(TILE_ROUTED),$(TILE_RESULTS)/3_place.odb)
TILE_VIEW_SPEF ?= $(if $(TILE_ROUTED),$(TILE_RESULTS)/6_final.spef)
TILE_VIEW_SDC = constraints/sce_tile_view.sdc
TILE_VIEW_CORNERS = ss tt ff

TILE_VIEW_FILES = $(VIEWS)/sce_tile.lef $(foreach corner,$(TILE_VIEW_CORNERS),$(VIEWS)/sce_tile_$(corner).lib)

# The views are written again only when the content of their inputs changes. The tile's stages are
# dated anew by each stamped run (scripts/orfs_stamped.py), so by dates alone every call would write
# the views again, under a top that may be reading them.
TILE_VIEW_INPUTS = $(TILE_VIEW_DB) $(TILE_VIEW_SPEF) $(TILE_VIEW_SDC) flow/sce_tile/write_lib.tcl \
	flow/sce_tile/write_lef.tcl flow/timing_view.tcl
tile-views:
	@stamp=$$(cat $(TILE_VIEW_INPUTS) | md5sum | cut -d ' ' -f 1) && \
	if [ "$$stamp" = "$$(cat $(VIEWS)/stamp.md5 2>/dev/null)" ] && ls $(TILE_VIEW_FILES) > /dev/null 2>&1; then \
	  touch $(TILE_VIEW_FILES); echo "tile-views: kept, their inputs are unchanged"; \
	else \
	  rm -f $(VIEWS)/stamp.md5 $(TILE_VIEW_FILES) && $(MAKE) --no-print-directory $(TILE_VIEW_FILES) && \
	  echo $$stamp > $(VIEWS)/stamp.md5; \
	fi

$(VIEWS)/sce_tile.lef: $(TILE_VIEW_DB)
	mkdir -p $(VIEWS)
	VIEW_DB=$(TILE_VIEW_DB) VIEW_OUT=$@ \
		openroad -no_splash -exit flow/sce_tile/write_lef.tcl > $(VIEWS)/sce_tile_lef.log 2>&1

# One session a corner: with several corners loaded, every view gets the slow clock-to-output.
corner_libs = $(shell $(TILE_ORFS) -s print-$(1)_NLDM_LIB_FILES | sed 's/^[A-Z_]*: //')
LIBS_ss = $(call corner_libs,WC)
LIBS_tt = $(call corner_libs,TC)
LIBS_ff = $(call corner_libs,BC)

$(VIEWS)/sce_tile_%.lib: $(TILE_VIEW_DB) $(TILE_VIEW_SDC) flow/sce_tile/write_lib.tcl
	mkdir -p $(VIEWS)
	VIEW_LIBS="$(LIBS_$*)" VIEW_DB=$(TILE_VIEW_DB) VIEW_SDC=$(TILE_VIEW_SDC) VIEW_CORNER=$* VIEW_OUT=$@ \
		$(if $(TILE_VIEW_SPEF),VIEW_SPEF=$(TILE_VIEW_SPEF)) \
		openroad -no_splash -exit flow/sce_tile/write_lib.tcl > $(VIEWS)/sce_tile_$*.log 2>&1

# Placed tile picture
tile-picture: build/sce_tile/sce_tile_placed.png

build/sce_tile/sce_tile_placed.png: $(TILE_RESULTS)/3_place.odb flow/sce_tile/picture.tcl flow/sce_tile/picture.py
	PICTURE_DB=$< PICTURE_BOXES=build/sce_tile/placed_boxes.txt \
		openroad -no_splash -exit flow/sce_tile/picture.tcl > build/sce_tile/picture.log 2>&1
	PICTURE_BOXES=build/sce_tile/placed_boxes.txt PICTURE_OUT=$@ PICTURE_WIDTH=720 \
		klayout -zz -r flow/sce_tile/picture.py >> build/sce_tile/picture.log 2>&1

# Routed tile picture
tile-picture-routed: build/sce_tile/sce_tile_routed.png

build/sce_tile/sce_tile_routed.png: $(TILE_RESULTS)/6_final.gds flow/sce_tile/picture_routed.py
	PICTURE_GDS=$< PICTURE_OUT=$@ PICTURE_WIDTH=720 \
		klayout -zz -r flow/sce_tile/picture_routed.py > build/sce_tile/picture_routed.log 2>&1

-include flow/sce_top/rules.mk
-include flow/sce_top/close.mk
-include flow/sce_top/swap.mk
-include flow/checks.mk
-include flow/signoff.mk
-include flow/handoff.mk
