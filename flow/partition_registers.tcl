# Registers of the top beside the partition pins that they capture.
#
# A register that a partition's output pin drives alone, directly or through
# one gate (a buffer, or the gate that clears it in reset), is packed into the
# rows under that pin and held there while global placement runs around it.
# Global placement had pulled these registers towards their loads at the other
# end of the strip, so that the wire from a pin to its register spent the
# top's share of a partition path (the configuration bus of u_lane3 ran 500 um
# to u_cfgbus).

proc partition_register_cells {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    return {}
  }
  set loads [lsearch -all -inline -not -exact [$net getITerms] $iterm]
  if {[llength $loads] != 1} {
    return {}
  }
  set load [lindex $loads 0]
  set inst [$load getInst]
  if {[port_register_is_flop $inst] && [[$load getMTerm] getName] eq "D"} {
    return [list $inst]
  }
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
    return {}
  }
  set next [register_behind $inst]
  if {$next eq ""} {
    return {}
  }
  return [list $inst $next]
}

# Cells packed into the rows from first_row downwards, each group as near its
# x as it can stand; the cursor is a row's next free x.
proc pack_in_rows {groups first_row depth_rows} {
  set block [ord::get_db_block]
  set site [[lindex [$block getRows] 0] getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  set lly [[$block getCoreArea] yMin]
  set moved 0
  foreach group [lsort -integer -index 0 $groups] {
    lassign $group x cells
    set width 0
    foreach inst $cells {
      incr width [[$inst getMaster] getWidth]
    }
    set best {}
    for {set r 0} {$r < $depth_rows} {incr r} {
      set start [expr {$x - $width / 2}]
      if {[info exists cursor($r)] && $cursor($r) > $start} {
        set start $cursor($r)
      }
      set cost [expr {abs($start + $width / 2 - $x) + $r * $row_height}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $r $start]
      }
    }
    lassign $best cost r start
    set start [expr {($start / $site_width) * $site_width}]
    set cursor($r) [expr {$start + $width}]
    set y [expr {$lly + ($first_row - $r) * $row_height}]
    foreach inst $cells {
      $inst setLocation $start $y
      $inst setPlacementStatus FIRM
      incr start [[$inst getMaster] getWidth]
      incr moved
    }
  }
  return $moved
}

proc first_row_under {partition clearance_rows} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set lly [[$block getCoreArea] yMin]
  return [expr {([[$partition getBBox] yMin] - $lly) / $row_height - 1 - $clearance_rows}]
}

proc place_partition_registers {clearance_rows depth_rows} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set moved 0
  foreach partition [$block getInsts] {
    if {![[$partition getMaster] isBlock]} {
      continue
    }
    set bottom [[$partition getBBox] yMin]
    set groups {}
    foreach iterm [$partition getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set box [$iterm getBBox]
      if {[$box yMin] - $bottom > $row_height} {
        continue
      }
      set cells [partition_register_cells $iterm]
      if {$cells ne ""} {
        lappend groups [list [expr {([$box xMin] + [$box xMax]) / 2}] $cells]
      }
    }
    incr moved [pack_in_rows $groups [first_row_under $partition $clearance_rows] $depth_rows]
  }
  return $moved
}

# The registers of a unit that talks to several partitions, such as the
# configuration bus, stand at the centre of the partitions that it serves,
# under the row of partitions, so that its longest wire is half the strip.
proc place_unit_registers {unit clearance_rows depth_rows} {
  set block [ord::get_db_block]
  set served {}
  set registers {}
  foreach inst [$block getInsts] {
    if {![string match $unit.* [$inst getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach other [$net getITerms] {
        set partition [$other getInst]
        if {[[$partition getMaster] isBlock] && $partition ni $served} {
          lappend served $partition
        }
      }
    }
    if {[port_register_is_flop $inst] && [$inst getPlacementStatus] ne "FIRM"} {
      lappend registers $inst
    }
  }
  if {![llength $served] || ![llength $registers]} {
    error "$unit has no registers or serves no partition"
  }
  set sum 0
  foreach partition $served {
    set box [$partition getBBox]
    incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set x [expr {$sum / [llength $served]}]
  set groups [lmap inst $registers {list $x [list $inst]}]
  return [pack_in_rows $groups [first_row_under [lindex $served 0] $clearance_rows] $depth_rows]
}
