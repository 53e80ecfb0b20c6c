# Second pass of the last timing fixes (flow/sce_top/fix.tcl) on the routed fix database, on the
# fix route's own parasitics, then the close variant's final report and GDS. Its repair reads the
# port budgets of flow/sce_top/close.sdc, which moves them to where sign-off counts them from.
# Redone only when the content of its inputs changes; fix.tcl's settings in rules.mk hold for it.
TOP_CLOSE_RESULTS = $(TOP_WORK)/results/asap7/sce_top/close
TOP_CLOSE_STAMP = $(TOP_WORK)/stamp_close.md5
TOP_CLOSE_INPUTS = $(TOP_FIX_RESULTS)/6_final.odb $(TOP_FIX_RESULTS)/6_final.spef $(TILE_RESULTS)/6_final.gds \
	flow/sce_top/fix.tcl flow/sce_top/route_prep.tcl flow/sce_top/port_clock.tcl \
	flow/sce_top/clock_leaves.tcl flow/sce_top/config.mk flow/sce_top/final_report.tcl flow/leakage_recovery.tcl \
	flow/sce_top/rules.mk flow/sce_top/close.mk flow/sce_top/close.sdc \
	$(sort $(wildcard constraints/sce_top_*.sdc))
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
	echo 'if {[catch {source $(CURDIR)/flow/sce_top/fix.tcl} message]} {puts "Close failed: $$message"; exit 1}; exit 0' | \
		TOP_FIX_SPEF=$(TOP_FIX_RESULTS)/6_final.spef $(TOP_ORFS) FLOW_VARIANT=close \
		TOP_SDC=$(CURDIR)/flow/sce_top/close.sdc open_6_final.odb
	$(TOP_ORFS) FLOW_VARIANT=close do-6_report do-gds

# Routed top picture of the final database, from the fix variant's final report
.PHONY: top-picture-fix
top-picture-fix:
	convert $(TOP_WORK)/reports/asap7/sce_top/fix/final_routing.webp.png -resize 900x -colors 64 doc/images/sce_top_routed.png
