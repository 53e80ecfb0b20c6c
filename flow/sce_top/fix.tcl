# Last timing fixes on the routed ECO database (make top-fix)
#
# The ECO (eco.tcl) repairs on the parasitics of the route before it, with placement estimates on
# the nets that it makes, and then routes every signal net again. That route moves slack and slew:
# on run sce_top_eco_6 the ECO's own timing read setup -5.1 ps and 16 slew misses, and the routed
# database read -78.6 ps and 152. This stage repairs what is left on the ECO route's own extracted
# parasitics and routes only the nets that it changes.
#
# - Surplus hold buffers: on each path that misses setup, the hold buffers whose removal keeps
#   every hold path through them at both corners above TOP_FIX_HOLD_KEEP are taken out, the
#   largest hold slack first, until the path's setup slack is met. A BUFx2 hold buffer costs about
#   three times at SS what it gives at FF, so a chain sized on estimates overshoots setup.
# - Long wires: a load pin over the slew limit whose net spans more than TOP_FIX_REPEAT_UM gets
#   repeaters on its net. The routed wire of such a net runs on the lower layers (about 0.47 fF/um
#   and a few kohm), where repair_design's layer estimate sees no violation and leaves it.
# - Then repair_design, hold repair that spends no setup, and setup repair that leaves the hold
#   buffers alone, as in the ECO.
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

set ::clock_tree_built 1
# The parasitics are read before the constraints, as sign-off does, so that the port budgets'
# reference register is chosen on the routed clock arrivals.
proc read_fix_spef {} {
  foreach scene [sta::scenes] {
    read_spef -corner $scene $::env(TOP_FIX_SPEF)
  }
}
read_fix_spef
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# Hold margin on input ports, for this stage's repair only. The flat timing of the top
# (make flat-timing) reads the same port budgets against the register nearest the mean of every
# register in the design, tiles' registers included, and at FF that register's early arrival stood
# 13.6 ps ahead of the reference that sign-off takes from the top's own registers: on the fix
# database of run sce_top_fix_route_5, s_axis_tdata[41] met hold by +8.8 ps at sign-off and missed
# by -4.7 ps flat, and scan_in[32] +6.3 and -7.3 ps. The input ports named here take their minimum
# delay TOP_FIX_INPUT_HOLD_MARGIN ps earlier, from the same reference register, so that their
# hold repair covers both. Sign-off and the hand-off constraints keep the specification's budgets.
if {$::env(TOP_FIX_INPUT_HOLD_MARGIN) > 0} {
  set hold_ports [get_ports $::env(TOP_FIX_INPUT_HOLD_PORTS)]
  set_input_delay -min [expr {-$::env(TOP_FIX_INPUT_HOLD_MARGIN)}] {*}[at_mean_arrival clk] $hold_ports
  utl::info FLW 946 "[llength $hold_ports] input ports repaired for hold with their minimum delay\
    $::env(TOP_FIX_INPUT_HOLD_MARGIN) ps early."
}
set_dont_use $::env(DONT_USE_CELLS)

