# Move the repair's new cells out of the SRAMs, to the side of their driver
#
# Sourced by each round of the repair stage after setup and hold repair and
# before legalization, with the round's cell records in `before`. The resizer
# puts a new buffer at the middle of the pins that it serves, and where those
# pins lie on both sides of an SRAM that point is inside the macro. The
# legalizer then moves the cell to whichever side has room, and the wires go
# round the SRAM two or three times where the estimate saw one straight line
# through it. On Full pass 2's routed database a hold buffer on
# u_act/sample[11], which feeds both the magnitude logic north of u_cap_tx0
# and the capture SRAM's data pins on its south face, was put at (56.1,
# 1191.3) um, inside u_cap_tx0, and legalized at (55.2, 981.9); the stage's
# estimates read +0.111 ns of setup at the slow corner, and the extracted
# reroute -0.449 ns on that path, with 0.379 pF on the flop's output against
# 0.084 pF estimated (Full pass 5, run H and its probe).
#
# A new cell whose origin lies inside an SRAM, widened by ECO_MACRO_HALO um,
# is put just outside the side of that widened box that is nearest its
# driver's pin, at the driver's coordinate along that side. The driver's net
# then stays short, and at most the cell's own output crosses the SRAM, as the
# net did before the repair. Legalization follows and takes it to the nearest
# free site.

proc macro_pull_out {block before halo_um} {
  set halo [to_dbu $block $halo_um]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    foreach entry $boxes {
      lassign $entry macro x0 y0 x1 y1
      if {$x < $x0 || $x >= $x1 || $y < $y0 || $y >= $y1} {
        continue
      }
      # The driver of the cell's first signal input
      set driver_box ""
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || ![$iterm isInputSignal]} {
          continue
        }
        foreach other [$net getITerms] {
          if {[$other isOutputSignal]} {
            set driver_box [$other getBBox]
            break
          }
        }
        if {$driver_box eq ""} {
          foreach bterm [$net getBTerms] {
            set driver_box [$bterm getBBox]
            break
          }
        }
        break
      }
      if {$driver_box eq ""} {
        puts "eco: $name lies inside $macro and has no driver to move it towards; left to legalization"
        break
      }
      set dx [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
      set dy [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
      set cx [expr {min(max($dx, $x0), $x1 - $width)}]
      set cy [expr {min(max($dy, $y0), $y1 - $height)}]
      # Candidate places just outside each side, and their distance to the driver
      set best ""
      foreach {nx ny} [list [expr {$x0 - $width}] $cy $x1 $cy $cx [expr {$y0 - $height}] $cx $y1] {
        set distance [expr {abs($nx - $dx) + abs($ny - $dy)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $nx $ny]
        }
      }
      lassign $best distance nx ny
      $inst setLocation $nx $ny
      puts [format "eco: %s inside %s at (%.1f, %.1f), moved to (%.1f, %.1f) by its driver" $name $macro \
        [to_um $block $x] [to_um $block $y] [to_um $block $nx] [to_um $block $ny]]
      incr moved
      break
    }
  }
  return $moved
}
