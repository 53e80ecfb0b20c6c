# Port register clocks on the routed top, for the timing ECO
#
# Sign-off counts every port budget from the registers' mean clock arrival at each corner, and
# allows a port register at most the port register skew limit away from that mean. The tree was
# balanced at SS. Where a branch owes its delay to long wires rather than buffers, it keeps nearly
# all of that delay at FF while the mean shrinks with the cells, so its registers fall behind the
# mean at FF. On the routed top of run sce_top_route_5 the stream input registers sat +31 to +44 ps
# from the mean at SS and +41 to +53 ps at FF; their inputs then needed long hold chains at FF that
# setup at SS could not carry. Two remedies are scripted here:
#
# - branch: the common tree buffer of a group of port registers is fed again from an earlier buffer
#   of the same tree through a chain of the tree's own buffer. A chain of buffers is faster at FF
#   in the same proportion as the mean, so the tap and the chain length set the group's place at
#   SS and at FF together. The tap and length are chosen from measured arrivals, the chain is
#   built, timed, and lengthened or shortened once.
# - reclock: a port register is clocked from the leaf buffer near it whose arrival lies nearest the
#   goal at both corners.
#
# The caller has read the parasitics and marked the tree as built. New nets have no parasitics yet;
# their wires are a few um between buffers placed side by side.

namespace eval ::port_clock {
  variable dbu
  variable means

  # Each net's pins, to find the nets that an edit changed
  proc net_pins {} {
    set pins {}
    foreach net [[ord::get_db_block] getNets] {
      dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
        list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
    }
    return $pins
  }

