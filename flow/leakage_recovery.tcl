# Leakage recovery on the routed design, run as the flow's PRE_FINAL_REPORT_TCL

proc recovery_swap {cells flavour} {
  set swapped {}
  foreach inst $cells {
    set master [get_property $inst ref_name]
    regexp {^(.*_)[A-Z]+$} $master -> stem
    if {[replace_cell $inst $stem$flavour]} {
      lappend swapped [list $inst $master]
    }
  }
  return $swapped
}

proc recovery_restore {swapped} {
  foreach entry $swapped {
    replace_cell {*}$entry
  }
}

# Worst setup slack through a cell, and through the drivers that its input pins load
proc recovery_slack {inst} {
  set worst 1e30
  foreach pin [get_pins -of_objects $inst] {
    set pins [list $pin]
    if {[get_property $pin direction] eq "input"} {
      set net [get_nets -quiet -of_objects $pin]
      if {$net ne ""} {
        lappend pins {*}[get_pins -quiet -of_objects $net -filter "direction==output"]
      }
    }
    foreach other $pins {
      set slack [get_property $other slack_max]
      if {[string is double -strict $slack] && $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# The worst slack comes from a path search. OpenSTA's running worst slack and TNS went stale after
# some hundred swaps (-1004 ps where the paths held +11.5 ps), so they are not used.
proc recovery_worst {path_delay} {
  set worst 1e30
  foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 1] {
    set worst [expr {min($worst, [sta::time_sta_ui [$path_end slack]])}]
  }
  return $worst
}

proc recovery_state {} {
  return [dict create \
    setup [recovery_worst max] \
    hold [recovery_worst min] \
    slew [sta::max_slew_violation_count] \
    capacitance [sta::max_capacitance_violation_count]]
}

proc recovery_within {floor} {
  set state [recovery_state]
  return [expr {[dict get $state setup] >= [dict get $floor setup]
    && [dict get $state hold] >= [dict get $floor hold]
    && [dict get $state slew] <= [dict get $floor slew]
    && [dict get $state capacitance] <= [dict get $floor capacitance]}]
}

# Swap a batch, give back the cells whose own paths drop under the margin, and halve the rest
# until every check holds. Returns the number of cells kept.
proc recovery_batch {cells flavour margin floor smallest} {
  set swapped [recovery_swap $cells $flavour]
  for {set round 0} {$round < 3 && $swapped ne ""} {incr round} {
    set kept {}
    set short {}
    foreach entry $swapped {
      if {[recovery_slack [lindex $entry 0]] < $margin} {
        lappend short $entry
      } else {
        lappend kept $entry
      }
    }
    if {$short eq ""} {
      break
    }
    recovery_restore $short
    set swapped $kept
  }
  if {[recovery_within $floor]} {
    return [llength $swapped]
  }

  recovery_restore $swapped
  if {[llength $swapped] <= $smallest} {
    return 0
  }
  set half [expr {[llength $swapped] / 2}]
  set cells {}
  foreach entry $swapped {
    lappend cells [lindex $entry 0]
  }
  return [expr {[recovery_batch [lrange $cells 0 [expr {$half - 1}]] $flavour $margin $floor $smallest]
    + [recovery_batch [lrange $cells $half end] $flavour $margin $floor $smallest]}]
}

proc recovery_mix {} {
  set count [dict create SL 0 L 0 R 0 other 0]
  foreach inst [get_cells -hierarchical *] {
    set master [get_property $inst ref_name]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master] || ![regexp {_ASAP7_75t_} $master]} {
      continue
    }
    if {[regexp {_(SL|L|R)$} $master -> flavour]} {
      dict incr count $flavour
    } else {
      dict incr count other
    }
  }
  set cells [tcl::mathop::+ {*}[dict values $count]]
  set line "[format %d $cells] cells:"
  foreach flavour {R L SL} name {RVT LVT SLVT} {
    append line [format " %s %d (%.1f%%)" $name [dict get $count $flavour] \
      [expr {100.0 * [dict get $count $flavour] / max($cells, 1)}]]
  }
  return $line
}

proc recovery_report {label} {
  set state [recovery_state]
  puts [format "leakage recovery %s: setup WNS %.2f, hold WNS %.2f, slew violations %d, capacitance violations %d" \
    $label [dict get $state setup] [dict get $state hold] [dict get $state slew] [dict get $state capacitance]]
  puts "leakage recovery $label: [recovery_mix]"
  foreach scene [sta::scenes] {
    set leakage [lindex [sta::design_power [sta::find_scene $scene]] 2]
    puts [format "leakage recovery %s: leakage at %s %.2f uW" $label $scene [expr {$leakage * 1e6}]]
  }
}

set start [clock seconds]
set_propagated_clock [all_clocks]

# Parasitics from the routed wires
# The extractor rewrites the wires it reads and drops their patch rectangles (all 46,976 of them on
# the tile), so it runs on the input database in a session of its own. ASAP7 has one set of
# extraction rules, so one SPEF serves every corner, read for each.
set spef $::env(OBJECTS_DIR)/6_1_fill.spef
set extraction $::env(OBJECTS_DIR)/6_1_fill_extract.tcl
set script [open $extraction w]
puts $script "read_db $::env(RESULTS_DIR)/6_1_fill.odb"
puts $script "define_process_corner -ext_model_index 0 X"
puts $script "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $script "write_spef $spef"
close $script
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads [ord::thread_count] -exit $extraction >@ stdout 2>@ stderr
foreach scene [sta::scenes] {
  read_spef -corner $scene $spef
}

# Limits
# Setup keeps the margin, or the slack it had if that was less. Hold, slew and capacitance may not
# get worse. No swapped cell may end on a path under the margin, so paths that are already short
# lose nothing either.
set margin $::env(LEAKAGE_SETUP_MARGIN)
set floor [recovery_state]
dict set floor setup [expr {min($margin, [dict get $floor setup])}]
recovery_report before

# Candidates
# Clock tree cells and clock gates, whose outputs are in the clock network, are left alone, and so is
# every cell that is not of the ASAP7 library, such as macros and hardened blocks.
set candidates {}
set clock_cells 0
foreach inst [get_cells -hierarchical *] {
  set master [get_property $inst ref_name]
  if {![regexp {_ASAP7_75t_(SL|L)$} $master] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  set clock_cell [regexp {^ICG} $master]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin direction] eq "output" && [sta::is_clock $pin]} {
      set clock_cell 1
    }
  }
  if {$clock_cell} {
    incr clock_cells
    continue
  }
  if {[[sta::sta_to_db_inst $inst] isDoNotTouch]} {
    continue
  }
  lappend candidates $inst
}
puts "leakage recovery: [llength $candidates] SLVT and LVT cells to try, $clock_cells clock cells left alone"

