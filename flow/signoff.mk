# Full sign-off of both levels, outside CI: each level to GDS, then the signoff command and the
# project's own checks on its final netlist and database.
SIGNOFF_OUT = build/signoff
TILE_FINAL = $(TILE_RESULTS)/6_final
# The top's final database is the swap variant's: the ECO on the routed top, the fix stage on the
# ECO's route, its second pass on the fix route and the threshold voltage swaps on that route (make
# top-eco, top-fix, top-close and top-swap; flow/sce_top/rules.mk, close.mk and swap.mk).
TOP_FINAL = $(TOP_SWAP_RESULTS)/6_final

.PHONY: signoff signoff-tile signoff-top tile-final top-final flat-timing checks-tile checks-top signoff-top-run

# The tile's sign-off runs beside the top's build, which needs only the tile's views and GDS.
TILE_SIGNOFF_CORES ?= 3
signoff:
	$(MAKE) --no-print-directory tile-final
	$(MAKE) --no-print-directory -j2 signoff-tile top-final
	$(MAKE) --no-print-directory signoff-top-run

tile-final:
	$(TILE_STAMPED) finish
	$(MAKE) --no-print-directory tile-views

# A level's own checks run whatever signoff's verdict, and the target then fails with that verdict.
signoff-tile: tile-final
	status=0; signoff run signoff/sce_tile.toml -j $(TILE_SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/sce_tile || status=$$?; \
	$(MAKE) --no-print-directory checks-tile && exit $$status

checks-tile:
	scripts/scan_shift.sh $(TILE_FINAL).v
	scripts/reset_x_check.sh --tile $(TILE_FINAL).v
	VT_DESIGN=$(TILE_FINAL).odb openroad -no_splash -exit scripts/vt_mix.tcl

top-final: tile-final
	$(TOP_STAMPED) finish
	$(MAKE) --no-print-directory top-swap

# The top's sign-off runs without making tile-final again: ORFS merges the tile's GDS again on every
# call, with new dates in it, and the top's levels check then finds no tile run on that GDS (the
# release run's first top sign-off).
signoff-top: top-final
	$(MAKE) --no-print-directory signoff-top-run

signoff-top-run:
	status=0; signoff run signoff/sce_top.toml -j $(SIGNOFF_CORES) --record --out $(SIGNOFF_OUT)/sce_top || status=$$?; \
	$(MAKE) --no-print-directory -k checks-top flat-timing && exit $$status

checks-top:
	scripts/scan_shift.sh $(TOP_FINAL).v $(TILE_FINAL).v
	scripts/reset_x_check.sh $(TOP_FINAL).v $(TILE_FINAL).v
	VT_DESIGN=$(TOP_FINAL).odb VT_LIBS=$(VIEWS)/sce_tile_tt.lib openroad -no_splash -exit scripts/vt_mix.tcl

# Flat timing of the top with every tile expanded, both modes at SS and FF
FLAT_JOBS ?= 2
flat-timing:
	scripts/flat_timing.sh --top $(TOP_FINAL).v --tile $(TILE_FINAL).v --out build/flat_timing --jobs $(FLAT_JOBS)

# Routed top picture of the final database, from the swap variant's final report
.PHONY: top-picture-swap
top-picture-swap:
	convert $(TOP_WORK)/reports/asap7/sce_top/swap/final_routing.webp.png -resize 900x -colors 64 doc/images/sce_top_routed.png