proc fix_report {label} {
  set setup [sta::worst_slack_cmd max]
  set hold [sta::worst_slack_cmd min]
  utl::info FLW 990 [format "%s: setup WNS %.1f ps, hold WNS %.1f ps, %d slew and %d capacitance violations" \
    $label [expr {$setup * 1e12}] [expr {$hold * 1e12}] [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
fix_report "routed ECO database"

set flow_dir [file dirname [info script]]
source [file join $flow_dir port_clock.tcl]
source [file join $flow_dir clock_leaves.tcl]
source [file join $flow_dir route_prep.tcl]

namespace eval ::fix {
  variable slow_clock_nets {}
  # Worst hold slack through a pin at one scene, and the delay of the cell arc that ends there on
  # that path, in seconds
  proc hold_at {pin scene} {
    set ends [find_timing_paths -path_delay min -through $pin -corner $scene -group_path_count 1]
    if {![llength $ends]} {
      return {}
    }
    set end [lindex $ends 0]
    set previous {}
    set delay {}
    foreach point [get_property $end points] {
      set at [get_property $point arrival]
      if {[get_full_name [get_property $point pin]] eq [get_full_name $pin]} {
        set delay [expr {$at - $previous}]
        break
      }
      set previous $at
    }
    if {$delay eq ""} {
      error "fix: no arc into [get_full_name $pin] on its own hold path"
    }
    return [list [get_property $end slack] $delay]
  }

  proc is_hold_buffer {inst_name} {
    return [regexp {(^|/)hold[0-9]+$} $inst_name]
  }

  # Hold buffers to take out of the paths that miss setup. Returns their names.
  proc surplus_hold {keep target max_ends} {
    # Path properties are in the session's time unit
    set ps [sta::time_sta_ui 1e-12]
    set keep [expr {$keep * $ps}]
    set target [expr {$target * $ps}]
    set scenes [sta::scenes]
    set removed {}
    set known {}
    set ends [find_timing_paths -path_delay max -group_path_count $max_ends -endpoint_path_count 1 \
      -slack_max 0]
    utl::info FLW 991 "[llength $ends] setup path ends under 0 ps to look at for surplus hold buffers."
    # The path ends and their points belong to the search, and the next search frees them, so
    # each path's figures are copied out first: its slack, and its hold buffers with the delay
    # that each adds to it.
    set setup_paths {}
    foreach end $ends {
      set buffers {}
      set previous {}
      foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set at [get_property $point arrival]
        set pin_name [get_full_name $pin]
        set inst [file dirname $pin_name]
        if {[get_property $pin direction] eq "output" && [is_hold_buffer $inst] && $previous ne ""} {
          lappend buffers [list $inst $pin_name [expr {$at - $previous}]]
        }
        set previous $at
      }
      lappend setup_paths [list [get_property $end slack] $buffers]
    }
    set paths 0
    foreach setup_path $setup_paths {
      lassign $setup_path slack buffers
      set need [expr {$target - $slack}]
      set candidates {}
      set spent {}
      foreach scene $scenes {
        dict set spent $scene 0.0
      }
      foreach buffer $buffers {
        lassign $buffer inst pin_name gain
        if {[dict exists $removed $inst]} {
          set need [expr {$need - $gain}]
          foreach scene $scenes {
            dict set spent $scene [expr {[dict get $spent $scene] + [lindex [dict get $removed $inst $scene] 1]}]
          }
          continue
        }
        set entry [dict create gain $gain]
        set usable 1
        foreach scene $scenes {
          if {![dict exists $known $inst $scene]} {
            dict set known $inst $scene [hold_at [get_pins $pin_name] $scene]
          }
          set hold [dict get $known $inst $scene]
          if {![llength $hold]} {
            set usable 0
            break
          }
          dict set entry $scene $hold
        }
        if {$usable} {
          dict set candidates $inst $entry
        }
      }
      if {$need <= 0} {
        continue
      }
      # Largest worst-scene hold margin first
      set ranked {}
      dict for {inst entry} $candidates {
        set margin 1e30
        foreach scene $scenes {
          lassign [dict get $entry $scene] slack delay
          set margin [expr {min($margin, $slack - $delay)}]
        }
        lappend ranked [list $margin $inst]
      }
      set chosen {}
      foreach pair [lsort -real -decreasing -index 0 $ranked] {
        if {$need <= 0} {
          break
        }
        set inst [lindex $pair 1]
        # Every chosen buffer's hold paths lose the delay of all the buffers taken from this path
        set trial $spent
        foreach scene $scenes {
          dict set trial $scene [expr {[dict get $trial $scene] + [lindex [dict get $candidates $inst $scene] 1]}]
        }
        set fits 1
        foreach other [concat $chosen [list $inst]] {
          foreach scene $scenes {
            set slack [lindex [dict get $candidates $other $scene] 0]
            if {$slack - [dict get $trial $scene] < $keep} {
              set fits 0
            }
          }
        }
        if {$fits} {
          lappend chosen $inst
          set spent $trial
          set need [expr {$need - [dict get $candidates $inst gain]}]
        }
      }
      foreach inst $chosen {
        set per_scene {}
        foreach scene $scenes {
          dict set per_scene $scene [dict get $candidates $inst $scene]
        }
        dict set removed $inst $per_scene
      }
      if {[llength $chosen]} {
        incr paths
      }
    }
    utl::info FLW 992 "[dict size $removed] surplus hold buffers on $paths paths that miss setup\
      (time unit [format %g $ps] per ps)."
    return [dict keys $removed]
  }

  # Takes buffers out in the database: each buffer's loads go over to its input net (remove_buffers
  # stops inside the incremental global route, GRT-0703).
  proc remove_buffers_db {names} {
    set block [ord::get_db_block]
    foreach name $names {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        error "fix: no instance $name"
      }
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      if {[llength [$output getBTerms]]} {
        error "fix: hold buffer $name drives a port"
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

  # Nets to repeat: a signal net, not in the clock network, with a load pin over the slew limit
  # at any scene, and that load over max_um from the driver. Returns {net {x y} ...} with the load
  # position of the worst such load.
  proc long_slow_nets {max_um} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    sta::redirect_string_begin
    report_check_types -max_slew -violators -digits 1
    set text [sta::redirect_string_end]
    set nets {}
    set clock_nets 0
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
        continue
      }
      set pin [get_pins -quiet $pin_name]
      if {[llength $pin] != 1 || [get_property $pin direction] ne "input"} {
        continue
      }
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $nets [$net getName]]} {
        continue
      }
      if {[$net getSigType] eq "CLOCK" || [sta::is_clock $pin]} {
        variable slow_clock_nets
        dict set slow_clock_nets [$net getName] 1
        incr clock_nets
        continue
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      lassign [[$driver getInst] getLocation] dx dy
      lassign [[$iterm getInst] getLocation] lx ly
      set um [expr {(abs($dx - $lx) + abs($dy - $ly)) / double($dbu)}]
      if {$um > $max_um} {
        dict set nets [$net getName] [list $um [expr {$lx / double($dbu)}] [expr {$ly / double($dbu)}]]
      }
    }
    utl::info FLW 993 "[dict size $nets] nets over the slew limit with a load over $max_um um from its driver; $clock_nets clock pins over it, whose nets are split below."
    return $nets
  }

  # Clock nets over the slew limit that a buffer drives. With two or more loads, a copy of the buffer
  # on the same input net, placed amid the farther half of the loads, takes them over. On the ECO's
  # routed top these were the nets from the split buffers to the leaf buffers (clkbuf_leaf_166 to
  # _200, up to 191 ps at SS), each a long wire to some twenty leaves. Returns the number of copies.
  proc split_clock_nets {} {
    variable slow_clock_nets
    set block [ord::get_db_block]
    set split 0
    dict for {name _} $slow_clock_nets {
      set net [$block findNet $name]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set buffer [$driver getInst]
      set input [$buffer findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]]} {
        continue
      }
      set driver_at [::clock_leaves::center $buffer]
      set loads {}
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          lappend loads [list [::clock_leaves::distance [::clock_leaves::center [$iterm getInst]] $driver_at] $iterm]
        }
      }
      if {[llength [$net getBTerms]] || ![llength $loads]} {
        continue
      }
      if {[llength $loads] == 1} {
        # One load: a copy of the driver midway along the wire drives it. On the ECO's routed top
        # these were the wire buffers that repair_design had put on the clock's root (wire29012,
        # 245 ps at SS), whose nets ran on the lower layers.
        set iterm [lindex $loads 0 1]
        lassign [::clock_leaves::center [$iterm getInst]] lx ly
        set copy_name [free_name findInst "[$buffer getName]_repeater"]
        set copy [odb::dbInst_create $block [$buffer getMaster] $copy_name]
        $copy setLocation {*}[channel_point {*}$driver_at [expr {int(([lindex $driver_at 0] + $lx) / 2)}] \
          [expr {int(([lindex $driver_at 1] + $ly) / 2)}]]
        $copy setPlacementStatus PLACED
        [$copy findITerm A] connect $net
        set copy_net [odb::dbNet_create $block [free_name findNet "${copy_name}_net"]]
        $copy_net setSigType CLOCK
        [$copy findITerm Y] connect $copy_net
        $iterm disconnect
        $iterm connect $copy_net
        utl::info FLW 950 "Clock net $name: its one load driven by a copy of [$buffer getName] midway."
        incr split
        continue
      }
      if {[feeds_port_branch [$input getNet]]} {
        utl::warn FLW 949 "Clock net $name is over the slew limit but its driver's input net feeds a port register branch; not split."
        continue
      }
      set far [lrange [lsort -integer -decreasing -index 0 $loads] 0 [expr {([llength $loads] + 1) / 2 - 1}]]
      set x 0
      set y 0
      foreach entry $far {
        lassign [::clock_leaves::center [[lindex $entry 1] getInst]] lx ly
        set x [expr {$x + $lx}]
        set y [expr {$y + $ly}]
      }
      set x [expr {$x / [llength $far]}]
      set y [expr {$y / [llength $far]}]
      set copy_name [free_name findInst "[$buffer getName]_split"]
      set copy [odb::dbInst_create $block [$buffer getMaster] $copy_name]
      $copy setLocation {*}[channel_point {*}$driver_at [expr {int($x)}] [expr {int($y)}]]
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect [$input getNet]
      set copy_net [odb::dbNet_create $block [free_name findNet "${copy_name}_net"]]
      $copy_net setSigType CLOCK
      [$copy findITerm Y] connect $copy_net
      foreach entry $far {
        set iterm [lindex $entry 1]
        $iterm disconnect
        $iterm connect $copy_net
      }
      utl::info FLW 989 "Clock net $name: [llength $far] of [llength $loads] loads moved to a copy of [$buffer getName]."
      incr split
    }
    return $split
  }

  # Repeaters on each net, evenly from its driver to the slow load, so that no stretch is longer
  # than max_um. Each repeater takes only the loads of the driver's net that lie nearer to its
  # point on the line than to the driver, the farthest repeater first, so that the later ones take the earlier ones with
  # the far loads and the near loads stay on the driver. A repeater that would stand in a hard
  # macro goes beside it across the wire's direction (channel_point). (On the fix stage's first route of the top, a repeater
  # that took every load of its net, placed in a macro and legalized 31 um further off, sent a
  # load 8 um from the driver 65 um out and 73 um back, and the path through it read -190 ps.)
  proc repeat_nets {nets master max_um} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set inserted 0
    dict for {name entry} $nets {
      lassign $entry um lx ly
      set net [$block findNet $name]
      set driver [$net getFirstOutput]
      lassign [::clock_leaves::center [$driver getInst]] dx dy
      set lx [expr {$lx * $dbu}]
      set ly [expr {$ly * $dbu}]
      set count [expr {int(ceil($um / $max_um)) - 1}]
      for {set index $count} {$index >= 1} {incr index -1} {
        set fraction [expr {double($index) / ($count + 1)}]
        set line_at [list [expr {int($dx + ($lx - $dx) * $fraction)}] [expr {int($dy + ($ly - $dy) * $fraction)}]]
        lassign [channel_point $dx $dy {*}$line_at] x y
        set pins {}
        foreach iterm [[$driver getNet] getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set at [::clock_leaves::center [$iterm getInst]]
          # The loads are chosen by the point on the line, not by where the repeater stands: beside
          # a macro it can be farther from a far load than the driver is.
          if {[::clock_leaves::distance $at $line_at] < [::clock_leaves::distance $at [list $dx $dy]]} {
            lappend pins [sta_pin $iterm]
          }
        }
        if {![llength $pins]} {
          continue
        }
        insert_buffer -buffer_cell $master -net [::port_clock::sta_net [[$driver getNet] getName]] \
          -load_pins $pins -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
          -buffer_name "slew_repeater_${inserted}"
        incr inserted
      }
    }
    return $inserted
  }

  # Register clock pins on a trunk net of the tree, a clock net that also feeds leaf buffers
  # (outputs named clknet_leaf_*), move to the nearest of those leaf buffers within near_um. On the
  # routed ECO database one register, u_encoder/g_buffer[0].g_word[3].chunk[183], sat 54 um from
  # its driver (a wire buffer that repair_design had put on the clock net) and 5.5 um from a leaf
  # buffer of the same net, and read 61.9 ps of clock slew at TT against 60; the split below looks
  # only at the SDC's limit at SS. Its arrival then follows that leaf, which the tree balanced
  # against the net's other leaves. Returns the number of pins moved.
  proc trunk_sinks {near_um} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set moved 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set leaves {}
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks $iterm
          continue
        }
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL" &&
            [regexp {^clknet_leaf_} [[$output getNet] getName]]} {
          lappend leaves [list [$output getNet] [::clock_leaves::center $inst]]
        }
      }
      if {![llength $leaves]} {
        continue
      }
      foreach iterm $sinks {
        set at [::clock_leaves::center [$iterm getInst]]
        set best ""
        foreach leaf $leaves {
          lassign $leaf leaf_net leaf_at
          set d [::clock_leaves::distance $at $leaf_at]
          if {$best eq "" || $d < $best_distance} {
            set best $leaf_net
            set best_distance $d
          }
        }
        set um [expr {$best_distance / double($dbu)}]
        if {$um > $near_um} {
          utl::warn FLW 981 "Clock sink [[$iterm getInst] getName] on trunk net [$net getName] has no leaf buffer of that net within $near_um um."
          continue
        }
        utl::info FLW 982 "Clock sink [[$iterm getInst] getName] moved from trunk net [$net getName] to [$best getName] ([format %.1f $um] um)."
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
    return $moved
  }

  # Where a cell on the wire from (x0, y0) to the point (x, y) stands when (x, y) lies in a hard
  # macro. The tiles obstruct M1 to M6, and on the fix database's route the nets that cross a tile
  # row went round the tile through the channel beside it, not over it on M7: a 65 um crossing of
  # u_tile_15 or u_tile_6 routed 141 to 184 um, on M2 to M5, and read 190 to 298 ps of slew at SS
  # on 30 of the 51 slew pins. A repeater at the macro's nearest edge then stood beside the driver
  # or the load and split nothing (slew_repeater_4547178 on the worst setup path, beside its load;
  # the copy of u_membrane_13_clock_stub beside its driver, on the FF hold misses of that SRAM's
  # write data). So the point moves across the wire's direction, to the nearer side of the macro,
  # where the route goes: half way along the detour. Should that point lie in a macro too, it goes
  # to the first macro's nearest edge, as before. Returns {x y} in database units.
  proc channel_point {x0 y0 x y} {
    set block [ord::get_db_block]
    set gap [expr {2 * [$block getDefUnits]}]
    set vertical [expr {abs($y - $y0) >= abs($x - $x0)}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      if {$x <= [$box xMin] || $x >= [$box xMax] || $y <= [$box yMin] || $y >= [$box yMax]} {
        continue
      }
      if {$vertical} {
        set moved [expr {$x - [$box xMin] <= [$box xMax] - $x ?
          [list [expr {[$box xMin] - $gap}] $y] : [list [expr {[$box xMax] + $gap}] $y]}]
      } else {
        set moved [expr {$y - [$box yMin] <= [$box yMax] - $y ?
          [list $x [expr {[$box yMin] - $gap}]] : [list $x [expr {[$box yMax] + $gap}]]}]
      }
      if {[::port_clock::outside_macros {*}$moved] ne $moved} {
        return [::port_clock::outside_macros $x $y]
      }
      return $moved
    }
    return [list $x $y]
  }

  # A clock net that feeds a port register branch of port_clock.tcl (a *_port_clock_* buffer): a
  # copy on it adds its input pin to that net and moves the branch's arrival. On the fix database
  # the copy clock_tree_split_buffer_88_split on the net that feeds receiver_port_clock_0 took it
  # from 8.7 to 25.8 fF, and the receiver's port registers arrived 9 ps later at SS, which took the
  # port register skew from 45.1 to 57.6 ps against 47.15.
  proc feeds_port_branch {net} {
    foreach iterm [$net getITerms] {
      if {[string match *_port_clock_* [[$iterm getInst] getName]]} {
        return 1
      }
    }
    return 0
  }

  # The timing graph's pin of a database instance pin
  proc sta_pin {iterm} {
    set name [::port_clock::name_of_iterm $iterm]
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
    if {[llength $pin] != 1} {
      error "fix: pin $name is not one pin in the timing graph"
    }
    return $pin
  }

  # The first free instance or net name from name: name itself, else name_N. A second pass of this
  # stage can find the names of its copies standing already.
  proc free_name {find name} {
    set block [ord::get_db_block]
    if {[$block $find $name] eq "NULL"} {
      return $name
    }
    set index 1
    while {[$block $find "${name}_$index"] ne "NULL"} {
      incr index
    }
    return "${name}_$index"
  }
}

