# Clock leaf sinks far from their leaf buffer
# The tree builder names each leaf net clknet_leaf_N_ROOT after the net ROOT whose tree it belongs
# to, so every leaf of one root (a clock gate's output, or the free clock) carries the same clock.
# Now and then a leaf takes one sink far from its cluster: in the routed top, one encoder register
# sat 73 um from its leaf buffer, on a BUFx12f with six sinks near it, and its clock pin read 243 ps
# of slew at TT against 60. Such a sink is moved to the nearest leaf buffer of the same root. Its
# arrival then follows that leaf, which the tree balanced against the first; setup and hold repair
# run after this.
namespace eval ::clock_leaves {
  proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }

  # Moves sinks more than far_um from their leaf buffer to a leaf buffer of the same root that is at
  # most near_um away, and no fuller than max_fanout. Returns the number of sinks moved.
  proc reattach {far_um near_um max_fanout} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set far [expr {$far_um * $dbu}]
    set near [expr {$near_um * $dbu}]
    # root -> {net driver_center fanout}
    set leaves {}
    foreach net [$block getNets] {
      if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName] -> root]} {
        continue
      }
      set driver ""
      set fanout 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        } else {
          incr fanout
        }
      }
      if {$driver eq ""} {
        continue
      }
      dict lappend leaves $root [list $net [center $driver] $fanout]
    }
    set moved 0
    dict for {root group} $leaves {
      if {[llength $group] < 2} {
        continue
      }
      set fanouts {}
      foreach leaf $group {
        dict set fanouts [[lindex $leaf 0] getName] [lindex $leaf 2]
      }
      foreach leaf $group {
        lassign $leaf net driver_at
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set sink_at [center [$iterm getInst]]
          set now [distance $sink_at $driver_at]
          if {$now <= $far} {
            continue
          }
          set best ""
          set best_distance $now
          foreach other $group {
            lassign $other other_net other_at
            if {$other_net eq $net || [dict get $fanouts [$other_net getName]] >= $max_fanout} {
              continue
            }
            set d [distance $sink_at $other_at]
            if {$d < $best_distance} {
              set best $other_net
              set best_distance $d
            }
          }
          if {$best eq "" || $best_distance > $near} {
            utl::warn FLW 971 "Clock sink [[$iterm getInst] getName] lies [format %.1f [expr {$now / double($dbu)}]] um from its leaf buffer on [$net getName], with no leaf of the same root within $near_um um."
            continue
          }
          utl::info FLW 972 "Clock sink [[$iterm getInst] getName] moved from [$net getName] ([format %.1f [expr {$now / double($dbu)}]] um) to [$best getName] ([format %.1f [expr {$best_distance / double($dbu)}]] um)."
          $iterm disconnect
          $iterm connect $best
          dict incr fanouts [$best getName]
          dict incr fanouts [$net getName] -1
          incr moved
        }
      }
    }
    return $moved
  }
}
