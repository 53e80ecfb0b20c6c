# ORFS for the top, with sce_tile as a hardened block from build/views
TOP_WORK = $(CURDIR)/build/sce_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/sce_top/base
TOP_VIEWS ?= $(CURDIR)/build/views
# Detailed routing dominates the top's run, so it gets more threads than the tile: 12 of the 15
# cores, which leaves three for the tile's sign-off beside the top's first stages. Results repeat
# exactly only at a fixed thread count.
TOP_CORES ?= 12
# ORFS runs serially: under make -j its copy steps look for a stage's SDC before the stage writes it.
TOP_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/sce_top/config.mk \
	WORK_HOME=$(TOP_WORK) \
	NUM_CORES=$(TOP_CORES) \
	TILE_VIEWS=$(TOP_VIEWS) \
	DONT_USE_CELLS='$(TILE_DONT_USE)'
TOP_STAMPED = scripts/orfs_stamped.py sce_top $(TOP_ORFS)

TOP_TILE_VIEWS = $(TOP_VIEWS)/sce_tile.lef $(TOP_VIEWS)/sce_tile_ss.lib $(TOP_VIEWS)/sce_tile_ff.lib

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-gds top-check top-early top-picture top-clean top-stamp

top-synth: $(TOP_TILE_VIEWS)
	$(TOP_STAMPED) synth

top-floorplan: $(TOP_TILE_VIEWS)
	$(TOP_STAMPED) floorplan

top-place: $(TOP_TILE_VIEWS)
	$(TOP_STAMPED) place

top-cts: $(TOP_TILE_VIEWS)
	$(TOP_STAMPED) cts

top-grt: $(TOP_TILE_VIEWS)
	$(TOP_STAMPED) grt

top-route: $(TOP_TILE_VIEWS)
	$(TOP_STAMPED) route

top-gds: $(TOP_TILE_VIEWS)
	$(TOP_STAMPED) finish

# Any other ORFS target, such as top-gui_3_place or top-clean_place
top-%:
	$(TOP_ORFS) $*

top-clean:
	rm -rf $(TOP_WORK)

# Stamps the top's present results as built from the present inputs
top-stamp:
	scripts/orfs_stamped.py sce_top --record $(TOP_ORFS)

$(TOP_RESULTS)/3_place.odb: $(TOP_TILE_VIEWS)
	$(TOP_STAMPED) place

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
# The ECO is redone only when the content of its inputs changes: the routed top and its parasitics,
# the tile's GDS that the merge takes, the script, the settings and the constraints.
TOP_ECO_RESULTS = $(TOP_WORK)/results/asap7/sce_top/eco
TOP_ECO_STAMP = $(TOP_WORK)/stamp_eco.md5
TOP_ECO_INPUTS = $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final.gds \
	flow/sce_top/eco.tcl flow/sce_top/clock_leaves.tcl flow/sce_top/port_clock.tcl flow/sce_top/config.mk flow/sce_top/final_report.tcl \
	flow/leakage_recovery.tcl \
	$(sort $(wildcard constraints/sce_top_*.sdc))
.PHONY: top-eco top-eco-run
top-eco: top-gds
	@stamp=$$(scripts/content_hash.py $(TOP_ECO_INPUTS)) && \
	if [ -f $(TOP_ECO_RESULTS)/6_final.gds ] && [ "$$stamp" = "$$(cat $(TOP_ECO_STAMP) 2>/dev/null)" ]; then \
	  echo "top-eco: kept, its inputs are unchanged"; \
	else \
	  rm -f $(TOP_ECO_STAMP) && $(MAKE) --no-print-directory top-eco-run && echo $$stamp > $(TOP_ECO_STAMP); \
	fi

