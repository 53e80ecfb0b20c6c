# Clock gates balanced against the free registers
# The tree builder balances a gate's branch against the ungated tree only coarsely. On the global
# route of the top (run record "Top rebuilt from an empty build folder, routed and ECO") the
# registers behind the 143 clock gates reached their clock 100 to 190 ps ahead of the ungated
# registers at SS, and that skew made both the worst setup path (launch 1049.9 ps, capture 658.9 ps)
# and most hold misses. Each gate whose registers lead the ungated registers' mean gets delay buffers
# in front of its clock input: the tree's own LVT buffer, so that the pad tracks the tree between SS
# and FF. A gate whose registers lag and that has pads of this script loses some.
#
# The procedures read the parasitics that the caller has estimated and leave legalization and
# routing to it. They need /opt/signoff/sdc.tcl for ::clock_arrival.

namespace eval ::gate_balance {
  variable pad_prefix clock_gate_pad
}

# Gate (dbInst) of each register clock pin, or "" for a register on the ungated tree. The walk goes
# up through buffers and inverters to the first clock gate or to the root.
proc ::gate_balance::gate_of {iterm cache_name} {
  upvar $cache_name cache
  set net [$iterm getNet]
  set walked {}
  set gate ""
  while {$net ne "NULL"} {
    set key [$net getName]
    if {[info exists cache($key)]} {
      set gate $cache($key)
      break
    }
    lappend walked $key
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate $inst
      break
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  foreach key $walked {
    set cache($key) $gate
  }
  return $gate
}

# {free {corner mean} gates {gate {corner mean}} counts {gate count}}: the mean clock arrival (ps) of
# the free registers and of each gate's registers, midway between early and late as the register
# mean is, at each corner loaded.
proc ::gate_balance::measure {} {
  sta::worst_slack_cmd max
  array set cache {}
  set free {}
  set gated {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set edge [::clock_arrival::active_edge $vertex]
    if {$edge eq ""} {
      continue
    }
    set times [::clock_arrival::at_vertex $vertex $edge]
    if {![dict exists $times clk]} {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} {
      continue
    }
    set gate [gate_of $iterm cache]
    dict for {corner time} [dict get $times clk] {
      if {$gate eq ""} {
        dict lappend free $corner [expr {$time * 1e12}]
      } else {
        dict lappend gated [$gate getName] $corner [expr {$time * 1e12}]
      }
    }
  }
  if {![dict size $free]} {
    utl::error FLW 960 "No register on the ungated clock tree was timed."
  }
  set means [dict map {corner values} $free {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set gates {}
  set counts {}
  dict for {name list} $gated {
    set by_corner {}
    foreach {corner time} $list {
      dict lappend by_corner $corner $time
    }
    dict set gates $name [dict map {corner values} $by_corner {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
    dict set counts $name [llength [dict get $by_corner [lindex [dict keys $by_corner] 0]]]
  }
  return [dict create free $means gates $gates counts $counts]
}

# Leads of the gates at a corner (ps, free mean less the gate's mean), as a summary line
proc ::gate_balance::summary {measured corner} {
  set free [dict get $measured free $corner]
  set leads {}
  dict for {name means} [dict get $measured gates] {
    lappend leads [expr {$free - [dict get $means $corner]}]
  }
  set leads [lsort -real $leads]
  if {![llength $leads]} {
    return "$corner: free registers [format %.1f $free] ps, no gate"
  }
  set mean [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}]
  return [format "%s: free registers %.1f ps; %d gates lead them by %.1f to %.1f ps, %.1f on average" \
    $corner $free [llength $leads] [lindex $leads 0] [lindex $leads end] $mean]
}

# The pads in front of a gate, nearest the gate first
proc ::gate_balance::pads_of {gate} {
  variable pad_prefix
  set pads {}
  set net [[$gate findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {![string match "${pad_prefix}_*" [$inst getName]]} {
      break
    }
    lappend pads $inst
    set net [[$inst findITerm A] getNet]
  }
  return $pads
}

# Pads added (count > 0) or removed (count < 0) in front of a gate's clock input
proc ::gate_balance::pad {gate count} {
  variable pad_prefix
  set block [ord::get_db_block]
  set clock_pin [$gate findITerm CLK]
  if {$count < 0} {
    set pads [pads_of $gate]
    foreach inst [lrange $pads 0 [expr {-$count - 1}]] {
      set input [[$inst findITerm A] getNet]
      set output [[$inst findITerm Y] getNet]
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $input
        }
      }
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output
    }
    return
  }
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  lassign [$gate getLocation] x y
  set net [$clock_pin getNet]
  for {set index 0} {$index < $count} {incr index} {
    set serial [incr ::gate_balance::serial]
    set inst [odb::dbInst_create $block $master "${pad_prefix}_$serial"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "${pad_prefix}_net_$serial"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
  }
  $clock_pin disconnect
  $clock_pin connect $net
}

# One round at a corner: each gate whose registers lead the free mean by more than tolerance (ps)
# gets the pads that make up its lead at pad_delay (ps) each; one that lags by more loses pads of its
# own. Returns the number of pads added and removed.
proc ::gate_balance::round {corner tolerance pad_delay} {
  set measured [measure]
  utl::info FLW 961 "Clock gates before the round: [summary $measured $corner]."
  set free [dict get $measured free $corner]
  set block [ord::get_db_block]
  set added 0
  set removed 0
  dict for {name means} [dict get $measured gates] {
    set lead [expr {$free - [dict get $means $corner]}]
    set count [expr {int(round($lead / double($pad_delay)))}]
    if {abs($lead) <= $tolerance || $count == 0} {
      continue
    }
    set gate [$block findInst $name]
    if {$count < 0} {
      set count [expr {max($count, -[llength [pads_of $gate]])}]
      if {$count == 0} {
        continue
      }
      incr removed [expr {-$count}]
    } else {
      incr added $count
    }
    pad $gate $count
  }
  return [list $added $removed]
}

# Total pads of this script in the design
proc ::gate_balance::pad_count {} {
  variable pad_prefix
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${pad_prefix}_*" [$inst getName]]} {
      incr count
    }
  }
  return $count
}

set ::gate_balance::serial 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp "^$::gate_balance::pad_prefix\_(\\d+)$" [$inst getName]  -> number]} {
    set ::gate_balance::serial [expr {max($::gate_balance::serial, $number)}]
  }
}

