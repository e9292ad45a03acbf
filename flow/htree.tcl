set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell [[ord::get_db] findMaster $::env(HTREE_CELL)]
set htree_cells {}
set htree_nets {}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc centre {box} {
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# fixed cells to keep clear of
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    lappend fixed [$inst getBBox]
  }
}

proc row_at {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && $x >= [$box xMin] && $x < [$box xMax]} {
      return $row
    }
  }
  error "no row at [um $x] [um $y]"
}

proc free_site {row x width} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + round(double($x - $width / 2 - $origin) / $site) * $site}]
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$x + $step * $site}] [expr {$x - $step * $site}]] {
      set clear [expr {$candidate >= [$box xMin] && $candidate + $width <= [$box xMax]}]
      foreach other $::fixed {
        if {[$other yMin] < [$box yMax] && [$other yMax] > [$box yMin]
            && [$other xMin] < $candidate + $width && [$other xMax] > $candidate} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  error "no free site near [um $x] in [$row getName]"
}

# nearest free site of the row at (x, y), in microns
proc put {inst x y status} {
  set x [expr {round($x * $::dbu)}]
  set y [expr {round($y * $::dbu)}]
  set row [row_at $x $y]
  $inst setOrient [$row getOrient]
  $inst setLocation [free_site $row $x [[$inst getMaster] getWidth]] [lindex [$row getOrigin] 1]
  $inst setPlacementStatus $status
  lappend ::fixed [$inst getBBox]
}

proc buffer {name point} {
  set inst [odb::dbInst_create $::block $::cell $name]
  put $inst {*}$point LOCKED
  lappend ::htree_cells $inst
  return $inst
}

# A net is named apart from the cell that drives it. Where the two names were
# equal, sign-off's parasitic reader took the net's nodes for the cell's pins
# and timed the H-tree and the lite_clk branch without their wires.
proc output_net {name driver} {
  set net [odb::dbNet_create $::block ${name}_out]
  $net setSigType CLOCK
  [$driver findITerm Y] connect $net
  lappend ::htree_nets $net
  return $net
}

proc feed {inst net} {
  [$inst findITerm A] connect $net
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc path_length {path} {
  set length 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + [distance $a $b]}]
  }
  return $length
}

# path along a row
proc route {from to row_y} {
  return [list $from [list [lindex $from 0] $row_y] [list [lindex $to 0] $row_y] $to]
}

# equal steps along a path
proc along {path count} {
  set step [expr {[path_length $path] / $count}]
  set points {}
  for {set k 1} {$k <= $count} {incr k} {
    set left [expr {$k * $step}]
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
      set piece [distance $a $b]
      if {$left <= $piece + 1e-6} {
        set share [expr {$piece > 0 ? $left / $piece : 0}]
        lappend points [list [expr {[lindex $a 0] + ([lindex $b 0] - [lindex $a 0]) * $share}] \
                             [expr {[lindex $a 1] + ([lindex $b 1] - [lindex $a 1]) * $share}]]
        break
      }
      set left [expr {$left - $piece}]
    }
  }
  return $points
}

# chain of buffers, returning its last net
proc chain {name driver_net points} {
  set net $driver_net
  set k 0
  foreach point $points {
    set inst [buffer ${name}_$k $point]
    feed $inst $net
    set net [output_net ${name}_$k $inst]
    incr k
  }
  return $net
}

# clock port, partitions and divider

set clock_port [get_full_name [lindex [get_property [get_clocks clk] sources] 0]]
set clock_net [[$block findBTerm $clock_port] getNet]
set root_at [centre [[lindex [[$block findBTerm $clock_port] getBPins] 0] getBBox]]

set partitions {}
set top_sinks {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
    lappend partitions [list $iterm [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [$box yMin]]]
  } else {
    lappend top_sinks $iterm
  }
}
set partitions [lsort -real -index 1 $partitions]

set divided_pin [get_full_name [lindex [get_property [get_clocks lite_clk] sources] 0]]
set gate [$block findInst [string range $divided_pin 0 [string last / $divided_pin]-1]]
set gate_enable [get_pins [$gate getName]/ENA]
set toggle ""
foreach inst [get_cells [get_fanin -to $gate_enable -flat -only_cells]] {
  set inst [$block findInst [get_full_name $inst]]
  if {$inst ne $gate && [[$inst getMaster] isSequential]} {
    set toggle $inst
  }
}
if {$toggle eq ""} {
  error "no divider register behind [$gate getName]"
}
set divider_logic [list $gate $toggle]
set divider_sources {}
foreach pin [list $gate_enable [get_pins [$toggle getName]/D]] {
  foreach inst [get_cells [get_fanin -to $pin -flat -only_cells]] {
    set inst [$block findInst [get_full_name $inst]]
    if {![[$inst getMaster] isSequential] && $inst ni $divider_logic} {
      lappend divider_logic $inst
    } elseif {[[$inst getMaster] isSequential] && $inst ne $toggle && $inst ni $divider_sources} {
      lappend divider_sources $inst
    }
  }
}

