# Timing ECO on the routed top
# Slew, setup and hold are repaired with the final report's extracted parasitics, and only the nets of
# cells that were added, resized or moved are routed again. The result is the ECO variant's
# 6_1_fill.odb, from which the flow's final report and GDS stages run as usual.
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
# ASAP7 has one set of extraction rules, so the one SPEF is read for each corner. Read once without
# a corner, the fast corner's hold came out a few ps off sign-off's.
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(TOP_ECO_SPEF)
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Cells before the edits
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental

# Slew and capacitance first, then setup with a small margin for the rerouted nets, which hold
# repair may spend.
repair_design -verbose
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations -verbose
repair_timing -setup -setup_margin 0 -verbose

# Unchanged cells are locked while the new and resized ones are legalized, so that only those move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] &&
      [lindex $before($name) 0] eq [[$inst getMaster] getName] &&
      [lindex $before($name) 1] eq [$inst getLocation]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact [list POWER GROUND] [$net getSigType]] < 0} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 961 "ECO routes [dict size $touched] nets again."

global_route -end_incremental
# The ECO variant has no report folder of its own until its final report, and the router writes its
# markers only at the end: a missing folder lost a whole ECO route once (ODB-0269).
file mkdir $::env(REPORTS_DIR)

# Pins without an access point
# An ECO route stopped after 75 minutes on a flop's pin that had lost its access point beside the
# new cells (DRT-1231), on a net that was not touched. After pin access is analysed, every net on
# such a pin loses its wires too, so that the router plans it afresh. Should the route still stop
# on one, such pins are looked for again and the route runs again, twice at most.
proc destroy_net_wires {net} {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# Nets, not yet in done, on a pin without a preferred access point
proc nets_without_access {done} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {![llength [$iterm getPrefAccessPoints]] && ![dict exists $done [$net getName]]} {
        dict set found [$net getName] $net
      }
    }
  }
  return $found
}
pin_access
set blocked [nets_without_access $touched]
dict for {name net} $blocked {
  destroy_net_wires $net
}
utl::info FLW 962 "ECO routes [dict size $blocked] more nets on pins without an access point."

# The router's error names the pin only in the log, so a stopped route looks for such pins again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]} {
    break
  }
  set more [nets_without_access [dict merge $touched $blocked]]
  if {$attempt >= 3 || ![string match *DRT-1231* $message] || ![dict size $more]} {
    error $message
  }
  utl::warn FLW 963 "ECO route stopped ($message); [dict size $more] more nets on pins without an access point are routed again."
  dict for {name net} $more {
    destroy_net_wires $net
  }
  set blocked [dict merge $blocked $more]
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
