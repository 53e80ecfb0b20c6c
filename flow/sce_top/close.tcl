# Second pass of the last timing fixes, on the routed fix database (make top-close)
#
# The fix stage (fix.tcl) repairs on the ECO route's parasitics, with placement estimates on the
# nets that it changes, and routes those nets again, which moves slack and slew once more. This
# stage runs fix.tcl again, unchanged, on the fix route's own extracted parasitics
# (TOP_FIX_SPEF), so that the repair works on what that route made.
#
# Before it, one clock fix that fix.tcl does not make: a register clock pin on a trunk net of the
# tree, a net that also feeds leaf buffers, is moved to the nearest of those leaf buffers. On the
# routed ECO database one such register, u_encoder/g_buffer[0].g_word[3].chunk[183], sat 54 um
# from its driver (a BUFx12f wire buffer that repair_design had put on the clock net) and 5.5 um
# from a leaf buffer of the same net, and read 61.9 ps of clock slew at TT against 60. Its arrival
# then follows that leaf, which the tree balanced against the net's other leaves; fix.tcl's repair
# times it afterwards.
#
# The move has to fall inside fix.tcl's incremental global route, so that the moved nets get new
# guides: it is made when fix.tcl's 'global_route -start_incremental' returns (a trace on that
# command), and the two nets lose their wires there. Their parasitics are left out of the SPEF that
# fix.tcl reads, so that they keep fix.tcl's placement estimates.
namespace eval ::close {
  variable moves {}

  proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # Register clock pins on clock nets that also feed leaf buffers (clknet_leaf_* outputs), each
  # with the leaf buffer of the same net nearest it, if that lies within near_um. Returns
  # {iterm leaf_net distance_um} for each.
  proc trunk_sinks {near_um} {
    set block [ord::get_db_block]
    set dbu [$block getDefUnits]
    set found {}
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
        set master [$inst getMaster]
        if {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
          lappend sinks $iterm
          continue
        }
        set output [$inst findITerm Y]
        if {$output ne "NULL" && [$output getNet] ne "NULL" &&
            [regexp {^clknet_leaf_} [[$output getNet] getName]]} {
          lappend leaves [list [$output getNet] [center $inst]]
        }
      }
      if {![llength $leaves] || ![llength $sinks]} {
        continue
      }
      foreach iterm $sinks {
        lassign [center [$iterm getInst]] sx sy
        set best ""
        set best_distance 0
        foreach leaf $leaves {
          lassign $leaf leaf_net at
          set d [expr {abs([lindex $at 0] - $sx) + abs([lindex $at 1] - $sy)}]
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
        lappend found [list $iterm $best $um]
      }
    }
    return $found
  }

  # Copies a SPEF without the D_NET sections of the named nets. The names are matched against the
  # SPEF's own, with its name map resolved and its divider read as '/'.
  proc spef_without {in out names} {
    set drop {}
    foreach name $names {
      dict set drop [string map {\\ ""} $name] 1
    }
    set source [open $in]
    set sink [open $out w]
    set map {}
    set divider /
    set in_map 0
    set skipping 0
    set dropped 0
    while {[gets $source line] >= 0} {
      if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} {
      } elseif {[regexp {^\*NAME_MAP} $line]} {
        set in_map 1
      } elseif {$in_map && [regexp {^\*(\d+)\s+(\S+)$} $line -> index name]} {
        if {[dict exists $drop [string map [list $divider / \\ ""] $name]]} {
          dict set map "*$index" $name
        }
      } elseif {$in_map && [regexp {^\*[A-Z]} $line]} {
        set in_map 0
      }
      if {[regexp {^\*D_NET\s+(\S+)} $line -> token]} {
        set name [expr {[dict exists $map $token] ? [dict get $map $token] : $token}]
        set name [string map [list $divider / \\ ""] $name]
        set skipping [dict exists $drop $name]
        if {$skipping} {
          incr dropped
        }
      }
      if {!$skipping} {
        puts $sink $line
      }
      if {$skipping && [regexp {^\*END} $line]} {
        set skipping 0
      }
    }
    close $source
    close $sink
    if {$dropped != [dict size $drop]} {
      error "close: [dict size $drop] nets to leave out of $in, $dropped found"
    }
    return $dropped
  }

  # Made when fix.tcl's incremental global route has started
  proc apply_moves {command_string code result op} {
    if {[lsearch -exact $command_string -start_incremental] < 0} {
      return
    }
    variable moves
    foreach move $moves {
      lassign $move iterm leaf_net um
      set net [$iterm getNet]
      utl::info FLW 982 "Clock sink [[$iterm getInst] getName] moved from trunk net [$net getName] to [$leaf_net getName] ([format %.1f $um] um)."
      foreach changed [list $net $leaf_net] {
        if {[$changed getWire] ne "NULL"} {
          odb::dbWire_destroy [$changed getWire]
        }
      }
      $iterm disconnect
      $iterm connect $leaf_net
    }
    utl::info FLW 983 "[llength $moves] register clock sinks moved from trunk nets to leaf buffers."
  }
}

# fix.tcl names the copies that split a clock net after the buffer they copy (BUFFER_split,
# BUFFER_repeater and their nets). In a second pass such a name can stand already, where
# odb::dbInst_create and odb::dbNet_create return NULL, so while fix.tcl runs they take the first
# free name with a suffix _close_N instead.
proc ::close::free_name {find name} {
  set block [ord::get_db_block]
  if {[$block $find $name] eq "NULL"} {
    return $name
  }
  set index 1
  while {[$block $find "${name}_close_$index"] ne "NULL"} {
    incr index
  }
  utl::info FLW 985 "$name stands already; ${name}_close_$index instead."
  return "${name}_close_$index"
}
rename odb::dbInst_create ::close::dbInst_create
rename odb::dbNet_create ::close::dbNet_create
proc odb::dbInst_create {block master name args} {
  return [::close::dbInst_create $block $master [::close::free_name findInst $name] {*}$args]
}
proc odb::dbNet_create {block name args} {
  return [::close::dbNet_create $block [::close::free_name findNet $name] {*}$args]
}

set ::close::moves [::close::trunk_sinks $::env(TOP_CLOSE_CLOCK_NEAR)]
set close_nets {}
foreach move $::close::moves {
  lassign $move iterm leaf_net
  lappend close_nets [[$iterm getNet] getName] [$leaf_net getName]
}
set close_spef [file join $::env(RESULTS_DIR) close_input.spef]
utl::info FLW 984 "[::close::spef_without $::env(TOP_FIX_SPEF) $close_spef [lsort -unique $close_nets]] nets left out of the fix route's SPEF for placement estimates."
set ::env(TOP_FIX_SPEF) $close_spef
trace add execution global_route leave ::close::apply_moves
source [file join [file dirname [info script]] fix.tcl]
trace remove execution global_route leave ::close::apply_moves
rename odb::dbInst_create {}
rename odb::dbNet_create {}
rename ::close::dbInst_create odb::dbInst_create
rename ::close::dbNet_create odb::dbNet_create
file delete $close_spef