# Cells before the edits
foreach inst [$block getInsts] {
  set before([$inst getName]) [list [[$inst getMaster] getName] [$inst getLocation]]
}

# What to change, on the routed parasitics
set slow_nets [::fix::long_slow_nets $::env(TOP_FIX_REPEAT_UM)]
set surplus [::fix::surplus_hold $::env(TOP_FIX_HOLD_KEEP) $::env(TOP_FIX_SETUP_TARGET) 2000]

remove_fillers
global_route -start_incremental
set pins_before [::port_clock::net_pins]
# Port registers that the port branches and the ECO's reclock list do not cover, clocked from a
# nearby leaf whose arrival lies nearest the goal (port_clock.tcl). On the fix database of run
# sce_top_fix_route_5, u_sequencer/step_busy sat -66.0 ps from the register mean at SS and
# -48.1 ps at TT, over the port register skew limit of 47.15 ps, with 100.6 ps of setup slack on
# its output path.
if {[llength $::env(TOP_FIX_PORT_RECLOCK)]} {
  utl::info FLW 947 "[::port_clock::reclock $::env(TOP_FIX_PORT_RECLOCK) $::env(TOP_FIX_RECLOCK_UM)]\
    port registers clocked from another leaf."
}
utl::info FLW 994 "[::fix::repeat_nets $slow_nets $::env(TOP_FIX_REPEATER) $::env(TOP_FIX_REPEAT_UM)] repeaters on long slow nets."
utl::info FLW 995 "[::fix::remove_buffers_db $surplus] surplus hold buffers removed."
utl::info FLW 988 "[::fix::split_clock_nets] clock nets over the slew limit split."
utl::info FLW 983 "[::fix::trunk_sinks $::env(TOP_FIX_CLOCK_NEAR)] register clock pins moved from trunk nets to leaf buffers."

