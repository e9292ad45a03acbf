# Port registers beside their pins.
#
# A partition's port paths have a quarter of the period inside it, and a hold
# window of the same size at the fast corner; a register that global
# placement pulls 50 to 90 um towards its other loads leaves neither. Each
# register that a port drives alone (an input port whose only load is a
# register's D pin, or on a level that asks for it, one buffer before that
# pin), or that drives an output port alone (directly or through one
# inverter or buffer), is packed into the rows nearest its pin, in the
# order of the pins along the edge, and held there while global placement
# runs again around it. Detailed placement then legalizes it with the rest.
# A register of an input port takes room times its width in the packed rows.
# The rest of that room is a placement blockage, which global placement would
# otherwise fill, and global routing frees it for the hold cells that the
# port may need. Output ports need none, and their registers are packed tight.

proc port_register_pin_center {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_register_is_flop {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# the register whose D pin a gate's output drives alone, or nothing
proc register_behind {inst} {
  foreach out [$inst getITerms] {
    if {![$out isOutputSignal]} {
      continue
    }
    set inner [$out getNet]
    if {$inner eq "NULL" || [llength [$inner getITerms]] != 2} {
      return {}
    }
    foreach other [$inner getITerms] {
      set load [$other getInst]
      if {$load ne $inst && [port_register_is_flop $load] && [[$other getMTerm] getName] eq "D"} {
        return $load
      }
    }
  }
  return {}
}

# An input port named for it may load its registers through up to two
# levels of gates, as a register with a load enable does (a hold mux, and a
# mux that picks between the port and a second register), and through the
# buffers and inverters that timing-driven placement has put on the way. The
# cone is taken whole only when every cell in it drives at most three loads
# and every path from the port ends on a register's D pin after at most two
# gates: the port's registers, their muxes and buffers then move together.
proc port_register_cone {net} {
  set cells {}
  set work [list [list $net 0]]
  while {[llength $work]} {
    set work [lassign $work item]
    lassign $item n gates
    foreach iterm [$n getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[lsearch -exact $cells $inst] >= 0} {
        continue
      }
      if {[port_register_is_flop $inst]} {
        if {[[$iterm getMTerm] getName] ne "D"} {
          return {}
        }
        lappend cells $inst
        continue
      }
      set after [expr {$gates + ![regexp {^(INV|BUF)} [[$inst getMaster] getName]]}]
      if {$after > 2} {
        return {}
      }
      lappend cells $inst
      foreach out [$inst getITerms] {
        if {![$out isOutputSignal]} {
          continue
        }
        set inner [$out getNet]
        if {$inner eq "NULL" || [llength [$inner getITerms]] > 4 || [llength [$inner getBTerms]] > 0} {
          return {}
        }
        lappend work [list $inner $after]
      }
    }
  }
  if {[llength $cells] > 12} {
    return {}
  }
  return $cells
}

# the cells to move for one port: a register, or an inverter and its register
proc port_register_cells {bterm through {cone 0}} {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    return {}
  }
  set iterms [$net getITerms]
  if {[$bterm getIoType] eq "INPUT" && $cone} {
    return [port_register_cone $net]
  }
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $iterms] != 1} {
      return {}
    }
    set iterm [lindex $iterms 0]
    set inst [$iterm getInst]
    if {[port_register_is_flop $inst] && [[$iterm getMTerm] getName] eq "D"} {
      return [list $inst]
    }
    # timing-driven global placement may already have put a buffer or
    # inverter between the pin and its register, which a level can look through
    if {!$through || ![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      return {}
    }
    set load [register_behind $inst]
    if {$load eq ""} {
      return {}
    }
    return [list $inst $load]
  }
  # output: the one driver of the port's net, and nothing else on it
  if {[llength $iterms] != 1} {
    return {}
  }
  set inst [[lindex $iterms 0] getInst]
  if {[port_register_is_flop $inst]} {
    return [list $inst]
  }
  if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
    return {}
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set inner [$iterm getNet]
      if {$inner eq "NULL" || [llength [$inner getITerms]] != 2} {
        return {}
      }
      foreach other [$inner getITerms] {
        set driver [$other getInst]
        if {$driver ne $inst && [$other isOutputSignal] && [port_register_is_flop $driver]} {
          return [list $inst $driver]
        }
      }
    }
  }
  return {}
}

# a placement blockage over the span from a to b in the row at y, round the
# fixed cells (taps and end caps) in that row
proc port_register_room {a b y height taps_name} {
  upvar $taps_name taps
  set pieces [list [list $a $b]]
  if {[info exists taps($y)]} {
    foreach tap $taps($y) {
      lassign $tap left right
      set cut {}
      foreach piece $pieces {
        lassign $piece start end
        if {$right <= $start || $left >= $end} {
          lappend cut $piece
          continue
        }
        if {$left > $start} {
          lappend cut [list $start $left]
        }
        if {$right < $end} {
          lappend cut [list $right $end]
        }
      }
      set pieces $cut
    }
  }
  foreach piece $pieces {
    lassign $piece start end
    if {$end > $start} {
      odb::dbBlockage_create [ord::get_db_block] $start $y $end [expr {$y + $height}]
    }
  }
}

