# Clock gates balanced again on global-route parasitics
# Global route reads the ungated tree, whose nets run around the tiles, slower than the placement
# estimate that the tree stage balanced the gates on (clock_gates.tcl). The gates are padded again
# here, then the tile and SRAM branches against the new register mean, each round's pads routed
# incrementally, and the guides written again for detailed routing.
source /opt/signoff/sdc.tcl
source $::env(TOP_FLOW_DIR)/clock_gates.tcl
::gate_balance::balance "global-route" $::env(TOP_GATE_TOLERANCE) $::env(TOP_GATE_PAD_DELAY) {
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_gates.rpt
  estimate_parasitics -global_routing
} {
  global_route -start_incremental
}
::gate_balance::balance_branches "global-route" $::env(TOP_GATE_TOLERANCE) $::env(TOP_GATE_PAD_DELAY) {
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_clock_branches.rpt
  estimate_parasitics -global_routing
} {
  global_route -start_incremental
}
write_guides $::env(RESULTS_DIR)/route.guide