# Rounds until no gate is off by more than tolerance, at most three. settle is the script that
# legalizes the pads and estimates parasitics again; start, when given, runs before each round's
# edits (global_route -start_incremental). The leads before and after go to the log at SS and FF.
proc ::gate_balance::balance {label tolerance pad_delay settle {start ""}} {
  set before [measure]
  foreach corner [dict keys [dict get $before free]] {
    utl::info FLW 962 "Clock gates on $label parasitics, before: [summary $before $corner]."
  }
  for {set number 1} {$number <= 3} {incr number} {
    uplevel #0 $start
    lassign [round ss $tolerance $pad_delay] added removed
    utl::info FLW 963 "Clock gate round $number on $label parasitics: $added pads added, $removed removed."
    uplevel #0 $settle
    if {!$added && !$removed} {
      break
    }
  }
  set after [measure]
  foreach corner [dict keys [dict get $after free]] {
    utl::info FLW 964 "Clock gates on $label parasitics, after: [summary $after $corner]."
  }
  utl::info FLW 965 "Clock gate pads in the design: [pad_count]."
}

# Macro branches against the register mean
# The tree stage aims each tile's branch so that the tile's registers, its insertion delay behind
# its pin, meet the register mean; each list macro TOP_SRAM_CLOCK_LEAD ahead of the mean; and each
# membrane macro TOP_MEMBRANE_CLOCK_LEAD ahead of its tile's registers. On global-route parasitics
# the mean moves, so a branch that now arrives early gets pads in front of its local buffer, the
# buffer beside the macro's clock pin. A late branch is only reported.

# Arrival (ps) at an instance pin at a corner, midway between early and late
proc ::gate_balance::iterm_arrival {iterm corner} {
  set pin [sta::get_port_pin_error pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  sta::worst_slack_cmd max
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  return [expr {[dict get $times clk $corner] * 1e12}]
}

# The tile's insertion delay at SS, the largest max_clock_tree_path value of its slow view
proc ::gate_balance::tile_insertion {} {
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
    utl::error FLW 966 "No max_clock_tree_path in $::env(TOP_TILE_SS_LIB)."
  }
  return $insertion
}

