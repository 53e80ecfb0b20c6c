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

  # Gives sinks that are still more than far_um from their leaf buffer a leaf buffer of their own, a
  # copy of that buffer beside them on the same input net, shared by far sinks of the leaf within
  # near_um of it. The copy drives one or a few loads where its sibling drives up to a cluster, so
  # the sink arrives a few ps earlier than before, and setup and hold repair run after this.
  # Returns the number of leaf buffers added.
  proc sibling {far_um near_um} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set far [expr {$far_um * $dbu}]
    set near [expr {$near_um * $dbu}]
    set added 0
    foreach net [$block getNets] {
      if {![regexp {^clknet_leaf_[0-9]+_(.+)$} [$net getName]]} {
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set leaf [$driver getInst]
      set input [[$leaf findITerm A] getNet]
      if {$input eq "NULL"} {
        continue
      }
      set driver_at [center $leaf]
      set copies {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set sink_at [center [$iterm getInst]]
        set now [distance $sink_at $driver_at]
        if {$now <= $far} {
          continue
        }
        set copy ""
        foreach existing $copies {
          lassign $existing copy_net copy_at
          if {[distance $sink_at $copy_at] <= $near} {
            set copy $copy_net
            break
          }
        }
        if {$copy eq ""} {
          set name "[$leaf getName]_sibling_[llength $copies]"
          set buffer [odb::dbInst_create $block [$leaf getMaster] $name]
          $buffer setLocation [expr {int([lindex $sink_at 0])}] [expr {int([lindex $sink_at 1])}]
          $buffer setPlacementStatus PLACED
          [$buffer findITerm A] connect $input
          set copy [odb::dbNet_create $block "${name}_net"]
          $copy setSigType CLOCK
          [$buffer findITerm Y] connect $copy
          lappend copies [list $copy $sink_at]
          incr added
        }
        utl::info FLW 973 "Clock sink [[$iterm getInst] getName] ([format %.1f [expr {$now / double($dbu)}]] um from its leaf buffer on [$net getName]) moved to a leaf buffer of its own on [$input getName]."
        $iterm disconnect
        $iterm connect $copy
      }
    }
    return $added
  }
}