# Parasitics as in the ECO: placement estimates everywhere, the routed SPEF over them, and the nets
# that the edits changed estimated again. The resizer estimates the nets that it changes itself.
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_fix_spef
utl::info FLW 996 "[::port_clock::estimate_nets [::port_clock::changed_nets $pins_before]] nets changed by the edits get placement estimates."
fix_report "after the edits"

repair_design -verbose
repair_timing -hold -hold_margin $::env(TOP_FIX_HOLD_MARGIN) -verbose
set hold_buffers [lmap inst [$block getInsts] {expr {[::fix::is_hold_buffer [$inst getName]] ? $inst : [continue]}}]
foreach inst $hold_buffers {
  $inst setDoNotTouch 1
}
repair_timing -setup -setup_margin $::env(TOP_FIX_SETUP_MARGIN) -skip_buffer_removal -verbose
foreach inst $hold_buffers {
  $inst setDoNotTouch 0
}
repair_timing -hold -hold_margin 0 -verbose
repair_design -verbose
fix_report "after the repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1
if {[info exists ::env(TOP_FIX_TRIAL)] && $::env(TOP_FIX_TRIAL)} {
  utl::info FLW 997 "Trial fix: stopped after the repair, with no database written."
  return
}

# New and resized cells are legalized with a free site on each side while the rest stay locked,
# as in the ECO.
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  } else {
    lappend changed $inst
  }
}
set padded {}
foreach inst $changed {
  set name [$inst getName]
  set cell [get_cells -quiet $name]
  if {[llength $cell] != 1} {
    set cell [get_cells -quiet [string map {[ \\[ ] \\]} $name]]
  }
  if {[llength $cell] != 1} {
    error "fix: cell $name is not one cell in the timing graph"
  }
  lappend padded {*}$cell
}
set_placement_padding -instances $padded -left 1 -right 1
detailed_placement
set_placement_padding -instances $padded -left 0 -right 0
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
utl::info FLW 998 "[llength $changed] new or resized cells legalized."
# The legalized cells' nets are estimated again, to show what legalization moved
set legalized_nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact [list POWER GROUND] [$net getSigType]] < 0} {
      dict set legalized_nets [$net getName] 1
    }
  }
}
utl::info FLW 953 "[::port_clock::estimate_nets [dict keys $legalized_nets]] nets of legalized cells estimated again."
fix_report "after legalization"