# The tile whose membrane macro this is: the driver of its ce_in, through buffers
proc ::gate_balance::driving_tile {macro} {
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

# {name clock-iterm kind tile}: every tile, list macro and membrane macro
proc ::gate_balance::branches {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "sce_tile"} {
      lappend found [list [$inst getName] [$inst findITerm clk] tile ""]
    } elseif {$master eq "fakeram7_256x256"} {
      set tile [driving_tile $inst]
      if {$tile eq ""} {
        utl::error FLW 967 "[$inst getName] is not driven from a tile."
      }
      lappend found [list [$inst getName] [$inst findITerm clk] membrane $tile]
    } elseif {[string match fakeram* $master]} {
      lappend found [list [$inst getName] [$inst findITerm clk] list ""]
    }
  }
  return $found
}

# Error (ps, arrival less target, at SS) of each branch of the kinds given, as {name error}
proc ::gate_balance::branch_errors {kinds insertion} {
  set mean [mean_clock_arrival clk ss]
  set errors {}
  foreach branch [branches] {
    lassign $branch name iterm kind tile
    if {$kind ni $kinds} {
      continue
    }
    set arrival [iterm_arrival $iterm ss]
    switch $kind {
      tile {set error [expr {$arrival + $insertion - $mean}]}
      list {set error [expr {$arrival - ($mean - $::env(TOP_SRAM_CLOCK_LEAD))}]}
      membrane {
        set registers [expr {[iterm_arrival [$tile findITerm clk] ss] + $insertion}]
        set error [expr {$arrival - ($registers - $::env(TOP_MEMBRANE_CLOCK_LEAD))}]
      }
    }
    lappend errors [list $name $error]
  }
  return $errors
}

proc ::gate_balance::error_line {errors} {
  return [join [lmap entry $errors {format %.0f [lindex $entry 1]}] {, }]
}

# Pads in front of the local buffer of each branch that is early by more than tolerance
proc ::gate_balance::pad_branches {errors tolerance pad_delay} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set added 0
  foreach entry $errors {
    lassign $entry name error
    set count [expr {int(round(-$error / double($pad_delay)))}]
    if {$error >= -$tolerance || $count <= 0} {
      continue
    }
    set local [[[[$block findInst $name] findITerm clk] getNet] getFirstOutput]
    if {$local eq "NULL" || ![string match BUF* [[[$local getInst] getMaster] getName]]} {
      utl::error FLW 968 "$name has no local clock buffer."
    }
    set input [[$local getInst] findITerm A]
    lassign [[$local getInst] getLocation] x y
    set net [$input getNet]
    for {set index 0} {$index < $count} {incr index} {
      set serial [incr ::gate_balance::serial]
      set inst [odb::dbInst_create $block $master "clock_branch_pad_$serial"]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      [$inst findITerm A] connect $net
      set net [odb::dbNet_create $block "clock_branch_pad_net_$serial"]
      $net setSigType CLOCK
      [$inst findITerm Y] connect $net
    }
    $input disconnect
    $input connect $net
    incr added $count
  }
  return $added
}

# Tiles and list macros first, then the membrane macros on their tiles, twice each
proc ::gate_balance::balance_branches {label tolerance pad_delay settle {start ""}} {
  set insertion [tile_insertion]
  foreach kinds {{tile list} membrane {tile list} membrane} {
    uplevel #0 $start
    set errors [branch_errors $kinds $insertion]
    set added [pad_branches $errors $tolerance $pad_delay]
    utl::info FLW 969 "Clock branches ([join $kinds { and }]) on $label parasitics against their targets:\
      [error_line $errors] ps; $added pads added."
    uplevel #0 $settle
  }
  set membrane_errors [branch_errors membrane $insertion]
  utl::info FLW 970 "Clock branches on $label parasitics at the end: tiles and list macros\
    [error_line [branch_errors {tile list} $insertion]] ps, membrane macros\
    [error_line $membrane_errors] ps."
  # The tile's mem_ port budgets hold for a lead of TOP_MEMBRANE_CLOCK_LEAD +/- TOP_MEMBRANE_CLOCK_SPREAD.
  set outside {}
  foreach entry $membrane_errors {
    lassign $entry name error
    if {abs($error) > $::env(TOP_MEMBRANE_CLOCK_SPREAD)} {
      lappend outside "$name [format %.0f [expr {$::env(TOP_MEMBRANE_CLOCK_LEAD) - $error}]]"
    }
  }
  if {[llength $outside] > 0} {
    utl::error FLW 978 "Membrane macro leads outside $::env(TOP_MEMBRANE_CLOCK_LEAD) +/-\
      $::env(TOP_MEMBRANE_CLOCK_SPREAD) ps, the tile's mem_ port budgets: [join $outside {, }] ps."
  }
}
