# Flat timing of sce_top with every tile expanded from its routed netlist, one mode and corner a session
#
#   FLAT_MODE=func FLAT_CORNER=SS FLAT_TOP=top.v FLAT_TOP_SPEF=top.spef FLAT_TILE=tile.v \
#     FLAT_TILE_SPEF=tile.spef FLAT_OUT=dir sta -no_splash -exit scripts/flat_timing.tcl
#
# scripts/flat_timing.sh runs it for both modes at SS and FF, and fails an endpoint or register that
# is untimed in every mode.

set root [file dirname [file dirname [file normalize [info script]]]]
set label "?"

proc fail {message} {
  puts "flat_timing: FAIL $::label: $message"
  exit 1
}

proc step {message} {
  puts [format "flat_timing: %4.0f s %s" [sta::elapsed_run_time] $message]
}

proc spef_header {file key} {
  set channel [open $file]
  set value ""
  while {[gets $channel line] >= 0} {
    if {[regexp [string map [list KEY $key] {^\*KEY\s+"?([^"\s]+)}] $line -> value]
        || [regexp {^\*(NAME_MAP|PORTS|D_NET)} $line]} {
      break
    }
  }
  close $channel
  return $value
}

# The netlists keep a '/' inside a name escaped, which a SPEF only matches with '/' as its divider.
# A SPEF with another divider, as the signoff command writes them, is read from a converted copy.
proc slash_divided {file} {
  set divider [spef_header $file DIVIDER]
  if {$divider eq ""} {
    fail "$file has no *DIVIDER"
  }
  if {$divider eq "/"} {
    return $file
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  set copy [file join $::work [spef_header $file DESIGN].spef]
  set channel [open $copy w]
  puts -nonewline $channel [string map [list \\$divider $divider / \\/ $divider /] $text]
  close $channel
  return $copy
}

proc read_parasitics {file args} {
  sta::redirect_string_begin
  set code [catch {read_spef {*}$args $file} message]
  set log [sta::redirect_string_end]
  if {$code} {
    fail "read_spef $file: $message"
  }
  set warnings [regexp -all -line -inline {^Warning.*$} $log]
  if {[llength $warnings]} {
    fail "[llength $warnings] warnings reading $file $args, the first: [lindex $warnings 0]"
  }
}

if {[catch {

# Settings
foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP FLAT_TOP_SPEF FLAT_TILE FLAT_TILE_SPEF FLAT_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "set $name"
  }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "$mode $corner"
set roles {SS slow FF fast}
if {![dict exists $roles $corner]} {
  fail "corner $corner is neither SS nor FF"
}
set sdc [file join $root constraints sce_top_$mode.sdc]
foreach file [list $sdc $::env(FLAT_TOP) $::env(FLAT_TOP_SPEF) $::env(FLAT_TILE) $::env(FLAT_TILE_SPEF)] {
  if {![file isfile $file]} {
    fail "no file $file"
  }
}
set top_design [spef_header $::env(FLAT_TOP_SPEF) DESIGN]
if {$top_design ne "sce_top"} {
  fail "$::env(FLAT_TOP_SPEF) is for design '$top_design', not sce_top"
}
set tile_design [spef_header $::env(FLAT_TILE_SPEF) DESIGN]
if {$tile_design ne "sce_tile"} {
  fail "$::env(FLAT_TILE_SPEF) is for design '$tile_design', not sce_tile"
}
set out $::env(FLAT_OUT)
set name flat_${mode}_$corner
set work [file join $out $name]
file mkdir $work
foreach suffix {txt untimed} {
  file delete [file join $out $name.$suffix]
}
sta::set_thread_count [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 4}]

# Liberty files of the corner, as the platform lists them
# OpenSTA passes no rising clock edge through an ICG cell whose test enable is held at 1, which in
# shift mode left 4,596 of a tile's registers untimed. As the signoff command does, we read the
# sequential files with the condition taken off the gate's clock arc.
suppress_msg 1212
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform [file join $flow_home platforms asap7]
set channel [open [file join $platform config.mk]]
set config [read $channel]
close $channel
set variable [dict get {SS WC FF BC} $corner]_NLDM_LIB_FILES_T
set pattern [string map [list VARIABLE $variable] {VARIABLE\s*=((?:[^\n]*\\\n)*[^\n]*)}]
if {![regexp $pattern $config -> templates]} {
  fail "no $variable in [file join $platform config.mk]"
}
set templates [regexp -all -inline {asap7sc7p5t_\w+\.lib(?:\.gz)?} $templates]
set lib_dir [file join $platform lib NLDM]
set liberty_files {}
set liberty_sources {}
foreach template $templates {
  foreach flavour {R L SL} {
    set file [file join $lib_dir [string map [list PLACEHOLDER $flavour] $template]]
    if {![file isfile $file]} {
      fail "no Liberty file $file"
    }
    lappend liberty_sources $file
    if {[string match *_SEQ_* $template]} {
      set channel [open $file]
      if {[file extension $file] eq ".gz"} {
        zlib push gunzip $channel
      }
      set text [read $channel]
      close $channel
      set ungated [regsub -all {(timing_type : combinational_fall;)\n *when : "\(ENA\) \+ \(!ENA \* SE\)";} \
        $text {\1} text]
      if {$ungated == 0} {
        fail "no clock gate arc to ungate in $file"
      }
      set file [file join $work [regsub {\.gz$} [file tail $file] {}]]
      set channel [open $file w]
      puts -nonewline $channel $text
      close $channel
    }
    lappend liberty_files $file
  }
}
if {[llength $liberty_files] != 15} {
  fail "expected 15 $corner Liberty files from $variable, found [llength $liberty_files]"
}
foreach macro {fakeram7_256x256 fakeram_256x64} {
  lappend liberty_files [file join $lib_dir $macro.lib]
  lappend liberty_sources [file join $lib_dir $macro.lib]
}
foreach file $liberty_files {
  read_liberty $file
}
step "read [llength $liberty_files] Liberty files"

# Netlists
# The tile's own netlist defines sce_tile, so its Liberty view is never read here.
read_verilog $::env(FLAT_TILE)
read_verilog $::env(FLAT_TOP)
link_design sce_top

set unknown {}
set leaves 0
foreach instance [sta::network_leaf_instances] {
  incr leaves
  if {[$instance liberty_cell] eq "NULL"} {
    dict set unknown [[$instance cell] name] 1
  }
}
if {[dict size $unknown]} {
  fail "no Liberty cell for [join [lrange [dict keys $unknown] 0 4] {, }]"
}

# Every tile copy is expanded, and the specification places 16.
set tiles [get_cells -filter "ref_name == sce_tile" *]
if {[llength $tiles] != 16} {
  fail "found [llength $tiles] sce_tile instances, expected 16"
}
step "linked sce_top, $leaves cells"

# Parasitics
# OpenSTA joins a net that crosses a tile edge from the top's part and the tile's part, but reading
# the top's file again would cut the tile's part off. The top SDC sets its port loads before it asks
# for the clock arrival, so one reading serves.
set top_spef [slash_divided $::env(FLAT_TOP_SPEF)]
set tile_spef [slash_divided $::env(FLAT_TILE_SPEF)]
read_parasitics $top_spef
foreach tile $tiles {
  read_parasitics $tile_spef -path [get_full_name $tile]
}
step "read parasitics"

# Constraints
# The signoff command drops a clock latency set on a pin, which is meant for the tree builder and
# would make the clock ideal from that pin on. We do the same, and count them.
set pin_latencies 0
rename ::sta::set_clock_latency_cmd ::sta::flat_clock_latency_cmd
proc ::sta::set_clock_latency_cmd {clock pin args} {
  if {$pin eq "NULL"} {
    flat_clock_latency_cmd $clock $pin {*}$args
  } else {
    incr ::pin_latencies
  }
}

# Both levels have their trees, so the SDC takes port budgets from the propagated clock.
set ::clock_tree_built 1
foreach {variable value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE [dict get $roles $corner]] {
  set ::$variable $value
  set ::env($variable) $value
}
set here [pwd]
cd $root
source $sdc
cd $here
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
step "read constraints"

set report_file [file join $out $name.rpt]
set report [open $report_file w]
puts $report "Flat timing of sce_top, mode $mode, corner $corner"
puts $report ""
puts $report "Top netlist      $::env(FLAT_TOP)"
puts $report "Top SPEF         $::env(FLAT_TOP_SPEF)"
puts $report "Tile netlist     $::env(FLAT_TILE)"
puts $report "Tile SPEF        $::env(FLAT_TILE_SPEF), read for [llength $tiles] copies"
puts $report "Constraints      $sdc"
puts $report "Liberty          [join $liberty_sources "\n                 "]"
puts $report "                 (the SEQ files with the clock gate arcs ungated)"
puts $report "Cells            $leaves"
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts $report "Port reference   [lindex [split $key ,] 1]"
}
if {$pin_latencies} {
  puts $report "Dropped          $pin_latencies clock latencies set on pins"
}
puts $report ""
set problems {}

# Annotation
# A driver whose net has no load, such as an unused macro output, needs no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {[regexp -all {Found \d+} $annotation] != 2} {
  fail "cannot read report_parasitic_annotation"
}
set bare {}
foreach line [split $annotation \n] {
  if {![regexp {^ (\S+)$} $line -> driver]} {
    continue
  }
  set pin [sta::find_pin $driver]
  if {$pin eq "NULL"} {
    fail "report_parasitic_annotation names $driver, which the netlist does not hold"
  }
  set loaded 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        set loaded 1
      }
    }
    $edges finish
  }
  if {$loaded} {
    lappend bare $driver
  }
}
set unannotated [llength $bare]
puts $report "$unannotated drivers of loaded nets without full parasitics[expr {$unannotated ? ", such as" : ""}]"
foreach driver [lrange $bare 0 19] {
  puts $report "  $driver"
}
if {$unannotated} {
  lappend problems "$unannotated drivers without full parasitics"
}
puts $report ""