proc place_port_registers {skip_ports room through depth_rows {cone_ports {}}} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set llx [$core xMin]
  set lly [$core yMin]
  set urx [$core xMax]
  set ury [$core yMax]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {FIXED LOCKED}} {
      set box [$inst getBBox]
      for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        lappend taps($y) [list [$box xMin] [$box xMax]]
      }
    }
  }

  # ports by edge, each with the cells to move and its position along the edge
  foreach edge {south north west east} {
    set ports($edge) {}
  }
  set moved 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set skip 0
    foreach pattern $skip_ports {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set cone 0
    foreach pattern $cone_ports {
      if {[string match $pattern $name]} {
        set cone 1
      }
    }
    set cells [port_register_cells $bterm $through $cone]
    if {$cells eq ""} {
      continue
    }
    lassign [port_register_pin_center $bterm] x y
    set distances [list south [expr {$y - $lly}] north [expr {$ury - $y}] west [expr {$x - $llx}] east [expr {$urx - $x}]]
    set edge south
    set nearest 1e18
    foreach {side distance} $distances {
      if {$distance < $nearest} {
        set nearest $distance
        set edge $side
      }
    }
    set along [expr {$edge in {south north} ? $x : $y}]
    set share [expr {[$bterm getIoType] eq "INPUT" ? $room : 1}]
    lappend ports($edge) [list $along $cells $share]
  }

  # pack each edge: rows from the edge inward (south, north) or rows along
  # the edge filled inward from it (west, east); each cell takes the free
  # place nearest its pin, a row further in counting as its height
  foreach edge {south north west east} {
    array unset cursor
    foreach port [lsort -real -index 0 $ports($edge)] {
      lassign $port along cells share
      set cells_width 0
      foreach inst $cells {
        incr cells_width [[$inst getMaster] getWidth]
      }
      set width [expr {int(ceil($cells_width * $share / $site_width)) * $site_width}]
      if {$edge in {south north}} {
        # rows parallel to the edge, nearest first; the cursor is the row's next free x
        set best {}
        for {set r 0} {$r < $depth_rows} {incr r} {
          set start [expr {min(max($along - $width / 2, $llx), $urx - $width)}]
          if {[info exists cursor($r)] && $cursor($r) > $start} {
            set start $cursor($r)
          }
          if {$start + $width > $urx} {
            continue
          }
          set cost [expr {abs($start + $width / 2 - $along) + $r * $row_height}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $r $start]
          }
        }
        if {$best eq ""} {
          error "no row near the $edge edge for the register at [expr {double($along) / $micron}] um"
        }
        lassign $best cost r x
        set cursor($r) [expr {$x + $width}]
        set y [expr {$edge eq "south" ? $lly + $r * $row_height : $ury - ($r + 1) * $row_height}]
      } else {
        # rows across the edge, the one under the pin first; the cursor is the depth taken
        set pin_row [expr {int(($along - $lly) / $row_height)}]
        set best {}
        for {set d -6} {$d <= 6} {incr d} {
          set r [expr {$pin_row + $d}]
          if {$r < 0 || $lly + ($r + 1) * $row_height > $ury} {
            continue
          }
          set taken [expr {[info exists cursor($r)] ? $cursor($r) : 0}]
          set cost [expr {abs($d) * $row_height + $taken}]
          if {$best eq "" || $cost < [lindex $best 0]} {
            set best [list $cost $r $taken]
          }
        }
        lassign $best cost r taken
        set cursor($r) [expr {$taken + $width}]
        set y [expr {$lly + $r * $row_height}]
        set x [expr {$edge eq "west" ? $llx + $taken : $urx - $taken - $width}]
      }
      set x [expr {$llx + (($x - $llx) / $site_width) * $site_width}]
      if {$width - $site_width > $cells_width} {
        port_register_room [expr {$x + $cells_width}] [expr {$x + $width - $site_width}] $y $row_height taps
      }
      foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set x [expr {$x + [[$inst getMaster] getWidth]}]
        incr moved
      }
    }
  }
  return $moved
}

proc release_port_registers {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# The port registers packed beside their pins, global placement run again
# around them, and the registers then freed for detailed placement.
proc place_beside_ports {} {
  set moved [place_port_registers $::env(PORT_REGISTER_SKIP) $::env(PORT_REGISTER_ROOM) $::env(PORT_REGISTER_THROUGH) \
    $::env(PORT_REGISTER_ROWS) $::env(PORT_REGISTER_CONES)]
  puts "port registers: $moved cells beside their pins"
  global_placement -timing_driven -density $::env(PLACE_DENSITY)
  release_port_registers
}
