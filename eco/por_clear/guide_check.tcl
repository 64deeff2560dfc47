# Power-on clear: pins that a net's global route does not reach on their layer
#
# The resizer builds each net's tree from its guides, and stops with RSZ-0074
# when a pin's gcell has no guide on the pin's own layer. On the sixth edit,
# the timing ECO round's fresh global route gave por_clear_1_7_y guides on M3
# and M4 only in the gcell of por_clear_se_22's M1 pin, a cell that the
# marker step had moved, and the round stopped there.

# The timing ECO round's layer adjustments (flow/eco.tcl), so that this
# global route is the one the round will make
proc route_as_timing_eco {} {
  foreach {layer adjustment} {M2 0.50 M3 0.30 M4 0.20 M5 0.20 M6 0.10 M7 0.10} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50
}

# Orientations as {xx xy yx yy}, taking (x, y) to (xx x + xy y, yx x + yy y)
set ::guide_check_orients {R0 {1 0 0 1} R90 {0 -1 1 0} R180 {-1 0 0 -1} R270 {0 1 -1 0}
                           MX {1 0 0 -1} MY {-1 0 0 1} MXR90 {0 1 1 0} MYR90 {0 -1 -1 0}}

# Each pin of the nets whose own layer has no guide over the pin, as
# {instance pin net}
proc pins_without_guides {nets} {
  set missing {}
  foreach net $nets {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach iterm [$net getITerms] {
      set mterm [$iterm getMTerm]
      set transform [[$iterm getInst] getTransform]
      set found 0
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          set layer [$shape getTechLayer]
          if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            continue
          }
          lassign [dict get $::guide_check_orients [$transform getOrient]] xx xy yx yy
          lassign [$transform getOffset] dx dy
          set ax [expr {$dx + $xx * [$shape xMin] + $xy * [$shape yMin]}]
          set ay [expr {$dy + $yx * [$shape xMin] + $yy * [$shape yMin]}]
          set bx [expr {$dx + $xx * [$shape xMax] + $xy * [$shape yMax]}]
          set by [expr {$dy + $yx * [$shape xMax] + $yy * [$shape yMax]}]
          set px1 [expr {min($ax, $bx)}]; set px2 [expr {max($ax, $bx)}]
          set py1 [expr {min($ay, $by)}]; set py2 [expr {max($ay, $by)}]
          foreach guide $guides {
            lassign $guide guide_layer x1 y1 x2 y2
            if {$guide_layer eq [$layer getName] && $px2 > $x1 && $px1 < $x2 && $py2 > $y1 && $py1 < $y2} {
              set found 1
              break
            }
          }
          if {$found} {
            break
          }
        }
        if {$found} {
          break
        }
      }
      if {!$found} {
        lappend missing [list [[$iterm getInst] getName] [$mterm getName] [$net getName]]
      }
    }
  }
  return $missing
}