  # Names of the nets that are new or whose pins differ from the snapshot
  proc changed_nets {before} {
    set changed {}
    dict for {name pins} [net_pins] {
      if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
        lappend changed $name
      }
    }
    return $changed
  }

  # The timing graph's net of a database name: the name as it stands, else with its brackets escaped
  proc sta_net {name} {
    set net [get_nets -quiet $name]
    if {[llength $net] != 1} {
      set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $net] != 1} {
      error "port_clock: net $name is not one net in the timing graph"
    }
    return $net
  }

  # Placement estimates for the named nets, over whatever parasitics they had
  proc estimate_nets {names} {
    set done 0
    foreach name $names {
      est::estimate_parasitic_net [sta_net $name]
      incr done
    }
    return $done
  }

  # Repeaters on the wire from an output port's driver to its pin, where the two stand more than
  # max_um apart: one buffer beside the pin and the others evenly back towards the driver, so that
  # no stretch of wire is longer than max_um. The scan outputs' drivers stood up to 270 um from
  # their pins, and the routed wire read 460 ps of slew at SS against 150, which repair_design did
  # not mend. Returns the number of buffers inserted.
  proc repeat_outputs {patterns master max_um} {
    set dbu [[block] getDefUnits]
    set inserted 0
    foreach bterm [[block] getBTerms] {
      set name [$bterm getName]
      if {[$bterm getIoType] ne "OUTPUT"} {
        continue
      }
      set hit 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set hit 1
        }
      }
      if {!$hit} {
        continue
      }
      set net [$bterm getNet]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set box [$bterm getBBox]
      set pin_at [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      set driver_at [center [$driver getInst]]
      set length [expr {[distance $pin_at $driver_at] / double($dbu)}]
      if {$length <= $max_um} {
        continue
      }
      set count [expr {int(ceil($length / $max_um))}]
      # Nearest the pin first; each later one goes on the net between the driver and the last one
      for {set index 0} {$index < $count} {incr index} {
        set fraction [expr {1.0 - double($index) / $count}]
        set x [expr {([lindex $driver_at 0] + ([lindex $pin_at 0] - [lindex $driver_at 0]) * $fraction) / double($dbu)}]
        set y [expr {([lindex $driver_at 1] + ([lindex $pin_at 1] - [lindex $driver_at 1]) * $fraction) / double($dbu)}]
        set segment [[$driver getNet] getName]
        # Brackets in the name left the new nets without parasitics in sign-off's extraction
        # (scan_out[22]_repeater_N not found), so the name carries the bit as _N_.
        insert_buffer -buffer_cell $master -net [sta_net $segment] -location [list $x $y] \
          -buffer_name "[string map {[ _ ] _} $name]repeater_$index"
        incr inserted
      }
      utl::info FLW 987 "Output $name: $count repeaters on [format %.0f $length] um from its driver."
    }
    return $inserted
  }

  proc block {} {
    return [ord::get_db_block]
  }

  proc name_of_iterm {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }

  # Offsets (ps) of the arrival at a pin from the register mean at SS and FF
  proc offset {pin_name} {
    variable means
    set pin [get_pins $pin_name]
    get_property $pin arrival_max_rise
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [list [expr {([dict get $times clk ss] - [dict get $means ss]) * 1e12}] \
      [expr {([dict get $times clk ff] - [dict get $means ff]) * 1e12}]]
  }

  proc iterm_offset {iterm} {
    return [offset [name_of_iterm $iterm]]
  }

  proc measure_means {} {
    variable means
    lassign [::clock_arrival::measure clk] name pins means
  }

  # Mean offset over a list of iterms
  proc mean_offset {iterms} {
    set ss 0.0
    set ff 0.0
    foreach iterm $iterms {
      lassign [iterm_offset $iterm] s f
      set ss [expr {$ss + $s}]
      set ff [expr {$ff + $f}]
    }
    set count [llength $iterms]
    return [list [expr {$ss / $count}] [expr {$ff / $count}]]
  }

  # The clock pins of the registers whose names match one of the patterns
  proc register_clocks {patterns} {
    set found {}
    foreach inst [[block] getInsts] {
      set name [$inst getName]
      set hit 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set hit 1
          break
        }
      }
      if {!$hit} {
        continue
      }
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        lappend found $clock
      }
    }
    return $found
  }

  # The buffers from a sink up to the clock port, nearest first
  proc ancestors {iterm} {
    set chain {}
    set net [$iterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} {
        break
      }
      lappend chain $inst
      set net [[$inst findITerm A] getNet]
    }
    return $chain
  }

  # Delay (ps) of one tree buffer driving another, at SS and FF, read on the register tree's delay
  # chain that cts_repair.tcl builds
  proc buffer_delay {} {
    set a [offset clk_register_tree_delay_1/Y]
    set b [offset clk_register_tree_delay_2/Y]
    return [list [expr {[lindex $b 0] - [lindex $a 0]}] [expr {[lindex $b 1] - [lindex $a 1]}]]
  }

  proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # A point inside a hard macro (a tile or an SRAM) moves just past the macro's nearest edge, so
  # that legalization leaves a chain buffer about where it was put.
  proc outside_macros {x y} {
    set dbu [[block] getDefUnits]
    foreach inst [[block] getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
        continue
      }
      set gap [expr {2 * $dbu}]
      set moves [list [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $gap}] $y] \
        [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $gap}] $y] \
        [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $gap}]] \
        [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $gap}]]]
      lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
    }
    return [list $x $y]
  }

  # A chain of count buffers of master from the tap net towards (x, y); returns the last net.
  proc build_chain {name master tap from to count} {
    set net $tap
    lassign $from x0 y0
    lassign $to x1 y1
    for {set index 0} {$index < $count} {incr index} {
      set fraction [expr {($index + 1.0) / $count}]
      set buffer [odb::dbInst_create [block] $master "${name}_$index"]
      $buffer setLocation {*}[outside_macros [expr {int($x0 + ($x1 - $x0) * $fraction)}] [expr {int($y0 + ($y1 - $y0) * $fraction)}]]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create [block] "${name}_net_$index"]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
    }
    return $net
  }

  # Removes a driver whose output net has no load left, and so on upwards
  proc prune {net} {
    while {$net ne "NULL"} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads || [llength [$net getBTerms]]} {
        return
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        return
      }
      set inst [$driver getInst]
      set upstream [[$inst findITerm A] getNet]
      utl::info FLW 981 "Clock buffer [$inst getName] has no load left and is removed."
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set net $upstream
    }
  }

  # Moves the iterms onto net
  proc reconnect {iterms net} {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $net
    }
  }

  # Feeds the clocks of the registers that match patterns from an earlier buffer of the ungated
  # tree through a chain of the tree's own buffer, aiming the registers' mean at goal_ss and goal_ff
  # (ps from the register mean). With mode head, the chain feeds the registers' nearest common tree
  # buffer, which may clock at most max_share times as many registers as the group holds. With mode
  # leaves, the chain ends in new buffers beside the group's leaf buffers, at most max_share leaves
  # each, so that the wire between the common buffer and the leaves, which keeps its delay at FF, is
  # left out. Chain buffers stand at most max_hop_um apart. The script settle gives the new nets their
  # wires before each measurement: timed with none, a chain of 41 buffers read about 60 ps early.
  proc branch {label mode patterns goal_ss goal_ff max_hop_um max_share settle} {
    variable dbu
    set dbu [[block] getDefUnits]
    measure_means
    set sinks [register_clocks $patterns]
    if {![llength $sinks]} {
      error "port_clock: no register matches $patterns"
    }
    lassign [mean_offset $sinks] before_ss before_ff
    lassign [buffer_delay] delay_ss delay_ff
    set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
    if {$mode eq "head"} {
      # Nearest common ancestor
      set common ""
      foreach sink $sinks {
        set names [lmap inst [ancestors $sink] {$inst getName}]
        if {$common eq ""} {
          set common $names
        } else {
          set common [lmap name $common {expr {$name in $names ? $name : [continue]}}]
        }
      }
      if {![llength $common]} {
        error "port_clock: the registers of $label share no tree buffer"
      }
      set head [[block] findInst [lindex $common 0]]
      set master [$head getMaster]
      set head_input [$head findITerm A]
      # Registers below that buffer: the branch moves them all
      set below 0
      set nets [list [[$head findITerm Y] getNet]]
      while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend nets [[$inst findITerm Y] getNet]
          } else {
            incr below
          }
        }
      }
      if {$below > $max_share * [llength $sinks]} {
        utl::warn FLW 986 "Port branch $label: [$head getName] clocks $below registers, over $max_share times the [llength $sinks] of the group; no branch built."
        return 0
      }
      lassign [iterm_offset $head_input] in_ss in_ff
      set fixed_ss [expr {$before_ss - $in_ss}]
      set fixed_ff [expr {$before_ff - $in_ff}]
      set candidates [ancestors $head_input]
      set old_nets [list [$head_input getNet]]
      set ends [list $head_input]
      set target [center $head]
      set described [$head getName]
    } else {
      # The group's leaf buffers, in clusters of at most max_share by their height
      set leaves {}
      foreach sink $sinks {
        set driver [[$sink getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          error "port_clock: [name_of_iterm $sink] hangs on no leaf buffer"
        }
        dict set leaves [[$driver getInst] getName] [$driver getInst]
      }
      set leaves [lsort -integer -index 1 [lmap {name inst} $leaves {list $inst [lindex [center $inst] 1]}]]
      set count_leaves [llength $leaves]
      set clusters [expr {int(ceil(double($count_leaves) / $max_share))}]
      set per [expr {int(ceil(double($count_leaves) / $clusters))}]
      set inputs [lmap leaf $leaves {[lindex $leaf 0] findITerm A}]
      set in_ss 0.0
      set in_ff 0.0
      foreach input $inputs {
        lassign [iterm_offset $input] s f
        set in_ss [expr {$in_ss + $s / $count_leaves}]
        set in_ff [expr {$in_ff + $f / $count_leaves}]
      }
      # A cluster buffer with its leaves takes about twice a lightly loaded buffer
      set fixed_ss [expr {$before_ss - $in_ss + 2 * $delay_ss}]
      set fixed_ff [expr {$before_ff - $in_ff + 2 * $delay_ff}]
      set candidates [ancestors [lindex $inputs 0]]
      set old_nets [lsort -unique [lmap input $inputs {$input getNet}]]
      set ends {}
      set xs 0
      set ys 0
      for {set index 0} {$index < $clusters} {incr index} {
        set group [lrange $leaves [expr {$index * $per}] [expr {($index + 1) * $per - 1}]]
        if {![llength $group]} {
          continue
        }
        set cx [expr {int([tcl::mathop::+ {*}[lmap leaf $group {lindex [center [lindex $leaf 0]] 0}]] / double([llength $group]))}]
        set cy [expr {int([tcl::mathop::+ {*}[lmap leaf $group {lindex [center [lindex $leaf 0]] 1}]] / double([llength $group]))}]
        set buffer [odb::dbInst_create [block] $master "${label}_port_clock_cluster_$index"]
        $buffer setLocation {*}[outside_macros $cx $cy]
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create [block] "${label}_port_clock_cluster_net_$index"]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        reconnect [lmap leaf $group {[lindex $leaf 0] findITerm A}] $net
        lappend ends [$buffer findITerm A]
        set xs [expr {$xs + $cx}]
        set ys [expr {$ys + $cy}]
      }
      set target [list [expr {$xs / [llength $ends]}] [expr {$ys / [llength $ends]}]]
      set described "$count_leaves leaf buffers in [llength $ends] clusters"
    }
    utl::info FLW 982 "Port branch $label: [llength $sinks] registers ($described) at\
      [format {%+.1f / %+.1f} $before_ss $before_ff] ps (SS / FF) from the register mean; one buffer takes\
      [format {%.1f / %.1f} $delay_ss $delay_ff] ps."
    # Every earlier buffer of the ungated tree is a candidate tap (for mode leaves, the leaves' own
    # driver too).
    set best ""
    foreach tap $candidates {
      lassign [offset [$tap getName]/Y] tap_ss tap_ff
      set length [expr {[distance [center $tap] $target] / double($dbu)}]
      set least [expr {max(1, int(ceil($length / $max_hop_um)))}]
      for {set count $least} {$count <= 48} {incr count} {
        set ss [expr {$tap_ss + $count * $delay_ss + $fixed_ss}]
        set ff [expr {$tap_ff + $count * $delay_ff + $fixed_ff}]
        set error [expr {max(abs($ss - $goal_ss), abs($ff - $goal_ff))}]
        if {$best eq "" || $error < [lindex $best 0]} {
          set best [list $error $tap $count $ss $ff]
        }
      }
    }
    lassign $best error tap count ss ff
    utl::info FLW 983 "Port branch $label: tap [$tap getName] with $count buffers, predicted\
      [format {%+.1f / %+.1f} $ss $ff] ps against a goal of [format {%+.1f / %+.1f} $goal_ss $goal_ff]."
    set end [build_chain "${label}_port_clock" $master [[$tap findITerm Y] getNet] [center $tap] $target $count]
    reconnect $ends $end
    foreach net $old_nets {
      prune $net
    }
    # One correction of the chain's length, with the delay of one of its buffers as built
    uplevel #0 $settle
    measure_means
    lassign [mean_offset $sinks] ss ff
    lassign [offset [$tap getName]/Y] tap_ss tap_ff
    lassign [offset "${label}_port_clock_[expr {$count - 1}]/Y"] end_ss end_ff
    set hop_ss [expr {($end_ss - $tap_ss) / $count}]
    set hop_ff [expr {($end_ff - $tap_ff) / $count}]
    set change 0
    set least_error [expr {max(abs($ss - $goal_ss), abs($ff - $goal_ff))}]
    for {set step [expr {1 - $count}]} {$step <= 24} {incr step} {
      set error [expr {max(abs($ss + $step * $hop_ss - $goal_ss), abs($ff + $step * $hop_ff - $goal_ff))}]
      if {$error < $least_error - 0.5} {
        set least_error $error
        set change $step
      }
    }
    if {$change > 0} {
      set end [build_chain "${label}_port_clock_more" $master $end $target $target $change]
      reconnect $ends $end
    } elseif {$change < 0} {
      for {set index 0} {$index < -$change} {incr index} {
        set dead [[lindex $ends 0] getNet]
        set inst [[$dead getFirstOutput] getInst]
        set upstream [[$inst findITerm A] getNet]
        reconnect $ends $upstream
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $dead
      }
    }
    if {$change != 0} {
      uplevel #0 $settle
      measure_means
      lassign [mean_offset $sinks] ss ff
    }
    utl::info FLW 984 "Port branch $label: [expr {$count + $change}] buffers from [$tap getName], [format {%.1f / %.1f} $hop_ss $hop_ff] ps each;\
      registers at [format {%+.1f / %+.1f} $ss $ff] ps (SS / FF), before [format {%+.1f / %+.1f} $before_ss $before_ff]."
    return [expr {$count + $change}]
  }

  proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
  }

  # Clocks each register that matches a pattern from the leaf buffer of the ungated register tree
  # within search_um of it whose arrival lies nearest that pattern's goal at both corners; entries
  # give the pattern and the goal at SS and FF (ps from the register mean). The
  # register stays where it is: moved beside its pin, a register left the buffers of its paths strung
  # along the old route, and the path ran there and back (a first ECO of this kind read -920 ps).
  proc reclock {entries search_um} {
    set dbu [[block] getDefUnits]
    measure_means
    set leaves {}
    foreach inst [[block] getInsts] {
      if {[string match clkbuf_leaf_*_clk_regs [$inst getName]]} {
        lappend leaves [list $inst [center $inst] [offset [$inst getName]/Y]]
      }
    }
    set moved 0
    foreach {pattern goal_ss goal_ff} $entries {
      set clocks [register_clocks [list $pattern]]
      if {[llength $clocks] != 1} {
        error "port_clock: $pattern matches [llength $clocks] registers"
      }
      set clock [lindex $clocks 0]
      set register [$clock getInst]
      set at [center $register]
      set before [iterm_offset $clock]
      set best ""
      foreach leaf $leaves {
        lassign $leaf inst leaf_at times
        if {[distance $leaf_at $at] > $search_um * $dbu} {
          continue
        }
        lassign $times ss ff
        set error [expr {max(abs($ss - $goal_ss), abs($ff - $goal_ff))}]
        if {$best eq "" || $error < [lindex $best 0]} {
          set best [list $error $inst]
        }
      }
      if {$best eq ""} {
        error "port_clock: no leaf buffer within $search_um um of [$register getName]"
      }
      set leaf [lindex $best 1]
      $clock disconnect
      $clock connect [[$leaf findITerm Y] getNet]
      measure_means
      set after [iterm_offset $clock]
      utl::info FLW 985 "Port register [$register getName] clocked from [$leaf getName]:\
        [format {%+.1f / %+.1f} {*}$before] ps to [format {%+.1f / %+.1f} {*}$after] ps (SS / FF)."
      incr moved
    }
    return $moved
  }

  # Removes the hold buffers that the flow put on the paths from the given input ports: the buffers
  # named hold* in the chain of single-load buffers from each port on. Their number was set for the port registers'
  # clocks before the branches above; hold repair then adds what the new clocks need.
  proc remove_input_hold_buffers {ports} {
    set names {}
    foreach port $ports {
      foreach bterm [[block] getBTerms] {
        if {![string match $port [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
          continue
        }
        set net [$bterm getNet]
        set visited 0
        # Follow the port's buffers (input and hold buffers) while each is its net's only load
        while {$net ne "NULL" && $visited < 64} {
          incr visited
          set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
          if {[llength $loads] != 1} {
            break
          }
          set inst [[lindex $loads 0] getInst]
          if {![string match BUF* [[$inst getMaster] getName]]} {
            break
          }
          if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
            lappend names [$inst getName]
          }
          set net [[$inst findITerm Y] getNet]
        }
      }
    }
    # Each buffer's loads go over to its input net, and the buffer and its output net go. This is
    # done on the database, since remove_buffers stops inside the incremental global route that
    # the ECO holds open (GRT-0703).
    foreach name $names {
      set inst [[block] findInst $name]
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if {[llength [$output getBTerms]]} {
        error "port_clock: hold buffer $name drives a port"
      }
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    return [llength $names]
  }
}
