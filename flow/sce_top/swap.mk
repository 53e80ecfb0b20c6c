# Threshold voltage swaps on the routed close database (flow/sce_top/swap.tcl), on the close route's
# own parasitics and the close stage's constraints, then the swap variant's final report and GDS.
# The swaps change no footprint or pin, so the route is kept as it is. Redone only when the content
# of its inputs changes.
TOP_SWAP_RESULTS = $(TOP_WORK)/results/asap7/sce_top/swap
TOP_SWAP_STAMP = $(TOP_WORK)/stamp_swap.md5
TOP_SWAP_INPUTS = $(TOP_CLOSE_RESULTS)/6_final.odb $(TOP_CLOSE_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final.gds \
	flow/sce_top/swap.tcl flow/sce_top/swap.mk flow/sce_top/close.sdc flow/sce_top/config.mk \
	flow/sce_top/final_report.tcl flow/leakage_recovery.tcl \
	$(sort $(wildcard constraints/sce_top_*.sdc))
# Setup slack (ps) that each path under it is swapped up to, and the hold slack (ps) that a swapped
# cell's paths must keep at every corner
export TOP_SWAP_SETUP_TARGET = 5
export TOP_SWAP_HOLD_KEEP = 3
.PHONY: top-swap top-swap-run
top-swap: top-close
	@stamp=$$(scripts/content_hash.py $(TOP_SWAP_INPUTS)) && \
	if [ -f $(TOP_SWAP_RESULTS)/6_final.gds ] && [ "$$stamp" = "$$(cat $(TOP_SWAP_STAMP) 2>/dev/null)" ]; then \
	  echo "top-swap: kept, its inputs are unchanged"; \
	else \
	  rm -f $(TOP_SWAP_STAMP) && $(MAKE) --no-print-directory top-swap-run && echo $$stamp > $(TOP_SWAP_STAMP); \
	fi

top-swap-run:
	rm -rf $(TOP_SWAP_RESULTS)
	mkdir -p $(TOP_SWAP_RESULTS) $(TOP_WORK)/reports/asap7/sce_top/swap $(TOP_WORK)/logs/asap7/sce_top/swap
	cp $(TOP_CLOSE_RESULTS)/* $(TOP_SWAP_RESULTS)/
	rm -f $(TOP_SWAP_RESULTS)/6_1_fill.odb $(TOP_SWAP_RESULTS)/6_final.gds $(TOP_SWAP_RESULTS)/6_1_merged.gds
	echo 'if {[catch {source $(CURDIR)/flow/sce_top/swap.tcl} message]} {puts "Swap failed: $$message"; exit 1}; exit 0' | \
		TOP_SWAP_SPEF=$(TOP_CLOSE_RESULTS)/6_final.spef $(TOP_ORFS) FLOW_VARIANT=swap \
		TOP_SDC=$(CURDIR)/flow/sce_top/close.sdc open_6_final.odb
	$(TOP_ORFS) FLOW_VARIANT=swap do-6_report do-gds