# rows in the south band

set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set band_top [lindex $partitions 0 2]
set root_y [expr {[um [[$block getCoreArea] yMin]] + 2.5 * $row_height}]
set trunk_y [expr {$band_top / 2}]
set lite_y [expr {$trunk_y - 8 * $row_height}]
set tap_y [expr {$band_top - 3 * $row_height}]
set root_x [lindex $root_at 0]

# Pairs of taps share a junction buffer. The partition nearest the root pairs
# with the top's own tap, and the others pair from the ends inwards.
set middle [lindex $partitions 0]
foreach partition $partitions {
  if {abs([lindex $partition 1] - $root_x) < abs([lindex $middle 1] - $root_x)} {
    set middle $partition
  }
}
set outer [lsearch -all -inline -not -exact $partitions $middle]
if {[llength $outer] % 2} {
  error "partitions cannot be paired around [lindex $middle 0]"
}
set pairs {}
for {set k 0} {$k < [llength $outer]} {incr k 2} {
  lappend pairs [lrange $outer $k $k+1]
}

# Every branch starts with a buffer beside the root, so that the root's own
# net is short and loads no branch more than another.
set root [buffer htree_root [list $root_x $root_y]]
feed $root $clock_net
set root_net [output_net htree_root $root]
set root_at [list $root_x $root_y]

# longest leg and longest trunk
set leg 0.0
set trunk 0.0
foreach pair $pairs {
  set junction [list [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2}] $trunk_y]
  set leg [expr {max($leg, [distance $junction [list [lindex $pair 0 1] $tap_y]])}]
  set trunk [expr {max($trunk, [path_length [route $root_at $junction $trunk_y]])}]
}
set stages [expr {max(1, round($trunk / $::env(HTREE_SEGMENT)))}]
set step [expr {$trunk / $stages}]

# outer pairs, equal by the strip's symmetry
set branch 0
foreach pair $pairs {
  set junction_x [expr {([lindex $pair 0 1] + [lindex $pair 1 1]) / 2}]
  set junction_y [expr {$tap_y - ($leg - abs([lindex $pair 0 1] - $junction_x))}]
  set path [route $root_at [list $junction_x $junction_y] $trunk_y]
  if {$trunk - [path_length $path] > 1.0} {
    error "trunk to [[[lindex $pair 0 0] getInst] getName] is [format %.1f [expr {$trunk - [path_length $path]}]] um short of the longest"
  }
  set net [chain htree_branch$branch $root_net [concat [list $root_at] [along $path $stages]]]
  foreach partition $pair {
    lassign $partition iterm x
    set tap [buffer htree_tap_[[$iterm getInst] getName] [list $x $tap_y]]
    feed $tap $net
    $iterm disconnect
    $iterm connect [output_net htree_tap_[[$iterm getInst] getName] $tap]
  }
  incr branch
}

