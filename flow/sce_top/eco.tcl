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

# The flow's stages each bar their cells, and a session opened on a database does not. Without
# this the first full ECO put HB1xp67 delay cells on long wires (274 ps each at SS).
set_dont_use $::env(DONT_USE_CELLS)

remove_fillers
global_route -start_incremental

# Clock sinks far from their leaf buffer
source [file join [file dirname [info script]] clock_leaves.tcl]
utl::info FLW 967 "[::clock_leaves::reattach $::env(TOP_ECO_CLOCK_FAR) $::env(TOP_ECO_CLOCK_NEAR) 32] clock sinks moved to a nearer leaf of their root."

# Slew and capacitance first, then setup with a small margin for the rerouted nets, which hold
# repair may spend.
repair_design -verbose
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -verbose
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -allow_setup_violations -verbose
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
