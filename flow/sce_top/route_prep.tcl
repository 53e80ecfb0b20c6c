# Nets whose routed wire has a truncated end on one of its own pins away from that pin's preferred
# access point (make top-fix, before its incremental route)
#
# A detailed route writes a wire that crosses a worker's edge as segments cut at that edge, with
# truncated ends. Where the cut falls on a pin's shape, the wire keeps a truncated end there beside
# the end at the pin's access point: on the routed tile, net4209 reached the D pin of
# kernel_table/entries[9].weights[17] by an M2 segment cut at x = 13.110 um, 3 nm short of the
# access point at 13.113 um. An incremental route that reads the wire back counts every truncated
# end inside a worker's route box as a pin connection (FlexDRWorker::initNets_searchRepair), and a
# worker whose box edge falls between the two ends finds the pin but none of its access points, and
# stops with DRT-1231. Such nets are stripped of their wires and routed again whole.
namespace eval ::route_prep {
  # Absolute rectangles {layer x0 y0 x1 y1} of an instance pin's shapes
  proc pin_rects {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    lassign [$inst getLocation] lx ly
    set w [$master getWidth]
    set h [$master getHeight]
    set orient [$inst getOrient]
    set rects {}
    if {[lsearch -exact {R0 MX MY R180} $orient] < 0} {
      return {}
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
          continue
        }
        lassign [place_xy $orient $lx $ly $w $h [$box xMin] [$box yMin]] ax0 ay0
        lassign [place_xy $orient $lx $ly $w $h [$box xMax] [$box yMax]] ax1 ay1
        lappend rects [list [$layer getName] [expr {min($ax0, $ax1)}] [expr {min($ay0, $ay1)}] \
          [expr {max($ax0, $ax1)}] [expr {max($ay0, $ay1)}]]
      }
    }
    return $rects
  }

  # A master's point placed by the instance's orientation: R0, MX, MY and R180, which standard cells
  # and the top's macros take; empty for any other
  proc place_xy {orient lx ly w h x y} {
    switch -- $orient {
      R0 { return [list [expr {$lx + $x}] [expr {$ly + $y}]] }
      MX { return [list [expr {$lx + $x}] [expr {$ly + $h - $y}]] }
      MY { return [list [expr {$lx + $w - $x}] [expr {$ly + $y}]] }
      R180 { return [list [expr {$lx + $w - $x}] [expr {$ly + $h - $y}]] }
      default { return {} }
    }
  }

  # Truncated ends {layer x y} of a wire
  proc truncated_ends {wire} {
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set layer ""
    set ends {}
    while {1} {
      set op [$decoder next]
      if {$op == $::odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$op == $::odb::dbWireDecoder_PATH || $op == $::odb::dbWireDecoder_JUNCTION ||
          $op == $::odb::dbWireDecoder_SHORT || $op == $::odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
      } elseif {$op == $::odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y ext
        if {$ext == 0} {
          lappend ends [list $layer $x $y]
        }
      } elseif {$op == $::odb::dbWireDecoder_VIA || $op == $::odb::dbWireDecoder_TECH_VIA} {
        set via [expr {$op == $::odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        set layer [expr {$layer eq $bottom ? $top : $bottom}]
      }
    }
    odb::delete_dbWireDecoder $decoder
    return $ends
  }

  # Nets (of those given) with a truncated end on one of their pins' shapes that is not at a
  # preferred access point of that pin
  proc split_pin_nets {nets} {
    set found {}
    foreach net $nets {
      set wire [$net getWire]
      if {$wire eq "NULL"} {
        continue
      }
      set ends [truncated_ends $wire]
      if {[llength $ends] == 0} {
        continue
      }
      set hit 0
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        lassign [$inst getLocation] lx ly
        set aps {}
        foreach ap [$iterm getPrefAccessPoints] {
          lassign [$ap getPoint] x y
          lappend aps [place_xy [$inst getOrient] $lx $ly [$master getWidth] [$master getHeight] $x $y]
        }
        set rects [pin_rects $iterm]
        foreach end $ends {
          lassign $end layer x y
          if {[lsearch -exact $aps [list $x $y]] >= 0} {
            continue
          }
          foreach rect $rects {
            lassign $rect rlayer x0 y0 x1 y1
            if {$rlayer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
              set hit 1
              break
            }
          }
          if {$hit} {
            break
          }
        }
        if {$hit} {
          break
        }
      }
      if {$hit} {
        lappend found $net
      }
    }
    return $found
  }
}
