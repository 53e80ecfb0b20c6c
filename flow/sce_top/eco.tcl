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
proc read_eco_spef {} {
  foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(TOP_ECO_SPEF)
  }
}
read_eco_spef
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Cells before the edits
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# The flow's stages each bar their cells, and a session opened on a database does not. Without
# this the first full ECO put HB1xp67 delay cells on long wires (274 ps each at SS).
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
global_route -start_incremental

# Clock sinks far from their leaf buffer
set flow_dir [file dirname [info script]]
source [file join $flow_dir clock_leaves.tcl]
source [file join $flow_dir port_clock.tcl]
set pins_before [::port_clock::net_pins]
utl::info FLW 967 "[::clock_leaves::reattach $::env(TOP_ECO_CLOCK_FAR) $::env(TOP_ECO_CLOCK_NEAR) 32] clock sinks moved to a nearer leaf of their root."
utl::info FLW 968 "[::clock_leaves::sibling $::env(TOP_ECO_CLOCK_FAR) $::env(TOP_ECO_CLOCK_NEAR)] leaf buffers added beside far clock sinks."

# Port register clocks and paths (port_clock.tcl): repeaters on the long scan outputs, branches for
# the stream registers, another leaf for the status flags and the strobe, and the flow's hold buffers
# on the input paths taken out. The repeaters come first, since insert_buffer is the resizer's and
# must run before any placement estimate (below).
utl::info FLW 976 "[::port_clock::repeat_outputs $::env(TOP_ECO_REPEAT_OUTPUTS) $::env(TOP_ECO_REPEATER) $::env(TOP_ECO_REPEAT_UM)] repeaters on long output wires."

# Parasitics: nets that the ECO makes or changes get placement estimates, as in the flow's stages,
# and every other net keeps its extracted parasitics. The estimate is made for all nets, the SPEF
# read over it again, and the nets whose pins the edits changed estimated once more. Without this
# the repair saw no wire on a new net (EST-0027), sized hold buffers as if they drove none, and set
# slew buffers that left the routed wires as slow as before. It is redone after every edit, since
# with placement parasitics set the resizer stops on nets that a script changed (EST-0104).
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
proc eco_settle {} {
  estimate_parasitics -placement
  read_eco_spef
  utl::info FLW 975 "[::port_clock::estimate_nets [::port_clock::changed_nets $::pins_before]] nets changed by the ECO's edits get placement estimates."
}
foreach {label mode patterns goal_ss goal_ff share} $::env(TOP_ECO_PORT_BRANCHES) {
  ::port_clock::branch $label $mode $patterns $goal_ss $goal_ff $::env(TOP_ECO_PORT_HOP) $share eco_settle
}
utl::info FLW 969 "[::port_clock::reclock $::env(TOP_ECO_PORT_RECLOCK) 60] port registers clocked from another leaf."
utl::info FLW 970 "[::port_clock::remove_input_hold_buffers $::env(TOP_ECO_PORT_INPUTS)] hold buffers removed from the input ports' paths."
eco_settle
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Slew and capacitance first, then setup with a small margin for the rerouted nets, which hold
# repair may spend.
repair_design -verbose
# The setup repair removes no buffer: with placement estimates on, its first buffer removal stopped
# in the incremental global route's merge of the two nets (GRT-0703), with the edited nets routed
# globally again before it.
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -allow_setup_violations -verbose
# The setup repair after it leaves the hold buffers alone: in one ECO it sized them up and swapped
# them to SLVT (eleven BUFx2 at 8.5 ps each on m_axis_tready) and took hold from +5.0 to -36.2 ps.
set hold_buffers [lmap inst [$block getInsts] {expr {[regexp {(^|/)hold[0-9]+$} [$inst getName]] ? $inst : [continue]}}]
foreach inst $hold_buffers {
  $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin 0 -skip_buffer_removal -verbose
foreach inst $hold_buffers {
  $inst setDoNotTouch 0
}
utl::info FLW 977 "[llength $hold_buffers] hold buffers kept as they were through the last setup repair."
# Hold once more, without spending setup
repair_timing -hold -hold_margin 0 -verbose
# Hold buffers and resized cells can leave a net over its slew or fanout limit (a fanout of 33 after
# the last ECO), so the design rules are repaired once more.
repair_design -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
if {[info exists ::env(TOP_ECO_TRIAL)] && $::env(TOP_ECO_TRIAL)} {
  utl::info FLW 974 "Trial ECO: stopped after the repair, with no database written."
  return
}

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
# New and resized cells keep a site free on each side. Abutted to an unchanged flop, one took the
# access point of its scan enable pin, and the route stopped there twice (DRT-1231), even with the
# pin's net stripped of its wires.
set changed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend changed [$inst getName]
  }
}
set padded [get_cells -quiet $changed]
set_placement_padding -instances $padded -left 1 -right 1
utl::info FLW 964 "[llength $padded] of [llength $changed] new or resized cells legalized with a free site on each side."
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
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

# With TOP_ECO_FULL_ROUTE = 1, every signal net loses its wires and keeps its guides, so that the
# detailed router starts afresh, as in the flow's route stage, with its pin access computed on the
# repaired placement. Three incremental ECO routes of one build (11,194 nets) each stopped in the
# second optimization iteration on DRT-1231 at an SDFHx1 scan enable pin whose net had not been
# touched, once with those nets stripped and once with a free site beside every new cell.
if {$::env(TOP_ECO_FULL_ROUTE)} {
  set stripped 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact [list POWER GROUND] [$net getSigType]] >= 0} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  set unguided 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [lsearch -exact [list POWER GROUND] [$net getSigType]] < 0 &&
        [$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  utl::info FLW 965 "ECO routes all signal nets again: $stripped nets stripped of their wires,\
    $unguided nets of two or more pins without a guide."
  if {$unguided > 0} {
    error "$unguided nets have no route guide for the full ECO route"
  }
}

# The route stage's settings, as the flow's detailed_route.tcl passes them
# (The routing layers are the database's, from the flow's set_routing_layers.)
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
foreach {var flag} {OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DISABLE_VIA_GEN -disable_via_gen
    REPAIR_PDN_VIA_LAYER -repair_pdn_vias DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($var)] && $::env($var) ne ""} {
    lappend route_args $flag $::env($var)
  }
}
utl::info FLW 966 "detailed_route $route_args"
detailed_route {*}$route_args
if {![design_is_routed]} {
  error "ECO route left nets unrouted"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
