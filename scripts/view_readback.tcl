# Read-back of a level's hand-off views
# In openroad: the LEF is read into the technology and its macro's size, pins and obstructions are
# printed; the Liberty is read alone, its cell linked in a wrapper (scripts/view_wrapper.py), and
# every port timed with the view writer's own procedure at one clock and one data slew. With
# RB_REFERENCE, the file of the same figures timed on the routed level (VIEW_PORT_REPORT of
# flow/sce_top/write_lib.tcl), each figure is compared and the script ends in PASS or FAIL.
#
# Environment: RB_TECH_LEF, RB_LEF, RB_LIB, RB_WRAPPER, RB_CELL, RB_PERIOD (ps),
# RB_CLOCK_SLEW and RB_DATA_SLEW (ps), RB_HELD (the pin held at 0), RB_OUT, and optionally
# RB_REFERENCE and RB_TOLERANCE (ps, 1 by default), and RB_FIGURES to write the view's figures.
# The wrapper's module is view_readback.
set root [file dirname [file dirname [file normalize [info script]]]]
source [file join $root flow timing_view.tcl]
foreach name {RB_TECH_LEF RB_LEF RB_LIB RB_WRAPPER RB_CELL RB_PERIOD RB_CLOCK_SLEW RB_DATA_SLEW RB_HELD RB_OUT} {
  if {![info exists ::env($name)]} {
    puts "view_readback: FAIL, $name is not set"
    exit 1
  }
}
set out [open $::env(RB_OUT) w]
proc say {line} {
  puts $line
  puts $::out $line
}

# LEF
read_lef $::env(RB_TECH_LEF)
read_lef $::env(RB_LEF)
set master [[ord::get_db] findMaster $::env(RB_CELL)]
if {$master eq "NULL"} {
  say "view_readback: FAIL, no macro $::env(RB_CELL) in $::env(RB_LEF)"
  exit 1
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
say [format "LEF %s: size %.3f x %.3f um, class %s" [$master getName] \
  [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}] [$master getType]]
set pins 0
array set pin_layers {}
set supply {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [[$box getTechLayer] getName]
      if {$type in {POWER GROUND}} {
        dict incr supply "[$mterm getName] $layer"
      } else {
        incr pin_layers($layer)
      }
    }
  }
  if {$type ni {POWER GROUND}} {
    incr pins
  }
}
say "LEF signal pins: $pins, shapes by layer: [join [lmap layer [lsort [array names pin_layers]] {format %s=%d $layer $pin_layers($layer)}] {, }]"
say "LEF supply shapes: [join [lmap {key count} $supply {format {%s %d} $key $count}] {, }]"
array set obstructions {}
foreach box [$master getObstructions] {
  set layer [expr {[$box getTechLayer] eq "NULL" ? "none" : [[$box getTechLayer] getName]}]
  incr obstructions($layer)
}
say "LEF obstructions by layer: [join [lmap layer [lsort [array names obstructions]] {format %s=%d $layer $obstructions($layer)}] {, }]"

# Liberty, alone, in the wrapper
read_liberty $::env(RB_LIB)
read_verilog $::env(RB_WRAPPER)
link_design view_readback
create_clock -name clk -period $::env(RB_PERIOD) [get_ports clk]
# Propagated, as a chip times the macro: with an ideal clock OpenSTA takes the view's clock tree
# path (its insertion delay) off every clock-to-output and check arc.
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports $::env(RB_HELD)]
set_load 0 [all_outputs]
set timing [time_view_ports clk $::env(RB_HELD) [list $::env(RB_CLOCK_SLEW)] [list $::env(RB_DATA_SLEW)]]
set figures {}
dict for {kind values} $timing {
  dict for {key list} $values {
    dict set figures "$kind $key" [lindex $list end]
  }
}
say "Liberty $::env(RB_LIB): [dict size $figures] figures timed in the wrapper"
if {[info exists ::env(RB_FIGURES)]} {
  set channel [open $::env(RB_FIGURES) w]
  dict for {key value} $figures {
    puts $channel "$key $value"
  }
  close $channel
}

if {![info exists ::env(RB_REFERENCE)]} {
  close $out
  exit 0
}
set tolerance [expr {[info exists ::env(RB_TOLERANCE)] ? $::env(RB_TOLERANCE) : 1.0}]
set channel [open $::env(RB_REFERENCE)]
set reference {}
foreach line [split [string trim [read $channel]] \n] {
  if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
    say "view_readback: FAIL, unparsed reference line: $line"
    exit 1
  }
  dict set reference "[lindex $line 0] [lindex $line 1]" [lindex $line 2]
}
close $channel
set failed 0
array set worst {}
dict for {key value} $reference {
  set kind [lindex $key 0]
  if {![dict exists $figures $key]} {
    say "view_readback: missing in the view: $key"
    incr failed
    continue
  }
  # A port without such a check (rst_n has no hold check) reads -Inf on both sides; one infinite
  # figure against a finite one stays a difference.
  set figure [dict get $figures $key]
  if {$figure == $value} {
    set difference 0.0
  } elseif {[string is double -strict $figure] && abs($figure) < 1e30 && abs($value) < 1e30} {
    set difference [expr {$figure - $value}]
  } else {
    say "view_readback: $key reads $figure in the view and $value in the routed top"
    incr failed
    continue
  }
  if {![info exists worst($kind)] || abs($difference) > abs([lindex $worst($kind) 0])} {
    set worst($kind) [list $difference [lindex $key 1]]
  }
  if {abs($difference) > $tolerance} {
    incr failed
  }
}
dict for {key value} $figures {
  if {![dict exists $reference $key]} {
    say "view_readback: not in the reference: $key"
    incr failed
  }
}
foreach kind [lsort [array names worst]] {
  lassign $worst($kind) difference port
  say [format "%-6s largest difference, view less routed: %+.2f ps at %s" $kind $difference $port]
}
set verdict [expr {$failed ? "FAIL" : "PASS"}]
say "view_readback: $verdict, [dict size $reference] figures compared, $failed beyond $tolerance ps or unmatched"
close $out
exit [expr {$failed ? 1 : 0}]
