# Holds the placed sce_top and its flow settings to the floorplan and scan targets.
# Run as: CHECK_DB=placed.odb CHECK_CONFIG=flow/sce_top/config.mk openroad -exit scripts/check_floorplan.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc pass {message} {
  puts "pass $message"
}

proc um {value} {
  return [format %.3f [expr {$value / double($::dbu)}]]
}

# Flow settings
set settings [dict create]
set config [open $::env(CHECK_CONFIG)]
foreach line [split [read $config] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $config
foreach name {MAX_ROUTING_LAYER TOP_CHANNEL_WIDTH MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y PLACE_DENSITY} {
  if {![dict exists $settings $name]} {
    fail "setting $name is missing from $::env(CHECK_CONFIG)"
    dict set settings $name 0
  }
}
set channel_limit [expr {round([dict get $settings TOP_CHANNEL_WIDTH] * $dbu)}]
set halo_x [expr {round([dict get $settings MACRO_ROWS_HALO_X] * $dbu)}]
set halo_y [expr {round([dict get $settings MACRO_ROWS_HALO_Y] * $dbu)}]

# Outline
set points [[$block getDieAreaPolygon] getPoints]
set width [[$block getDieArea] xMax]
set height [[$block getDieArea] yMax]
set corners {}
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  lappend corners [list [$point getX] [$point getY]]
  if {[$point getX] > 0 && [$point getX] < $width && [$point getY] > 0 && [$point getY] < $height} {
    set notch_x [$point getX]
    set notch_y [$point getY]
  }
}
set corners [lsort -unique $corners]
if {[llength $corners] != 6 || ![info exists notch_x]} {
  fail "outline: the die is not an L ([llength $corners] corners)"
  set notch_x $width
  set notch_y $height
} else {
  set aspect [expr {$width / double($height)}]
  set notch_width [expr {($width - $notch_x) / double($width)}]
  set notch_height [expr {($height - $notch_y) / double($height)}]
  set summary "[um $width] x [um $height] um, notch [format %.3f $notch_width] W x [format %.3f $notch_height] H"
  if {abs($aspect - 1.5) > 0.005 || abs($notch_width - 0.4) > 0.005 || abs($notch_height - 0.45) > 0.005} {
    fail "outline: $summary, against 3:2 with a notch of 0.4 W x 0.45 H"
  } else {
    pass "outline: $summary"
  }
}

proc in_notch {box} {
  global notch_x notch_y
  return [expr {[$box xMax] > $notch_x && [$box yMax] > $notch_y}]
}

# Instances by kind
set tiles {}
set srams {}
set cells {}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "sce_tile"} {
    lappend tiles $inst
  } elseif {[$master isBlock]} {
    lappend srams $inst
  } else {
    lappend cells $inst
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
}
set macros [concat $tiles $srams]
if {[llength $tiles] != 16 || [llength $srams] != 22} {
  fail "macros: [llength $tiles] tiles and [llength $srams] SRAMs, against 16 and 22"
}

# Placement status and the notch
set unplaced 0
set notch_cells 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  } elseif {[in_notch [$inst getBBox]]} {
    incr notch_cells
  }
}
foreach row [$block getRows] {
  if {[in_notch [$row getBBox]]} {
    incr notch_cells
  }
}
# On a floorplan database (CHECK_STAGE=floorplan) standard cells are not placed yet, so only
# macros and rows are held to the notch.
set at_floorplan [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "floorplan"}]
if {$at_floorplan} {
  set unplaced 0
  foreach inst $macros {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  puts "note placement: standard cells not judged at the floorplan"
}
if {$unplaced > 0 || $notch_cells > 0} {
  fail "placement: $unplaced unplaced instances, $notch_cells instances or rows in the notch"
} else {
  pass "placement: every instance placed, nothing in the notch"
}

# Utilization of the top's own rows
set row_area 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * double([$box dy])}]
}
set utilization [expr {$row_area > 0 ? $cell_area / $row_area : 1.0}]
set density [dict get $settings PLACE_DENSITY]
set macro_area 0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [$box getDX] * double([$box getDY])}]
}
set die_area [expr {$width * double($height) - ($width - $notch_x) * double($height - $notch_y)}]
set summary "cells [format %.0f [expr {$cell_area / $dbu / $dbu}]] um2 on\
  [format %.0f [expr {$row_area / $dbu / $dbu}]] um2 of rows ([format %.1f [expr {100 * $utilization}]]%),\
  macros and cells [format %.1f [expr {100 * ($macro_area + $cell_area) / $die_area}]]% of the die"