# Swaps in slack order
# SLVT goes to LVT first, which saves nine tenths of its leakage, and LVT to RVT after that, so that
# the slack is spent on the larger saving. A second SLVT pass in batches of an eighth takes back
# cells that were given back only because a batch-mate used up their slack.
set batch_size $::env(LEAKAGE_BATCH_SIZE)
foreach {from to size} [list SL L $batch_size SL L [expr {max($batch_size / 8, 1)}] L R $batch_size] {
  set ranked {}
  foreach inst $candidates {
    if {[regexp "_$from\$" [get_property $inst ref_name]]} {
      set slack [recovery_slack $inst]
      if {$slack >= $margin} {
        lappend ranked [list $inst $slack]
      }
    }
  }
  set ranked [lsort -real -decreasing -index 1 $ranked]

  set kept 0
  for {set first 0} {$first < [llength $ranked]} {incr first $size} {
    set cells {}
    foreach entry [lrange $ranked $first [expr {$first + $size - 1}]] {
      lappend cells [lindex $entry 0]
    }
    incr kept [recovery_batch $cells $to $margin $floor 4]
  }
  puts "leakage recovery: $kept of [llength $ranked] cells with slack went from $from to $to\
    in batches of $size ([expr {[clock seconds] - $start}] s)"
}

recovery_report after
puts "leakage recovery: [expr {[clock seconds] - $start}] s"