top-eco-run:
	rm -rf $(TOP_ECO_RESULTS)
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_WORK)/reports/asap7/sce_top/eco $(TOP_WORK)/logs/asap7/sce_top/eco
	cp $(TOP_RESULTS)/* $(TOP_ECO_RESULTS)/
	# The session opens the copied 6_final.odb and its SPEF; the final report writes the rest again.
	rm -f $(TOP_ECO_RESULTS)/6_1_fill.odb $(TOP_ECO_RESULTS)/6_final.gds $(TOP_ECO_RESULTS)/6_1_merged.gds
	echo 'if {[catch {source $(CURDIR)/flow/sce_top/eco.tcl} message]} {puts "ECO failed: $$message"; exit 1}; exit 0' | \
		TOP_ECO_SPEF=$(TOP_RESULTS)/6_final.spef $(TOP_ORFS) FLOW_VARIANT=eco open_6_final.odb
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# Last timing fixes on the routed ECO database (flow/sce_top/fix.tcl), then the fix variant's final
# report and GDS. Redone only when the content of its inputs changes.
TOP_FIX_RESULTS = $(TOP_WORK)/results/asap7/sce_top/fix
TOP_FIX_STAMP = $(TOP_WORK)/stamp_fix.md5
TOP_FIX_INPUTS = $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final.gds \
	flow/sce_top/fix.tcl flow/sce_top/route_prep.tcl flow/sce_top/port_clock.tcl flow/sce_top/config.mk flow/sce_top/final_report.tcl \
	flow/leakage_recovery.tcl flow/sce_top/rules.mk \
	$(sort $(wildcard constraints/sce_top_*.sdc))
# Hold slack (ps, at every scene) that a surplus hold buffer's paths keep after it goes, and the
# setup slack (ps) that its removal aims at. At 5 ps the buffers shared by a stream input's
# fan-out stayed whenever one endpoint behind them needed them, and seven stream input endpoints
# stayed at -6.6 ps by the stage's own timing. Below zero such a buffer goes, and the hold repair
# after it, which spends no setup, pads the endpoints that then miss hold on their own branches
# (run record sce_top_close: +3.0 ps setup and hold by the stage's own timing).
export TOP_FIX_HOLD_KEEP = -20
export TOP_FIX_SETUP_TARGET = 5
# Nets over the slew limit get repeaters every TOP_FIX_REPEAT_UM um from driver to slow load
export TOP_FIX_REPEAT_UM = 40
export TOP_FIX_REPEATER = BUFx6f_ASAP7_75t_R
# A register clock pin on a trunk net moves to a leaf buffer of that net at most this far (um)
export TOP_FIX_CLOCK_NEAR = 20
# Margins (ps) of the repair, for the nets routed again. At 3 ps each (run sce_top_fix_route_5) the
# stage's own timing read +3.5 ps setup and +3.0 ps hold before its route, and its routed database
# -8.6 and -3.9 ps: the route of the changed nets and of the kept nets that route_prep.tcl strips
# moved setup by up to 12 ps and hold by up to 7 ps.
export TOP_FIX_HOLD_MARGIN = 6
export TOP_FIX_SETUP_MARGIN = 10
# Input ports whose minimum delay this stage's repair takes TOP_FIX_INPUT_HOLD_MARGIN ps early
# (see fix.tcl): the stream inputs and the scan inputs
export TOP_FIX_INPUT_HOLD_PORTS = s_axis_tdata* s_axis_tkeep* s_axis_tvalid s_axis_tlast s_axis_tuser scan_in*
export TOP_FIX_INPUT_HOLD_MARGIN = 12
# Port registers clocked from another leaf within TOP_FIX_RECLOCK_UM um (register, goal at SS and FF
# in ps from the register mean; port_clock.tcl). The busy flag drives its pin with setup to spare,
# so it may stay a little early, as the error and overflow flags do.
export TOP_FIX_PORT_RECLOCK = u_sequencer/step_busy* -20 -10
export TOP_FIX_RECLOCK_UM = 60
# Only the nets that the fix changes, and kept nets whose wire ends on a pin away from its access
# point, are routed again; 1 routes every signal net again from its guide (see fix.tcl)
export TOP_FIX_FULL_ROUTE = 0
.PHONY: top-fix top-fix-run
top-fix: top-eco
	@stamp=$$(scripts/content_hash.py $(TOP_FIX_INPUTS)) && \
	if [ -f $(TOP_FIX_RESULTS)/6_final.gds ] && [ "$$stamp" = "$$(cat $(TOP_FIX_STAMP) 2>/dev/null)" ]; then \
	  echo "top-fix: kept, its inputs are unchanged"; \
	else \
	  rm -f $(TOP_FIX_STAMP) && $(MAKE) --no-print-directory top-fix-run && echo $$stamp > $(TOP_FIX_STAMP); \
	fi

top-fix-run:
	rm -rf $(TOP_FIX_RESULTS)
	mkdir -p $(TOP_FIX_RESULTS) $(TOP_WORK)/reports/asap7/sce_top/fix $(TOP_WORK)/logs/asap7/sce_top/fix
	cp $(TOP_ECO_RESULTS)/* $(TOP_FIX_RESULTS)/
	rm -f $(TOP_FIX_RESULTS)/6_1_fill.odb $(TOP_FIX_RESULTS)/6_final.gds $(TOP_FIX_RESULTS)/6_1_merged.gds
	echo 'if {[catch {source $(CURDIR)/flow/sce_top/fix.tcl} message]} {puts "Fix failed: $$message"; exit 1}; exit 0' | \
		TOP_FIX_SPEF=$(TOP_ECO_RESULTS)/6_final.spef $(TOP_ORFS) FLOW_VARIANT=fix open_6_final.odb
	$(TOP_ORFS) FLOW_VARIANT=fix do-6_report do-gds

# Routed top picture, from the final report's routing image
.PHONY: top-picture-routed
top-picture-routed:
	convert $(TOP_WORK)/reports/asap7/sce_top/eco/final_routing.webp.png -resize 900x -colors 64 doc/images/sce_top_routed.png
