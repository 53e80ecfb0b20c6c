# Tiles and SRAM macros of sce_top on the L outline
# The flow sources this file inside a procedure, so the procedures below share these.
global site_width row_height tracks

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Outline corners
set points [[$block getDieAreaPolygon] getPoints]
set die [$block getDieArea]
set width [$die xMax]
set height [$die yMax]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point getX] > 0 && [$point getX] < $width && [$point getY] > 0 && [$point getY] < $height} {
    set notch_x [$point getX]
    set notch_y [$point getY]
  }
}
if {![info exists notch_x]} {
  utl::error FLW 1 "The die of sce_top has no inner corner, so it is not an L."
}

set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set core [$block getCoreArea]
set margin [$core xMin]

set channel [expr {round($::env(TOP_CHANNEL_WIDTH) * $dbu)}]
set gap [expr {round($::env(TOP_MACRO_GAP) * $dbu)}]

# Placement and track grid
proc on_grid {value step direction} {
  if {$direction > 0} {
    return [expr {int(ceil($value / double($step))) * $step}]
  }
  return [expr {int(floor($value / double($step))) * $step}]
}

proc track_misses {inst direction} {
  global tracks
  set block [ord::get_db_block]
  set misses 0
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$layer getType] ne "ROUTING" || [$layer getDirection] ne $direction} {
      continue
    }
    set key [$layer getName]
    if {![info exists tracks($key)]} {
      set grid [$block findTrackGrid $layer]
      set tracks($key) [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
    }
    set box [$iterm getBBox]
    if {$direction eq "HORIZONTAL"} {
      set centre [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    if {[lsearch -sorted -integer $tracks($key) $centre] < 0} {
      incr misses
    }
  }
  return $misses
}

# Distance from a pin centre to the next track of its layer, in the given direction
proc track_offset {inst direction step_direction} {
  global tracks
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    set layer [[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer]
    if {[$mterm getSigType] eq "SIGNAL" && [$layer getDirection] eq $direction} {
      track_misses $inst $direction
      set box [$iterm getBBox]
      if {$direction eq "HORIZONTAL"} {
        set centre [expr {([$box yMin] + [$box yMax]) / 2}]
      } else {
        set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      }
      set below [lsearch -sorted -integer -bisect $tracks([$layer getName]) $centre]
      set track [lindex $tracks([$layer getName]) [expr {$step_direction > 0 ? $below + 1 : $below}]]
      return [expr {$track - $centre}]
    }
  }
  return 0
}

# Place with the bounding box corner at x y on the placement grid, stepping away from the target
# in the given directions, at most grid_steps sites or rows, until the signal pins sit on their
# tracks. Failing that the block leaves the placement grid and moves to the next track.
proc place_block {inst orient x y x_direction y_direction grid_steps} {
  global site_width row_height
  $inst setOrient $orient
  set x [on_grid $x $site_width $x_direction]
  set y [on_grid $y $row_height $y_direction]
  foreach direction {VERTICAL HORIZONTAL} {
    for {set step 0} {$step < $grid_steps} {incr step} {
      if {$direction eq "VERTICAL"} {
        $inst setLocation [expr {$x + $x_direction * $step * $site_width}] $y
      } else {
        $inst setLocation [[$inst getBBox] xMin] [expr {$y + $y_direction * $step * $row_height}]
      }
      if {[track_misses $inst $direction] == 0} {
        break
      }
    }
    if {[track_misses $inst $direction] > 0} {
      if {$direction eq "VERTICAL"} {
        $inst setLocation $x $y
        $inst setLocation [expr {$x + [track_offset $inst VERTICAL $x_direction]}] $y
      } else {
        set x [[$inst getBBox] xMin]
        $inst setLocation $x $y
        $inst setLocation $x [expr {$y + [track_offset $inst HORIZONTAL $y_direction]}]
      }
    }
  }
  $inst setPlacementStatus FIRM
  set misses [expr {[track_misses $inst VERTICAL] + [track_misses $inst HORIZONTAL]}]
  if {$misses > 0} {
    utl::warn FLW 2 "[$inst getName] has $misses signal pins off the routing tracks."
  }
}

# Macros by master
set tiles {}
set membranes {}
set buffers {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    sce_tile { lappend tiles $inst }
    fakeram7_256x256 { lappend membranes $inst }
    fakeram_256x64 { lappend buffers $inst }
  }
}
set tile_names [lsort -dictionary [lmap inst $tiles {$inst getName}]]
if {[llength $tiles] != 16 || [llength $membranes] != 16 || [llength $buffers] != 6} {
  utl::error FLW 3 "Expected 16 tiles, 16 membrane macros and 6 list macros, found\
    [llength $tiles], [llength $membranes] and [llength $buffers]."
}

# Each membrane macro belongs to the tile that drives its chip enable.
foreach macro $membranes {
  set driver [[[$macro findITerm ce_in] getNet] getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "sce_tile"} {
    utl::error FLW 4 "[$macro getName] is not driven straight from a tile's mem_ce."
  }
  set membrane_of([[$driver getInst] getName]) $macro
}

set tile_master [[lindex $tiles 0] getMaster]
set tile_width [$tile_master getWidth]
set tile_height [$tile_master getHeight]
set membrane_master [[lindex $membranes 0] getMaster]
set membrane_width [$membrane_master getWidth]
set membrane_height [$membrane_master getHeight]
if {$tile_width - 2 * $membrane_width < $channel} {
  utl::error FLW 5 "A tile column is too narrow for two membrane macros and a channel between them."
}