if {$utilization > $density} {
  fail "utilization: $summary, over PLACE_DENSITY $density"
} else {
  pass "utilization: $summary"
}

# Keep-outs: no standard cell within the row halo of a tile or SRAM
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
        [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
      break
    }
  }
}
if {$intruders > 0} {
  fail "keep-outs: $intruders cells inside a macro halo of [um $halo_x] x [um $halo_y] um"
} else {
  pass "keep-outs: no cell within [um $halo_x] x [um $halo_y] um of a macro"
}

# Macros overlap nothing and sit on the manufacturing grid and routing tracks
set grid [$tech getManufacturingGrid]
set misplaced {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend misplaced "[$inst getName] off grid"
  }
  foreach other $macros {
    set near_box [$other getBBox]
    if {$other ne $inst && [$box xMax] > [$near_box xMin] && [$box xMin] < [$near_box xMax] &&
        [$box yMax] > [$near_box yMin] && [$box yMin] < [$near_box yMax]} {
      lappend misplaced "[$inst getName] overlaps [$other getName]"
    }
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    set key [$layer getName]
    if {![info exists tracks($key)]} {
      set track_grid [$block findTrackGrid $layer]
      set tracks($key) [expr {[$layer getDirection] eq "HORIZONTAL" ? [$track_grid getGridY] : [$track_grid getGridX]}]
    }
    set pin [$iterm getBBox]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    } else {
      set centre [expr {([$pin xMin] + [$pin xMax]) / 2}]
    }
    if {[lsearch -sorted -integer $tracks($key) $centre] < 0} {
      lappend misplaced "[$inst getName]/[$mterm getName] off its $key track"
      break
    }
  }
}
if {[llength $misplaced]} {
  fail "macro placement: [join [lrange $misplaced 0 4] {, }]"
} else {
  pass "macro placement: [llength $macros] macros apart, on grid and with pins on tracks"
}

# Orientation: each tile's port edge faces its own membrane macro, whose pins face the middle
# of the column, and the list macros turn their pins away from the die edge.
# Placement repair may buffer the net from a tile's mem_ce to its macro.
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

set membrane_of [dict create]
foreach macro $srams {
  if {[[$macro getMaster] getName] eq "fakeram7_256x256" && [driving_tile $macro] ne ""} {
    dict set membrane_of [[driving_tile $macro] getName] $macro
  }
}

set wrong {}
foreach tile $tiles {
  set macro ""
  if {[dict exists $membrane_of [$tile getName]]} {
    set macro [dict get $membrane_of [$tile getName]]
  }
  if {$macro eq ""} {
    lappend wrong "[$tile getName] drives no membrane macro"
    continue
  }
  set tile_box [$tile getBBox]
  set macro_box [$macro getBBox]
  switch [$tile getOrient] {
    R0 { set faces [expr {[$macro_box yMax] <= [$tile_box yMin]}] }
    MX { set faces [expr {[$macro_box yMin] >= [$tile_box yMax]}] }
    default { set faces 0 }
  }
  if {!$faces} {
    lappend wrong "[$tile getName] in [$tile getOrient] does not face [$macro getName]"
  }
  set pins [[$macro findITerm ce_in] getBBox]
  set pin_x [expr {([$pins xMin] + [$pins xMax]) / 2}]
  set middle [expr {([$tile_box xMin] + [$tile_box xMax]) / 2}]
  set centre [expr {([$macro_box xMin] + [$macro_box xMax]) / 2}]
  if {abs($pin_x - $middle) > abs($centre - $middle)} {
    lappend wrong "[$macro getName] turns its pins away from the middle of its column"
  }
}
foreach macro $srams {
  if {[[$macro getMaster] getName] ne "fakeram_256x64"} {
    continue
  }
  set pins [[$macro findITerm ce_in] getBBox]
  set box [$macro getBBox]
  set pin_x [expr {([$pins xMin] + [$pins xMax]) / 2}]
  set facing_west [expr {$pin_x < ([$box xMin] + [$box xMax]) / 2}]
  set room [expr {$facing_west ? [$box xMin] : $width - [$box xMax]}]
  if {$room < 5 * $dbu} {
    lappend wrong "[$macro getName] has its pins [um $room] um from the die edge"
  }
}
if {[llength $wrong]} {
  fail "orientation: [join [lrange $wrong 0 4] {, }]"
} else {
  pass "orientation: tiles face their membrane macros, SRAM pins face their logic"
}