# Constraint check
# An endpoint or a register that this mode leaves untimed, such as a scan input in func mode, must be
# timed in another mode, which the wrapper checks across the sessions. An input without an input
# delay, or an endpoint with only one of setup and hold, passes where a path to it is timed, as for
# the asynchronous reset with its set_max_delay and no hold check.
set checks {
  input_delay {1 0 0 0 0 0 0} "inputs without an input delay"
  output_delay {0 1 0 0 0 0 0} "outputs without an output delay"
  multiple_clock {0 0 1 0 0 0 0} "register clock pins with several clocks"
  register {0 0 0 1 0 0 0} "register clock pins without a clock"
  endpoint {0 0 0 0 1 0 0} "unconstrained endpoints"
  loop {0 0 0 0 0 1 0} "combinational loops"
  generated_clock {0 0 0 0 0 0 1} "generated clocks that miss their master"
}
set untimed {}
foreach {kind flags words} $checks {
  foreach finding [sta::check_timing_cmd {*}$flags] {
    set objects [lrange $finding 1 end]
    if {$kind eq "input_delay"} {
      set objects [lmap port $objects {
        if {[llength [find_timing_paths -from [get_ports $port] -path_delay max]]} continue
        set port
      }]
    }
    if {$kind eq "endpoint"} {
      set objects [lmap pin $objects {
        if {[llength [find_timing_paths -to [sta::find_pin $pin] -path_delay min_max]]} continue
        set pin
      }]
    }
    if {![llength $objects]} {
      continue
    }
    puts $report "[llength $objects] $words in this mode: [join [lrange $objects 0 9] { }][expr {[llength $objects] > 10 ? " ..." : ""}]"
    if {$kind in {register endpoint}} {
      lappend untimed {*}[lmap object $objects { list $kind $object }]
    } else {
      lappend problems "[llength $objects] $words"
    }
  }
}
step "checked constraints"