# Double rows: the arm's from the north edge down, then the band's below the arm channel.
set arm_upper [on_grid [expr {$height - $tile_height}] $row_height -1]
set arm_macros [on_grid [expr {$arm_upper - $gap - $membrane_height}] $row_height -1]
set arm_lower [on_grid [expr {$arm_macros - $gap - $tile_height}] $row_height -1]
set band_upper [on_grid [expr {$arm_lower - $channel - $tile_height}] $row_height 1]
set band_macros [on_grid [expr {$band_upper - $gap - $membrane_height}] $row_height -1]
set band_lower [on_grid [expr {$band_macros - $gap - $tile_height}] $row_height -1]
if {$band_lower < $margin} {
  utl::error FLW 6 "The bottom band's double row does not fit above the south edge."
}

# The band's columns under the notch stand on the south edge instead. The height that the L leaves
# over then lies under the notch, next to the inner corner, and holds the input hub.
set south_lower [on_grid $margin $row_height 1]
set south_macros [on_grid [expr {$south_lower + $tile_height + $gap}] $row_height 1]
set south_upper [on_grid [expr {$south_macros + $membrane_height + $gap}] $row_height 1]
set arm_columns 3

# Tile t sits in broadcast column t / 2, the band's five columns first, then the arm's three.
# Each slot holds the column, the upper row with its search direction, the macro row, the lower
# row with its search direction.
set slots {}
for {set column 0} {$column < 8} {incr column} {
  if {$column < $arm_columns} {
    lappend slots [list $column $band_upper 1 $band_macros $band_lower -1]
  } elseif {$column < 5} {
    lappend slots [list $column $south_upper 1 $south_macros $south_lower 1]
  } else {
    lappend slots [list [expr {$column - 5}] $arm_upper -1 $arm_macros $arm_lower -1]
  }
}

# Columns from west to east. Each column starts one channel east of the placed column before
# it, and track alignment only moves it west, so no channel grows past its width.
# Upper tile in R0 with its port edge down, lower tile in MX with its port edge up. The upper
# tile's macro stands on the west side in MY, the lower tile's on the east side in R0, so both
# pin edges face the shared channel under the tiles' mem_ pins. The macros step up to the track
# grid, which keeps both gaps to their tiles under the 4 um that a row with its halos needs.
set x $channel
for {set column 0} {$column < 5} {incr column} {
  set east 0
  for {set index 0} {$index < 16} {incr index} {
    lassign [lindex $slots [expr {$index / 2}]] slot_column upper direction macros lower lower_direction
    if {$slot_column != $column} {
      continue
    }
    set name [lindex $tile_names $index]
    set tile [$block findInst $name]
    set macro $membrane_of($name)
    if {$index % 2 == 0} {
      place_block $tile R0 $x $upper -1 $direction 1
      set left [[$tile getBBox] xMin]
      place_block $macro MY $left $macros 1 1 8
    } else {
      place_block $tile MX $x $lower -1 $lower_direction 1
      set right [[$tile getBBox] xMax]
      place_block $macro R0 [expr {$right - $membrane_width}] $macros -1 1 8
    }
    set east [expr {max($east, [[$tile getBBox] xMax])}]
  }
  set x [expr {$east + $channel}]
}

# Input hub: the four spike buffer macros stacked against the notch's west edge from the north
# edge down, pins facing west to the hub logic. The space below them, at the inner corner, is
# left to the receiver beside the input pins.
set pattern $::env(TOP_OUTPUT_LIST_PATTERN)
set hub_macros [lsort -dictionary [lmap inst $buffers {
  expr {[string match $pattern [$inst getName]] ? [continue] : [$inst getName]}
}]]
set list_macros [lsort -dictionary [lmap inst $buffers {
  expr {[string match $pattern [$inst getName]] ? [$inst getName] : [continue]}
}]]
if {[llength $hub_macros] != 4 || [llength $list_macros] != 2} {
  utl::error FLW 7 "TOP_OUTPUT_LIST_PATTERN must match exactly the two output list macros."
}
set list_master [[$block findInst [lindex $list_macros 0]] getMaster]
set list_width [$list_master getWidth]
set list_height [$list_master getHeight]

set hub_x [expr {$notch_x - $margin - $list_width}]
set hub_y [expr {$height - $margin - $list_height}]
foreach name $hub_macros {
  place_block [$block findInst $name] R0 $hub_x $hub_y -1 -1 8
  set hub_y [expr {[[[$block findInst $name] getBBox] yMin] - $gap - $list_height}]
}

# Output cluster: the two output list macros stacked against the east edge, pins facing west,
# level with the lower tile row of the columns under the notch.
set list_x [expr {$width - $margin - $list_width}]
foreach name $list_macros y [list $south_lower [expr {$south_lower + $list_height + $gap}]] {
  place_block [$block findInst $name] R0 $list_x $y -1 1 8
}

set tile_columns [lsort -integer -unique [lmap name $tile_names {[[$block findInst $name] getBBox] xMin}]]
set tile_rows [lsort -integer -unique [lmap name $tile_names {[[$block findInst $name] getBBox] yMin}]]
set macro_rows [lsort -integer -unique [lmap macro $membranes {[$macro getBBox] yMin}]]
puts "sce_top floorplan"
puts "  tile columns at      [lmap x $tile_columns {format %.3f [expr {$x / double($dbu)}]}] um"
puts "  tile rows at         [lmap y $tile_rows {format %.3f [expr {$y / double($dbu)}]}] um"
puts "  membrane rows at     [lmap y $macro_rows {format %.3f [expr {$y / double($dbu)}]}] um"
puts "  arm east end         [format %.3f [expr {($notch_x - [lindex $tile_columns 2] - $tile_width) / double($dbu)}]] um wide"
puts "  hub under the notch  [format %.3f [expr {($notch_y - $margin - $south_upper - $tile_height) / double($dbu)}]] um high"
