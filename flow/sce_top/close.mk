# Second pass of the last timing fixes, on the routed fix database (flow/sce_top/close.tcl), then
# the close variant's final report and GDS. Redone only when the content of its inputs changes.
# fix.tcl's settings in rules.mk hold for this pass too.
TOP_CLOSE_RESULTS = $(TOP_WORK)/results/asap7/sce_top/close
TOP_CLOSE_STAMP = $(TOP_WORK)/stamp_close.md5
TOP_CLOSE_INPUTS = $(TOP_FIX_RESULTS)/6_final.odb $(TOP_FIX_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final.gds \
	flow/sce_top/close.tcl flow/sce_top/fix.tcl flow/sce_top/route_prep.tcl flow/sce_top/port_clock.tcl \
	flow/sce_top/clock_leaves.tcl flow/sce_top/config.mk flow/sce_top/final_report.tcl flow/leakage_recovery.tcl \
	flow/sce_top/rules.mk flow/sce_top/close.mk \
	$(sort $(wildcard constraints/sce_top_*.sdc))
# A register clock pin on a trunk net moves to a leaf buffer of that net at most this far (um)
export TOP_CLOSE_CLOCK_NEAR = 20
# Hold slack (ps) that a surplus hold buffer's other hold paths keep after it goes. In the fix
# stage (5 ps) the buffers shared by a stream input's fan-out stay whenever one endpoint of that
# fan-out needs them, and seven stream input endpoints stayed at -6.6 ps. Below zero, such a
# buffer goes, and the hold repair after it, which spends no setup, pads the endpoints that then
# miss hold on their own branches. A trial on the ECO database (run sce_top_close_trial_keep20) took 98
# buffers instead of 95 and read setup +3.0 ps and hold +3.0 ps after the repair.
TOP_CLOSE_HOLD_KEEP = -20
.PHONY: top-close top-close-run
top-close: top-fix
	@stamp=$$(scripts/content_hash.py $(TOP_CLOSE_INPUTS)) && \
	if [ -f $(TOP_CLOSE_RESULTS)/6_final.gds ] && [ "$$stamp" = "$$(cat $(TOP_CLOSE_STAMP) 2>/dev/null)" ]; then \
	  echo "top-close: kept, its inputs are unchanged"; \
	else \
	  rm -f $(TOP_CLOSE_STAMP) && $(MAKE) --no-print-directory top-close-run && echo $$stamp > $(TOP_CLOSE_STAMP); \
	fi

top-close-run:
	rm -rf $(TOP_CLOSE_RESULTS)
	mkdir -p $(TOP_CLOSE_RESULTS) $(TOP_WORK)/reports/asap7/sce_top/close $(TOP_WORK)/logs/asap7/sce_top/close
	cp $(TOP_FIX_RESULTS)/* $(TOP_CLOSE_RESULTS)/
	rm -f $(TOP_CLOSE_RESULTS)/6_1_fill.odb $(TOP_CLOSE_RESULTS)/6_final.gds $(TOP_CLOSE_RESULTS)/6_1_merged.gds
	echo 'if {[catch {source $(CURDIR)/flow/sce_top/close.tcl} message]} {puts "Close failed: $$message"; exit 1}; exit 0' | \
		TOP_FIX_SPEF=$(TOP_FIX_RESULTS)/6_final.spef TOP_FIX_HOLD_KEEP=$(TOP_CLOSE_HOLD_KEEP) \
		$(TOP_ORFS) FLOW_VARIANT=close open_6_final.odb
	$(TOP_ORFS) FLOW_VARIANT=close do-6_report do-gds

# Routed top picture of the final database, from the close variant's final report
.PHONY: top-picture-close
top-picture-close:
	convert $(TOP_WORK)/reports/asap7/sce_top/close/final_routing.webp.png -resize 900x -colors 64 doc/images/sce_top_routed.png
