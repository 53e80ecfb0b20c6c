# Top timing view at one corner, from the routed top and its extracted parasitics
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set flow_dir [file join [file dirname [file normalize [info script]]] ..]
source $flow_dir/read_parasitics.tcl
source $flow_dir/timing_view.tcl

# Corner for the constraints
# At the typical corner the SDC derates the tile views and SRAMs as sign-off does.
set corner [string toupper $::env(VIEW_CORNER)]
set role [dict get {SS slow TT typical FF fast} $corner]
foreach {variable value} [list SIGNOFF_MODE func SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::$variable $value
  set ::env($variable) $value
}

# Input drivers and port budgets are dropped while the SDC is read. write_timing_model would count
# the SDC's BUFx4 into every input arc, and set_drive 0 does not take a driving cell off again. The
# budgets refer to a register's clock pin, and OpenSTA can neither replace nor unset such a delay.
set dropped 0
foreach command {set_drive_cell_cmd set_input_delay_cmd set_output_delay_cmd} {
  rename ::sta::$command ::sta::view_$command
  proc ::sta::$command {args} {
    incr ::dropped
  }
}

# The SPEF is read again after the SDC and the loads because OpenSTA times a load set after it
# wrongly until then.
read_parasitics $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
foreach command {set_drive_cell_cmd set_input_delay_cmd set_output_delay_cmd} {
  rename ::sta::$command {}
  rename ::sta::view_$command ::sta::$command
}
puts "sce_top view: $dropped drivers and port delays of the SDC left out"
set_load 0 [all_outputs]
read_parasitics $::env(VIEW_SPEF)

# Clock uncertainty and loads are the chip's own.
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Scan ports
# The function SDC sets them false, and the view times them as they stand with scan_en low, so that
# a chip can check its scan connections to the macro. A chip sets them false itself in function mode.
unset_path_exceptions -from [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]

# Read-back reference
# With VIEW_PORT_REPORT, the ports are timed at one clock and one data slew as the view is, each figure
# is written as "kind port,edge ps" for scripts/view_readback.tcl, and no view is written.
if {[info exists ::env(VIEW_PORT_REPORT)]} {
  set timing [time_view_ports clk scan_en [list $::env(VIEW_CLOCK_SLEW)] [list $::env(VIEW_DATA_SLEW)]]
  set channel [open $::env(VIEW_PORT_REPORT) w]
  dict for {kind values} $timing {
    dict for {key list} $values {
      puts $channel "$kind $key [lindex $list end]"
    }
  }
  close $channel
  puts "sce_top view: port figures written to $::env(VIEW_PORT_REPORT)"
  exit 0
}

# Model
# It gives the cell, its ports and their capacitance. Its checks and clock-to-output arcs are
# replaced below: write_timing_model sets the derates aside, drives every port with an ideal edge
# and keeps only the latest arrival at an output.
set model $::env(VIEW_OUT).model
write_timing_model -library_name sce_top_$::env(VIEW_CORNER) -cell_name sce_top $model

# Port timing and the view
set clock_slews {5 15 30 60}
set data_slews {5 20 40 80 150}
set timing [time_view_ports clk scan_en $clock_slews $data_slews]
set text [join [timing_view_lines $model $timing scan_en $clock_slews $data_slews] \n]

# Footprint area
# The model gives the area of the cells inside, and a chip counts the macro by its L.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set points [[$block getDieAreaPolygon] getPoints]
set twice_area 0.0
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  set next [$points get [expr {($i + 1) % [$points size]}]]
  set twice_area [expr {$twice_area + double([$point getX]) * [$next getY] - double([$next getX]) * [$point getY]}]
}
set footprint [format %.3f [expr {abs($twice_area) / 2 / $dbu / $dbu}]]

if {![regsub {(cell \("sce_top"\) \{\s*area :) [0-9.]+} $text "\\1 $footprint" text]} {
  error "no area of cell sce_top in $model"
}
set channel [open $::env(VIEW_OUT) w]
puts $channel $text
close $channel
file delete $model
puts "sce_top view: area $footprint um2"