# Slack
foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  if {$worst > 1e-3} {
    fail "no constrained path for [expr {$side eq "max" ? "setup" : "hold"}]"
  }
  set figures($side) [list [expr {$worst * 1e12}] [expr {[sta::total_negative_slack_cmd $side] * 1e12}] \
    [sta::endpoint_violation_count $side]]
}
lassign $figures(max) setup_wns setup_tns setup_failing
lassign $figures(min) hold_wns hold_tns hold_failing
if {$setup_wns < 0} {
  lappend problems [format "setup WNS %.1f ps on %d endpoints" $setup_wns $setup_failing]
}
if {$hold_wns < 0} {
  lappend problems [format "hold WNS %.1f ps on %d endpoints" $hold_wns $hold_failing]
}
set result [expr {[llength $problems] ? "FAIL" : "PASS"}]
set summary [format "%-6s %-6s %9.1f %11.1f %7d %9.1f %11.1f %7d %11d %7d  %s" $mode $corner \
  $setup_wns $setup_tns $setup_failing $hold_wns $hold_tns $hold_failing $unannotated [llength $untimed] $result]
puts $report ""
puts $report "mode   corner setup WNS   setup TNS failing  hold WNS    hold TNS failing unannotated untimed"
puts $report $summary
puts $report ""
close $report
step "timed"

# Paths
# Paths through any tile pin but the clock cross a tile boundary.
set boundary {}
foreach pin [get_pins -of_objects $tiles] {
  if {[get_property $pin name] ne "clk"} {
    lappend boundary $pin
  }
}
set path_options {-group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
foreach side {max min} {
  report_checks -path_delay $side {*}$path_options >> $report_file
  report_checks -path_delay $side -through $boundary {*}$path_options >> $report_file
}
step "reported paths"

set channel [open [file join $out $name.untimed] w]
foreach item $untimed {
  puts $channel [join $item " "]
}
close $channel
set channel [open [file join $out $name.txt] w]
puts $channel $summary
close $channel
file delete -force $work
step [format "done, %.1f GB" [expr {[sta::memory_usage] / 1e9}]]

} message]} {
  fail "sta error: $message"
}

if {$result eq "FAIL"} {
  fail [join $problems "; "]
}
puts "flat_timing: PASS $label"
exit 0