# Plain channels between tiles, and the west channel
proc blocked {x0 y0 x1 y1 skip} {
  foreach macro $::macros {
    if {$macro in $skip} {
      continue
    }
    set box [$macro getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      return 1
    }
  }
  return 0
}

set widest 0
set channels 0
set wide {}
foreach first $tiles {
  set a [$first getBBox]
  foreach second $tiles {
    set b [$second getBBox]
    if {$first eq $second} {
      continue
    }
    set overlap_x [expr {min([$a xMax], [$b xMax]) - max([$a xMin], [$b xMin])}]
    set overlap_y [expr {min([$a yMax], [$b yMax]) - max([$a yMin], [$b yMin])}]
    if {$overlap_y > 0 && [$b xMin] >= [$a xMax]} {
      set gap [expr {[$b xMin] - [$a xMax]}]
      set window [list [$a xMax] [expr {max([$a yMin], [$b yMin])}] [$b xMin] [expr {min([$a yMax], [$b yMax])}]]
    } elseif {$overlap_x > 0 && [$b yMin] >= [$a yMax]} {
      set gap [expr {[$b yMin] - [$a yMax]}]
      set window [list [expr {max([$a xMin], [$b xMin])}] [$a yMax] [expr {min([$a xMax], [$b xMax])}] [$b yMin]]
    } else {
      continue
    }
    if {[blocked {*}$window [list $first $second]]} {
      continue
    }
    incr channels
    set widest [expr {max($widest, $gap)}]
    if {$gap > $channel_limit} {
      lappend wide "[$first getName] to [$second getName] [um $gap] um"
    }
  }
  if {![blocked 0 [$a yMin] [$a xMin] [$a yMax] [list $first]]} {
    incr channels
    set widest [expr {max($widest, [$a xMin])}]
    if {[$a xMin] > $channel_limit} {
      lappend wide "[$first getName] to the west edge [um [$a xMin]] um"
    }
  }
}
if {[llength $wide]} {
  fail "channels: [join [lrange $wide 0 4] {, }] against [um $channel_limit] um"
} else {
  pass "channels: $channels plain channels between tiles and the west edge, widest [um $widest] um"
}

