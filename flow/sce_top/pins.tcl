# Top pins by edge, after the tiles are placed
# The flow sources this file inside a procedure, so the procedures below share these.
global dbu

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

set points [[$block getDieAreaPolygon] getPoints]
set width [[$block getDieArea] xMax]
set height [[$block getDieArea] yMax]
for {set i 0} {$i < [$points size]} {incr i} {
  set point [$points get $i]
  if {[$point getX] > 0 && [$point getX] < $width && [$point getY] > 0 && [$point getY] < $height} {
    set notch_x [$point getX]
    set notch_y [$point getY]
  }
}

# Signal ports matching each pattern in turn, buses in bit order
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]] && [$bterm getSigType] eq "SIGNAL"} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

# Place names in order on every step-th track of the layer, starting from the track nearest to
# start and going in the given direction along the edge at the given coordinate.
proc place_row {names layer_name edge start direction step} {
  global dbu
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set tracks [$grid getGridY]
  } else {
    set tracks [$grid getGridX]
  }
  set index [lsearch -sorted -integer -bisect $tracks $start]
  set depth 0.3
  set size [list [expr {[$layer getWidth] / double($dbu)}] $depth]
  set inward [expr {$edge > 0 ? -$depth / 2 : $depth / 2}]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set size [lreverse $size]
  }
  foreach name $names {
    set track [expr {[lindex $tracks $index] / double($dbu)}]
    if {[$layer getDirection] eq "HORIZONTAL"} {
      set location [list [expr {$edge / double($dbu) + $inward}] $track]
    } else {
      set location [list $track [expr {$edge / double($dbu) + $inward}]]
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size
    incr index [expr {$step * $direction}]
  }
}

# Top of the band, bottom of the arm and east end of the band
set tiles [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] getName] eq "sce_tile" ? [$inst getBBox] : [continue]}
}]
set band_top 0
set band_east 0
foreach box $tiles {
  if {[$box yMax] <= $notch_y} {
    set band_top [expr {max($band_top, [$box yMax])}]
  }
  set band_east [expr {max($band_east, [$box xMax])}]
}
set arm_bottom $height
foreach box $tiles {
  if {[$box yMin] >= $band_top} {
    set arm_bottom [expr {min($arm_bottom, [$box yMin])}]
  }
}

# Clock, reset, strobe, status and scan on the west edge, centred on the channel between the
# band and the arm where the clock trunk starts, with clk in the middle. They go on every third
# M4 track, or every second one where the channel is too short for that.
set west [ports {rst_n step_* scan_en scan_in* scan_out*}]
set half [expr {[llength $west] / 2}]
set centre [expr {($band_top + $arm_bottom) / 2}]
set track [[$tech findLayer M4] getPitch]
set step [expr {min(3, ($arm_bottom - $band_top) / $track / ([llength $west] + 2))}]
place_row [list clk {*}[lrange $west $half end]] M4 0 $centre 1 $step
place_row [lreverse [lrange $west 0 [expr {$half - 1}]]] M4 0 [expr {$centre - $step * $track}] -1 $step

# Input stream on the notch's west edge, from just above the inner corner
place_row [ports {s_axis_tvalid s_axis_tready s_axis_tlast s_axis_tuser s_axis_tkeep* s_axis_tdata*}] \
  M4 $notch_x [expr {$notch_y + 2 * $dbu}] 1 3

# Output stream on the south edge, centred under the output cluster
set south [ports {m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tkeep* m_axis_tdata*}]
set pitch [expr {3 * [[$tech findLayer M5] getPitch]}]
set south_start [expr {($band_east + $width - [llength $south] * $pitch) / 2}]
place_row $south M5 0 $south_start 1 3