# The nets of new, resized or moved cells lose their wires and are routed again
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists before($name)] && [lindex $before($name) 0] eq [[$inst getMaster] getName] &&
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
foreach name [::port_clock::changed_nets $pins_before] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set touched $name $net
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 999 "Fix routes [dict size $touched] nets again."
# Kept nets whose wire ends on one of their pins away from its access point are routed again too
# (route_prep.tcl), or the incremental route can stop on DRT-1231.
if {!$::env(TOP_FIX_FULL_ROUTE)} {
  set kept {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [lsearch -exact [list POWER GROUND] [$net getSigType]] < 0 &&
        [$net getWire] ne "NULL"} {
      lappend kept $net
    }
  }
  set split [::route_prep::split_pin_nets $kept]
  foreach net $split {
    odb::dbWire_destroy [$net getWire]
  }
  utl::info FLW 954 "[llength $split] of [llength $kept] kept nets end on a pin away from its access point and are routed again."
}
global_route -end_incremental
file mkdir $::env(REPORTS_DIR)

# Every signal net loses its wires and keeps its guide, as in the ECO
proc ::fix::strip_all_wires {} {
  set block [ord::get_db_block]
  set stripped 0
  set unguided 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact [list POWER GROUND] [$net getSigType]] >= 0} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [llength [$net getGuides]] == 0} {
      incr unguided
    }
  }
  utl::info FLW 959 "Fix routes all signal nets again: $stripped nets stripped of their wires,\
    $unguided nets of two or more pins without a guide."
  if {$unguided > 0} {
    error "$unguided nets have no route guide for the full route"
  }
}