# Pin sides
set band_top 0
set band_east 0
foreach tile $tiles {
  set box [$tile getBBox]
  if {[$box yMax] <= $notch_y} {
    set band_top [expr {max($band_top, [$box yMax])}]
  }
  set band_east [expr {max($band_east, [$box xMax])}]
}
set arm_bottom $height
foreach tile $tiles {
  if {[[$tile getBBox] yMin] >= $band_top} {
    set arm_bottom [expr {min($arm_bottom, [[$tile getBBox] yMin])}]
  }
}
set near [expr {50 * $dbu}]
set misplaced_pins {}
set pin_count 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$bterm getName]
  set box [$bterm getBBox]
  set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
  if {[$layer getRoutingLevel] > [[$tech findLayer [dict get $settings MAX_ROUTING_LAYER]] getRoutingLevel]} {
    lappend misplaced_pins "$name on [$layer getName]"
  }
  incr pin_count
  if {[string match s_axis_* $name]} {
    set on_west [expr {[$box xMax] == $notch_x && [$box yMin] >= $notch_y && [$box yMin] < $notch_y + $near}]
    set on_south [expr {[$box yMin] == $notch_y && [$box xMin] >= $notch_x && [$box xMin] < $notch_x + $near}]
    set ok [expr {$on_west || $on_south}]
  } elseif {[string match m_axis_* $name]} {
    set ok [expr {[$box yMin] == 0 && [$box xMin] >= $band_east}]
  } elseif {[regexp {^(clk|rst_n|step_.*|scan_.*)$} $name]} {
    set ok [expr {[$box xMin] == 0 && [$box yMin] >= $band_top && [$box yMax] <= $arm_bottom}]
  } else {
    set ok 0
  }
  if {!$ok} {
    lappend misplaced_pins "$name at [um [$box xMin]] [um [$box yMin]]"
  }
}
if {[llength $misplaced_pins]} {
  fail "pins: [llength $misplaced_pins] off their side, [join [lrange $misplaced_pins 0 4] {, }]"
} else {
  pass "pins: $pin_count pins on their sides"
}

# Routing layers: signals up to MAX_ROUTING_LAYER, M8 and M9 carry the supply
set top_layer [dict get $settings MAX_ROUTING_LAYER]
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        lappend supply_layers [[$shape getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
if {$top_layer ne "M7" || "M8" ni $supply_layers || "M9" ni $supply_layers} {
  fail "layers: signals up to $top_layer, supply on $supply_layers, against M7 and a mesh on M8 and M9"
} else {
  pass "layers: signals up to $top_layer, supply on $supply_layers"
}

# Scan chains, once stitched: walk each chain from its scan_in pin through SI and QN
set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# A tile chain counts with the length that the tile's own check reports (TOP_TILE_CHAIN_LENGTH).
set tile_chain [expr {[dict exists $settings TOP_TILE_CHAIN_LENGTH] ? [dict get $settings TOP_TILE_CHAIN_LENGTH] : 0}]

# The next chain element on a net: a flop's SI or a tile's scan input, straight or behind buffers
proc next_in_chain {net depth} {
  set buffers {}
  foreach iterm [$net getITerms] {
    set pin [[$iterm getMTerm] getName]
    set inst [$iterm getInst]
    if {$pin eq "SI" || ([regexp {^scan_in\[\d+\]$} $pin] && [[$inst getMaster] getName] eq "sce_tile")} {
      return $iterm
    }
    if {$pin eq "A" && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend buffers $inst
    }
  }
  if {$depth > 0} {
    foreach inst $buffers {
      set found [next_in_chain [[$inst findITerm Y] getNet] [expr {$depth - 1}]]
      if {$found ne "NULL"} {
        return $found
      }
    }
  }
  return "NULL"
}

set chains {}
foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set length 0
  set net [$bterm getNet]
  while {$net ne "NULL" && $length < 100000} {
    set iterm [next_in_chain $net 40]
    if {$iterm eq "NULL"} {
      break
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI"} {
      incr length
      set net [[[$iterm getInst] findITerm QN] getNet]
    } else {
      incr length $tile_chain
      regexp {\[(\d+)\]} $pin -> bit
      set net [[[$iterm getInst] findITerm "scan_out\[$bit\]"] getNet]
    }
  }
  if {$length > 0} {
    lappend chains $length
  }
}
if {[llength $chains] == 0} {
  puts "note scan: no chain is stitched yet ($scan_flops scan flops in the top's own logic)"
} else {
  set longest [tcl::mathfunc::max {*}$chains]
  set summary "[llength $chains] chains, [tcl::mathop::+ {*}$chains] flops, longest $longest"
  if {$longest > 2200} {
    fail "scan: $summary, over 2,200 flops"
  } else {
    pass "scan: $summary"
  }
}

if {$failures > 0} {
  puts "FLOORPLAN CHECK FAIL ($failures)"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
