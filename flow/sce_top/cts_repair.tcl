# Tiles and SRAMs on the built register tree, then timing repair
# The flow sources this file inside a procedure, so the procedures below share these.
global taps used_taps buffer_master dbu leaf_mean

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# Register tree delay
# The tree's root chain from the west pin stays early, and the tree behind it is delayed by
# TOP_REGISTER_TREE_DELAY buffers. A tile's registers sit its insertion delay behind its pin, so
# only then can a tile branch taken from that chain reach them in time.
set net [[$block findBTerm clk] getNet]
while 1 {
  set sinks [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set inst [[lindex $sinks 0] getInst]
  if {[llength $sinks] != 1 || ![string match BUF* [[$inst getMaster] getName]]} {
    break
  }
  set net [[$inst findITerm Y] getNet]
}
lassign [[[$net getFirstOutput] getInst] getLocation] x y
set delayed [odb::dbNet_create $block "clk_register_tree"]
$delayed setSigType CLOCK
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $delayed
}
set input $net
for {set index 0} {$index < $::env(TOP_REGISTER_TREE_DELAY)} {incr index} {
  set pad [odb::dbInst_create $block $buffer_master "clk_register_tree_delay_$index"]
  $pad setLocation $x $y
  $pad setPlacementStatus PLACED
  [$pad findITerm A] connect $input
  if {$index == $::env(TOP_REGISTER_TREE_DELAY) - 1} {
    set input $delayed
  } else {
    set input [odb::dbNet_create $block "clk_register_tree_delay_net_$index"]
    $input setSigType CLOCK
  }
  [$pad findITerm Y] connect $input
}
detailed_placement

# Slow tree nets
# The builder left nets of up to 384 um with 29 leaf buffers, which read 533 ps of slew at SS on
# placement parasitics. Their slow loads are split off here, before the registers' mean is taken.
# They are judged with M3's resistance, twice M5's, because global route read the tree's nets slower
# than M5 on average and up to three times slower where they run around a tile.
set_propagated_clock [all_clocks]
source $::env(TOP_FLOW_DIR)/clock_split.tcl
set_wire_rc -clock -layer M3
estimate_parasitics -placement
set split [split_slow_clock_loads $::env(TOP_CLOCK_PIN_SLEW) clock_tree_split]
detailed_placement
utl::info FLW 958 "$split clock nets of the register tree with loads over $::env(TOP_CLOCK_PIN_SLEW) ps split by a buffer."
set_wire_rc -clock -layer M5

estimate_parasitics -placement
source /opt/signoff/sdc.tcl

# Clock gates against the free registers, before the mean that the branches count from is taken
source $::env(TOP_FLOW_DIR)/clock_gates.tcl
::gate_balance::balance placement $::env(TOP_GATE_TOLERANCE) $::env(TOP_GATE_PAD_DELAY) {
  detailed_placement
  estimate_parasitics -placement
}
set leaf_mean [mean_clock_arrival clk ss]

# Arrival at a pin at SS, taken midway between its early and late arrival as the register mean is.
# The late arrival alone read 30 ps later on a tile's branch, which left every branch that early.
proc clock_arrival {name} {
  set pin [get_pins $name]
  get_property $pin arrival_max_rise
  return [expr {[dict get [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] clk ss] * 1e12}]
}

proc pin_arrival {pin} {
  return [clock_arrival [[$pin getInst] getName]/[[$pin getMTerm] getName]]
}

# Tile insertion delay at SS, the largest max_clock_tree_path value of the tile's slow view
set view [open $::env(TOP_TILE_SS_LIB)]
set insertion 0
set in_tree_path 0
foreach line [split [read $view] \n] {
  if {[string match *max_clock_tree_path* $line]} {
    set in_tree_path 1
  } elseif {$in_tree_path && [regexp {values\s*\(\s*"([0-9.eE+-]+)"} $line -> value]} {
    set insertion [expr {max($insertion, $value)}]
    set in_tree_path 0
  }
}
close $view
if {$insertion <= 0} {
  utl::error FLW 955 "No max_clock_tree_path in $::env(TOP_TILE_SS_LIB)."
}

# Candidate taps: every buffer of the ungated tree with its arrival. Buffers behind a clock gate are
# left out, as they would stop a tile or macro with the gate.
set taps {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set arrival [clock_arrival [$inst getName]/Y]
    lassign [$inst getLocation] x y
    lappend taps [list $output $arrival $x $y]
    lappend nets $output
  }
}