# The incremental route (TOP_FIX_FULL_ROUTE = 0) keeps the wires of the nets that the fix did not
# change. Its first tries on the top stopped on DRT-1231 at pins of unchanged cells (the D pin of
# u_encoder/g_buffer[1].g_word[0].chunk[184], scan enable pins in the ECO). On the routed tile, an
# incremental route after 118 inserted buffers stopped the same way at 3, 4 and 8 threads, with and
# without leakage recovery after the tile's route; with the nets of route_prep.tcl stripped as
# well it routed to no violation (run record sce_top_fix_route). Should it stop on DRT-1231 all the
# same, every signal net is routed again from its guide in the same session, which on the tile
# routed to no violation after such a stop.
set route_args [list -output_drc $::env(REPORTS_DIR)/fix_route_drc.rpt -verbose 1]
foreach {var flag} {OR_SEED -or_seed OR_K -or_k VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer DISABLE_VIA_GEN -disable_via_gen
    REPAIR_PDN_VIA_LAYER -repair_pdn_vias DETAILED_ROUTE_END_ITERATION -droute_end_iter} {
  if {[info exists ::env($var)] && $::env($var) ne ""} {
    lappend route_args $flag $::env($var)
  }
}
if {$::env(TOP_FIX_FULL_ROUTE)} {
  ::fix::strip_all_wires
}
set status [catch {detailed_route {*}$route_args} message]
if {$status} {
  if {$::env(TOP_FIX_FULL_ROUTE) || ![string match *DRT-1231* $message]} {
    error $message
  }
  utl::warn FLW 955 "The incremental route stopped ($message); every signal net is routed again."
  ::fix::strip_all_wires
  detailed_route {*}$route_args
}
if {![design_is_routed]} {
  error "fix route left nets unrouted"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
