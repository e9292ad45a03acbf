# strip of the given width beside the macros of one unit, on their pins' side,
# or the whole channel between them where they stand in two columns facing
# each other
proc keepout_box {macros width} {
  set xmin 1e18
  set xmax -1e18
  set ymin 1e18
  set ymax -1e18
  set pin_x 0.0
  set pins 0
  set west_edge 1e18
  set east_edge -1e18
  foreach inst $macros {
    set box [$inst getBBox]
    set xmin [expr {min($xmin, [$box xMin])}]
    set xmax [expr {max($xmax, [$box xMax])}]
    set ymin [expr {min($ymin, [$box yMin])}]
    set ymax [expr {max($ymax, [$box yMax])}]
    set west_edge [expr {min($west_edge, [$box xMax])}]
    set east_edge [expr {max($east_edge, [$box xMin])}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL"} {
        set pin [$iterm getBBox]
        set pin_x [expr {$pin_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
        incr pins
      }
    }
  }
  if {$east_edge > $west_edge} {
    return [list $west_edge $ymin $east_edge $ymax]
  }
  set span [expr {int($width * [[ord::get_db_block] getDbUnitsPerMicron])}]
  if {$pin_x / $pins > ($xmin + $xmax) / 2.0} {
    return [list $xmax $ymin [expr {$xmax + $span}] $ymax]
  }
  return [list [expr {$xmin - $span}] $ymin $xmin $ymax]
}

proc keep_out_beside {prefixes width} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  foreach prefix $prefixes {
    set macros {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock] && [string first "$prefix." [string map {\\ {}} [$inst getName]]] == 0} {
        lappend macros $inst
      }
    }
    if {$macros eq ""} {
      error "no macro of $prefix to keep cells away from"
    }
    lassign [keepout_box $macros $width] xmin ymin xmax ymax
    set blockage [odb::dbBlockage_create $block $xmin $ymin $xmax $ymax]
    $blockage setSoft
    puts [format "keep-out beside %s: (%.2f %.2f) to (%.2f %.2f) um" $prefix \
      [expr {double($xmin) / $micron}] [expr {double($ymin) / $micron}] \
      [expr {double($xmax) / $micron}] [expr {double($ymax) / $micron}]]
  }
}