proc pin_centre {pin} {
  set box [$pin getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock branches
# Each tile, membrane macro and list macro gets a branch of its own: a stub buffer beside a tree
# buffer whose arrival suits it, a wire that repair_clock_nets buffers, and a local buffer at the
# pin. A long wire hung straight on a tree net slowed that net's own registers and cost 5.7e-3 ps
# per um squared, so the tap is chosen by the buffered estimate of TOP_CLOCK_BRANCH_PS_PER_UM,
# with a late arrival counted four times, because it costs hold buffers. Each tree net takes
# TOP_CLOCK_TAP_STUBS stubs at most.
set used_taps {}

proc new_buffer {name x y} {
  global buffer_master dbu
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc add_branch {name local_input target} {
  global taps used_taps dbu
  lassign [pin_centre $local_input] pin_x pin_y
  set best ""
  foreach tap $taps {
    lassign $tap net arrival x y
    if {[llength [lsearch -all -exact $used_taps [$net getName]]] >= $::env(TOP_CLOCK_TAP_STUBS)} {
      continue
    }
    set length [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
    set offset [expr {$arrival + 40 + $::env(TOP_CLOCK_BRANCH_PS_PER_UM) * $length - $target}]
    set score [expr {$offset > 0 ? 4 * $offset : -$offset}]
    if {$best eq "" || $score < [lindex $best 0]} {
      set best [list $score $net $x $y]
    }
  }
  lassign $best score net x y
  lappend used_taps [$net getName]
  set stub [new_buffer "${name}_clock_stub" [expr {$x + 2 * $dbu}] $y]
  [$stub findITerm A] connect $net
  set wire [new_clock_net "${name}_clock_branch"]
  [$stub findITerm Y] connect $wire
  $local_input connect $wire
}

# A branch's stub, its repeaters and their nets, back from the local buffer's input
proc remove_branch {local_input} {
  set net [$local_input getNet]
  $local_input disconnect
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      break
    }
    set inst [$driver getInst]
    set upstream [[$inst findITerm A] getNet]
    set stub [string match *_clock_stub [$inst getName]]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    if {$stub} {
      break
    }
    set net $upstream
  }
}

# Delay buffers in front of a local buffer that arrives early
# They are the tree's own LVT buffer, about 16 ps each at SS, so that a padded branch keeps its place
# against the registers at FF. RVT pads took 28 ps each at SS and half that at FF, which left the
# tiles 16 ps earlier at FF than at SS.
proc pad_branch {name local_input count} {
  global buffer_master
  set net [$local_input getNet]
  lassign [pin_centre $local_input] x y
  for {set index 0} {$index < $count} {incr index} {
    set pad [odb::dbInst_create [ord::get_db_block] $buffer_master "${name}_clock_pad_$index"]
    $pad setLocation [expr {int($x)}] [expr {int($y)}]
    $pad setPlacementStatus PLACED
    [$pad findITerm A] connect $net
    set net [new_clock_net "${name}_clock_pad_net_$index"]
    [$pad findITerm Y] connect $net
  }
  $local_input disconnect
  $local_input connect $net
}

proc settle_timing {} {
  detailed_placement
  estimate_parasitics -placement
  repair_clock_nets -max_wire_length $::env(TOP_CLOCK_BRANCH_MAX_WIRE)
  detailed_placement
  estimate_parasitics -placement
}

# A branch's target arrival at its macro's clock pin. Tile and list macro targets count from the
# register mean, which the stubs and the branch repeaters move by up to 40 ps, so those are taken
# afresh each time.
proc branch_target {branch} {
  global leaf_mean
  lassign $branch name local_input sink target base
  return [expr {$base eq "mean" ? $leaf_mean + $target : $target}]
}

# Branches are built, timed at the macro's pin, rebuilt once where late, and padded with delay
# buffers where early. Padding is cheap and exact, so both attempts aim TOP_CLOCK_BRANCH_EARLY
# ahead, and the second takes off twice the error of the first. The local buffer is allowed 25 ps
# when a tap is chosen. Each entry holds the name, the local buffer's input, the macro's clock pin
# and the target arrival there, followed by "mean" where that target counts from the register mean.
proc build_branches {branches} {
  global leaf_mean
  set early $::env(TOP_CLOCK_BRANCH_EARLY)
  foreach branch $branches {
    lassign $branch name local_input
    add_branch $name $local_input [expr {[branch_target $branch] - 25 - $early}]
  }
  settle_timing
  set leaf_mean [mean_clock_arrival clk ss]
  set late {}
  foreach branch $branches {
    lassign $branch name local_input sink
    set target [branch_target $branch]
    set error [expr {[pin_arrival $sink] - $target}]
    if {$error > 20} {
      remove_branch $local_input
      lappend late [list "${name}_retry" $local_input [expr {$target - 25 - 2 * $error - $early}]]
    }
  }
  foreach branch $late {
    add_branch {*}$branch
  }
  if {[llength $late]} {
    settle_timing
    set leaf_mean [mean_clock_arrival clk ss]
  }
  set padded 0
  foreach branch $branches {
    lassign $branch name local_input sink
    set error [expr {[pin_arrival $sink] - [branch_target $branch]}]
    if {$error < -10} {
      pad_branch $name $local_input [expr {int(round(-$error / 16.0))}]
      incr padded
    }
  }
  if {$padded} {
    settle_timing
    set leaf_mean [mean_clock_arrival clk ss]
  }
  utl::info FLW 957 "[llength $branches] clock branches, [llength $late] rebuilt, $padded padded."
}

# Tiles
# The tile's buffer sits in the channel beside its clock pin, which it reaches the tile's insertion
# delay ahead of the registers' mean.
set branches {}
foreach pin $::tile_clock_pins {
  set tile [$pin getInst]
  set name [$tile getName]
  lassign [pin_centre $pin] pin_x pin_y
  set buffer [new_buffer "${name}_clock_buffer" [expr {[[$tile getBBox] xMin] - 3 * $dbu}] $pin_y]
  set net [new_clock_net "${name}_clk"]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend branches [list $name [$buffer findITerm A] $pin [expr {-$insertion}] mean]
}
build_branches $branches

proc driving_tile {macro} {
  set net [[$macro findITerm ce_in] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "sce_tile"} {
      return $inst
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# SRAMs
# A membrane macro is aimed TOP_MEMBRANE_TREE_CLOCK_LEAD ahead of its tile's registers, and a list
# macro TOP_SRAM_CLOCK_LEAD ahead of the top's registers. Global route reads some membrane branches up
# to 42 ps later than this estimate, and its balance can only pad a branch, so the tree aims them
# early and global route pads them back to TOP_MEMBRANE_CLOCK_LEAD.
set list_clock_pins {}
set branches {}
foreach pin $::sram_clock_pins {
  set macro [$pin getInst]
  set name [$macro getName]
  regsub {/macro$} $name {} name
  if {[[$macro getMaster] getName] eq "fakeram7_256x256"} {
    set tile [driving_tile $macro]
    if {$tile eq ""} {
      utl::error FLW 954 "$name is not driven from a tile."
    }
    set registers [expr {[pin_arrival [$tile findITerm clk]] + $insertion}]
    set target [list [expr {$registers - $::env(TOP_MEMBRANE_TREE_CLOCK_LEAD)}] absolute]
  } else {
    lappend list_clock_pins $pin
    set target [list [expr {-$::env(TOP_SRAM_CLOCK_LEAD)}] mean]
  }
  lassign [pin_centre $pin] pin_x pin_y
  set buffer [new_buffer "${name}_clock_buffer" [expr {$pin_x - 3 * $dbu}] $pin_y]
  set net [new_clock_net "${name}_clk"]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend branches [list $name [$buffer findITerm A] $pin {*}$target]
}
build_branches $branches

proc report_branches {list_clock_pins insertion} {
  set mean [mean_clock_arrival clk ss]
  set tile_offsets [lmap pin $::tile_clock_pins {format %.0f [expr {[pin_arrival $pin] + $insertion - $mean}]}]
  set list_offsets [lmap pin $list_clock_pins {format %.0f [expr {[pin_arrival $pin] - $mean}]}]
  set membrane_leads {}
  foreach pin $::sram_clock_pins {
    set macro [$pin getInst]
    if {[[$macro getMaster] getName] eq "fakeram7_256x256"} {
      set tile [driving_tile $macro]
      lappend membrane_leads [format %.0f [expr {[pin_arrival [$tile findITerm clk]] + $insertion - [pin_arrival $pin]}]]
    }
  }
  utl::info FLW 952 "Clock branches: register mean [format %.1f $mean] ps, tile insertion [format %.1f $insertion] ps.\
    Tile registers against the mean: [join $tile_offsets {, }] ps.\
    List macros against the mean: [join $list_offsets {, }] ps.\
    Membrane macro lead on their tile's registers: [join $membrane_leads {, }] ps."
}
report_branches $list_clock_pins $insertion

# Timing repair on the built tree
# The port budgets count from the registers' mean clock arrival, which exists only now, so the SDC is
# read again with the tree marked as built. Setup is repaired to SETUP_SLACK_MARGIN first. Hold
# repair then may spend that margin: with setup repaired to zero it refused almost every buffer
# (33 of 2,562 failing endpoints, RSZ-0064), because each one slows the other loads of a driver
# whose setup slack is nil. Setup is repaired once more at the end. A repair that stops at its
# buffer limit (RSZ-0060) leaves the stage to write its database, so that what is left can be read.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set cells_before [llength [$block getInsts]]

# Design rules after the tree
# The tree moves and copies clock gates, and nothing else in the flow repairs slew after it: the
# scan enable into the encoder's gates was left at 1.1 ns. Nets that the router takes around the
# tiles come out slower than estimated here, hence the margin.
repair_design -slew_margin $::env(TOP_TREE_SLEW_MARGIN) -verbose
if {[catch {repair_timing_helper -setup} message]} {
  utl::warn FLW 956 "Setup repair stopped: $message"
}
if {[catch {repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -allow_setup_violations \
  -max_buffer_percent 30 -verbose} message]} {
  utl::warn FLW 956 "Hold repair stopped: $message"
}
if {[catch {repair_timing -setup -setup_margin 0 -verbose} message]} {
  utl::warn FLW 956 "Setup repair stopped: $message"
}
utl::info FLW 953 "Repair after the tree added [expr {[llength [$block getInsts]] - $cells_before}] cells."

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_branches $list_clock_pins $insertion