# The middle partition sits over the root, so its branch runs out along a row
# of its own and folds back to a junction one leg from its tap. The row is
# chosen so that the fold falls on a stage buffer: every stage then spans one
# step, and the wires follow the detour rather than cut it short.
set xs [lmap iterm $top_sinks {lindex [centre [[$iterm getInst] getBBox]] 0}]
set top_centre [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
lassign $middle middle_iterm middle_x
set side [expr {$top_centre < $middle_x ? -1 : 1}]
set middle_y ""
for {set fold $stages} {2 * $fold > $stages} {incr fold -1} {
  set y [expr {((2 * $fold - $stages) * $step + $root_y + $tap_y - $leg - $side * ($middle_x - $root_x)) / 2}]
  if {$y >= $root_y + $row_height && $y <= $tap_y - 2 * $row_height
      && ($middle_y eq "" || abs($y - $trunk_y) < abs($middle_y - $trunk_y))} {
    set middle_y $y
    set turn [expr {$root_x + $side * ($fold * $step - ($y - $root_y))}]
  }
}
if {$middle_y eq ""} {
  error "no row of the south band folds the branch to [[$middle_iterm getInst] getName] onto a stage"
}
set junction [list [expr {$middle_x + $side * ($leg - ($tap_y - $middle_y))}] $middle_y]
set path [list $root_at [list $root_x $middle_y] [list $turn $middle_y] $junction]
set net [chain htree_branch$branch $root_net [concat [list $root_at] [along $path $stages]]]

set tap [buffer htree_tap_[[$middle_iterm getInst] getName] [list $middle_x $tap_y]]
feed $tap $net
$middle_iterm disconnect
$middle_iterm connect [output_net htree_tap_[[$middle_iterm getInst] getName] $tap]

# The top's tap lies one leg beyond the junction, so that its leg shares no
# wire with the middle partition's and the junction drives what an outer one
# does. Taps whose legs shared a wire came out 8 ps late at the slow corner.
set top_tap_x [expr {$middle_x + 2 * $side * ($leg - ($tap_y - $middle_y))}]
set top_tap [buffer htree_tap_top [list $top_tap_x $tap_y]]
feed $top_tap $net
set top_net [output_net htree_tap_top $top_tap]

# divider beside the root
set divider [buffer htree_divider [list [expr {$root_x + 2}] $root_y]]
feed $divider $root_net
set divider_net [output_net htree_divider $divider]
foreach inst $divider_logic {
  put $inst [expr {$root_x + 4}] [expr {$root_y + $row_height}] PLACED
}

# The toggle, clocked at the root, captures its run signal from a register
# on the top's own tree about 600 ps later, which leaves some 190 ps for the
# wire, so that register is placed beside the toggle too.
foreach inst $divider_sources {
  put $inst [expr {$root_x + 4}] [expr {$root_y + 2 * $row_height}] PLACED
}
[$gate findITerm CLK] disconnect
[$gate findITerm CLK] connect $divider_net
[$toggle findITerm CLK] disconnect
[$toggle findITerm CLK] connect $divider_net

# top's registers onto its tap
foreach iterm $top_sinks {
  if {[$iterm getInst] ni $divider_logic} {
    $iterm disconnect
    $iterm connect $top_net
  }
}

# lite_clk branch
set lite_net [[$gate findITerm GCLK] getNet]
set lite_sinks [lsearch -all -inline -not -exact [$lite_net getITerms] [$gate findITerm GCLK]]
set sum_x 0.0
foreach iterm $lite_sinks {
  set sum_x [expr {$sum_x + [lindex [centre [[$iterm getInst] getBBox]] 0]}]
  $iterm disconnect
}
set lite_x [expr {$sum_x / [llength $lite_sinks]}]
set lite_from [list [expr {$root_x + 6}] $root_y]
set lite_to [list $lite_x $lite_y]

# The branch runs away from its registers first and turns on a stage buffer,
# so that it has the stage count that puts its registers at the core
# registers' arrival. Steps back are no longer than the H-tree's.
set away [expr {$lite_x < [lindex $lite_from 0] ? 1 : -1}]
set rise [expr {abs($lite_y - $root_y)}]
set reach [expr {abs($lite_x - [lindex $lite_from 0])}]
set lite_stages $::env(LITE_STAGES)
set out 0
for {set m 1} {$m < $lite_stages} {incr m} {
  if {$m + ceil(($m * $step - $rise + $reach) / $step) <= $lite_stages} {
    set out $m
  }
}
set turn [list [expr {[lindex $lite_from 0] + $away * max(0, $out * $step - $rise)}] $lite_y]
set points [list $lite_from]
if {$out} {
  set points [concat $points [along [list $lite_from [list [lindex $lite_from 0] $lite_y] $turn] $out]]
  set points [concat $points [along [list $turn $lite_to] [expr {$lite_stages - $out}]]]
} else {
  set points [concat $points [along [list $lite_from [list [lindex $lite_from 0] $lite_y] $lite_to] $lite_stages]]
}
set lite_tap_net [chain lite_branch $lite_net $points]
foreach iterm $lite_sinks {
  $iterm connect $lite_tap_net
}

# routing rules, matched by stage
set matched {}
for {set k 0} {$k <= $stages} {incr k} {
  set group {}
  for {set b 0} {$b <= $branch} {incr b} {
    lappend group htree_branch${b}_${k}_out
  }
  lappend matched $group
}
set lite_nets {}
foreach net $htree_nets {
  if {[string match lite_branch_* [$net getName]] && $net ne $lite_tap_net} {
    lappend lite_nets [$net getName]
  }
}
source $::env(PNR_HOOKS)/htree_routing.tcl

# held through the later repairs
foreach inst $htree_cells {
  set_dont_touch [get_cells [$inst getName]]
}
foreach net $htree_nets {
  if {$net ni [list $top_net $lite_tap_net]} {
    set_dont_touch [get_nets [$net getName]]
  }
}

puts "H-tree: [llength $pairs] pairs and the middle, $stages stages of [format %.1f $step] um to each junction, legs of [format %.1f $leg] um"
puts "lite_clk: $lite_stages stages, $out of them out to [format %.1f [lindex $turn 0]] um and back to [format %.1f $lite_x] um"
