# Last setup misses of the routed close database, by threshold voltage swaps (make top-swap)
#
# A cell's RVT, LVT and SLVT masters share one footprint and the same pin shapes, so a swap leaves
# every placement and wire as it is, and the database needs no route. On the close database of run
# sce_top_close_2, sign-off's slack check read one setup miss, -2.3 ps at SS from s_axis_tvalid to
# u_receiver/spare_beat[21], with no hold, slew or clock miss: the close stage's final report had
# read +0.9 ps on its own reference register, and its leakage recovery, which swaps cells the other
# way on that report's timing, had left the path short.
#
# The session reads the close stage's constraints (flow/sce_top/close.sdc, port budgets at least as
# strict as sign-off's) on the close route's parasitics. On each path under TOP_SWAP_SETUP_TARGET ps,
# the path's data cells go one flavour faster (RVT to LVT, then LVT to SLVT), the slowest arc first
# and the hold buffers last, until the path reaches the target. A swap that takes the hold slack
# through the cell under TOP_SWAP_HOLD_KEEP ps at any corner is undone. The swapped cells are marked
# do-not-touch, so that the final report's leakage recovery leaves them.
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)
set ::clock_tree_built 1
foreach scene [sta::scenes] {
  read_spef -corner $scene $::env(TOP_SWAP_SPEF)
}
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

namespace eval ::swap {
  # Timing properties are in the session's time unit
  variable unit [sta::time_sta_ui 1e-12]
  proc ps {value} {
    variable unit
    return [expr {$value / $unit}]
  }

  proc worst {path_delay} {
    set worst 1e30
    foreach end [find_timing_paths -path_delay $path_delay -group_path_count 1] {
      set worst [expr {min($worst, [ps [get_property $end slack]])}]
    }
    return $worst
  }

  proc report {label} {
    utl::info FLW 940 [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew violations" $label \
      [worst max] [worst min] [sta::max_slew_violation_count]]
  }

  # Worst hold slack (ps) at the cell's output pins
  proc hold_at {inst} {
    set worst 1e30
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack]} {
        set worst [expr {min($worst, [ps $slack])}]
      }
    }
    return $worst
  }

  # Slack (ps) of the worst setup path into an endpoint pin
  proc setup_to {pin_name} {
    set ends [find_timing_paths -path_delay max -to [find get_pins $pin_name] -group_path_count 1]
    if {![llength $ends]} {
      error "swap: no setup path to $pin_name"
    }
    return [ps [get_property [lindex $ends 0] slack]]
  }

  # One object by its full name; names with brackets are tried escaped too
  proc find {command name} {
    set found [$command -quiet $name]
    if {[llength $found] != 1} {
      set found [$command -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $found] != 1} {
      error "swap: $name is not one object of $command"
    }
    return $found
  }

  proc faster {master} {
    if {[regexp {^(.*_ASAP7_75t_)R$} $master -> stem]} {
      return ${stem}L
    }
    if {[regexp {^(.*_ASAP7_75t_)L$} $master -> stem]} {
      return ${stem}SL
    }
    return ""
  }
}

::swap::report "routed close database"
set target $::env(TOP_SWAP_SETUP_TARGET)
set keep $::env(TOP_SWAP_HOLD_KEEP)
set hold_before [::swap::worst min]

# The paths under the target, as endpoint and data cells with the delay of each cell's arc. The
# path ends belong to the search, so their figures are copied out first.
set ends [find_timing_paths -path_delay max -slack_max [expr {$target * $::swap::unit}] -group_path_count 1000 \
  -endpoint_path_count 1]
set paths {}
foreach end $ends {
  set cells {}
  set previous ""
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    set at [get_property $point arrival]
    if {[get_property $pin direction] eq "output" && ![sta::is_clock $pin] && $previous ne ""} {
      set inst [get_cells -of_objects $pin]
      if {[llength $inst] == 1 && [::swap::faster [get_property $inst ref_name]] ne ""} {
        lappend cells [list [get_full_name $inst] [::swap::ps [expr {$at - $previous}]]]
      }
    }
    set previous $at
  }
  lappend paths [list [get_full_name [get_property $end endpoint]] [::swap::ps [get_property $end slack]] $cells]
}
utl::info FLW 941 "[llength $paths] setup path ends under $target ps."

set swapped {}
foreach path $paths {
  lassign $path endpoint slack cells
  set slack [::swap::setup_to $endpoint]
  # Logic first, the slowest arc first; the hold buffers, which a hold repair put there, last
  set logic {}
  set hold {}
  foreach entry [lsort -real -decreasing -index 1 $cells] {
    if {[regexp {(^|/)hold[0-9]+$} [lindex $entry 0]]} {
      lappend hold $entry
    } else {
      lappend logic $entry
    }
  }
  foreach entry [concat $logic $hold] {
    if {$slack >= $target} {
      break
    }
    set name [lindex $entry 0]
    set inst [::swap::find get_cells $name]
    set master [get_property $inst ref_name]
    set faster [::swap::faster $master]
    if {$faster eq "" || [dict exists $swapped $name]} {
      continue
    }
    replace_cell $inst $faster
    set new_slack [::swap::setup_to $endpoint]
    if {[::swap::hold_at $inst] < $keep || $new_slack <= $slack} {
      replace_cell $inst $master
      continue
    }
    dict set swapped $name [list $master $faster]
    utl::info FLW 942 [format "%s: %s to %s, %s from %.1f to %.1f ps" $name $master $faster $endpoint $slack $new_slack]
    set slack $new_slack
  }
  if {$slack < $target} {
    utl::warn FLW 943 [format "%s stays at %.1f ps, under the %.1f ps target" $endpoint $slack $target]
  }
}
utl::info FLW 944 "[dict size $swapped] cells swapped to a faster flavour."
::swap::report "after the swaps"
set hold_after [::swap::worst min]
if {$hold_after < min(0.0, $hold_before)} {
  error [format "swap: hold went from %.1f to %.1f ps" $hold_before $hold_after]
}
dict for {name _} $swapped {
  [sta::sta_to_db_inst [::swap::find get_cells $name]] setDoNotTouch 1
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
