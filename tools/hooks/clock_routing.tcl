# Clock nets go first in routing and keep within CLOCK_ROUTE_STRETCH times
# the spanning tree of their pins. Without a bound a trunk of the lane went
# round the memories' band at nearly twice that length and took 46 ps.
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set bounded 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set points {}
  foreach term [concat [$net getITerms] [$net getBTerms]] {
    set box [$term getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  if {[llength $points] < 2} {
    continue
  }

  # rectilinear spanning tree, grown from the first pin
  set length 0
  set reached [list [lindex $points 0]]
  set waiting [lrange $points 1 end]
  foreach point $waiting {
    set distance($point) 1e18
  }
  set last [lindex $points 0]
  while {[llength $waiting]} {
    set best -1
    set best_distance 1e18
    set index 0
    foreach point $waiting {
      lassign $point x y
      lassign $last lx ly
      set step [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$step < $distance($point)} {
        set distance($point) $step
      }
      if {$distance($point) < $best_distance} {
        set best_distance $distance($point)
        set best $index
      }
      incr index
    }
    set last [lindex $waiting $best]
    set length [expr {$length + $best_distance}]
    set waiting [lreplace $waiting $best $best]
  }
  array unset distance

  set_net_routing -max_length [expr {$::env(CLOCK_ROUTE_STRETCH) * $length / $micron + 2.0}] [get_nets [$net getName]]
  incr bounded
}
puts "clock routes: $bounded nets bounded"
