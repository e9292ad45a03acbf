# one corner a session
source $::env(FLOW_DIR)/open_corner.tcl
read_sdc $::env(SDC)
source $::env(RC_TCL)

# estimates as the flow's stages make them, or the extracted wires of a
# routed stage
source $::env(PNR_HOOKS)/repair_settings.tcl
set_propagated_clock [all_clocks]
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# limits of the specification, in ps
set limits {
  tap_spread 20
  insertion 650
  divided_insertion 760
  partition_skew 60
  hierarchy_skew 120
  port_offset 30
}

set block [ord::get_db_block]
set lines {}
set misses 0

proc line {figure value {limit ""}} {
  if {$value eq ""} {
    lappend ::lines [format "%-40s %10s %10s  %s" $figure - $limit "cannot be read"]
    incr ::misses
    return
  }
  set verdict ""
  if {$limit ne "" && $value > $limit} {
    set verdict over
    incr ::misses
  }
  lappend ::lines [format "%-40s %10.1f %10s  %s" $figure $value $limit $verdict]
}

# arrival midway between early and late, as the constraints count port delays
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq "" || abs($late) > 1e6} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# value of a clock tree path of a partition's timing view at the slew of its clock pin
proc tree_path {view master kind slew} {
  set text [read [set file [open $view]]]
  close $file
  set start [string first "cell($master)" $text]
  set start [string first {pin("clk")} $text $start]
  set start [string first "timing_type : ${kind}_clock_tree_path" $text $start]
  if {$start < 0 || ![regexp -start $start {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $text -> template values]} {
    return ""
  }
  set values [split $values ,]
  if {[llength $values] == 1} {
    return [lindex $values 0]
  }
  set pattern [string map [list @ $template] {lu_table_template\(@\)\s*\{[^\}]*index_1\("([^"]*)"\)}]
  if {![regexp $pattern $text -> index]} {
    return ""
  }
  set index [split $index ,]
  for {set k 1} {$k < [llength $index] - 1 && [lindex $index $k] < $slew} {incr k} {}
  set x0 [lindex $index $k-1]
  set x1 [lindex $index $k]
  set y0 [lindex $values $k-1]
  set y1 [lindex $values $k]
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# a figure of the partition's own clock report for this corner's functional scene
proc partition_figure {master column} {
  set path $::env(BUILD_DIR)/$master/reports/cts_clock.txt
  if {[catch {open $path} file]} {
    return ""
  }
  set rows [split [read $file] \n]
  close $file
  set at [lsearch -exact [lindex $rows 0] $column]
  foreach row [lrange $rows 1 end] {
    if {[lindex $row 0] eq "func_$::corner" && $at >= 0} {
      return [lindex $row $at]
    }
  }
  return ""
}

# taps: the partitions' clock pins and the output of the top's own tap

set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend partitions [$inst getName]
  }
}
set partitions [lsort $partitions]
set taps {}
foreach name $partitions {
  dict set taps $name [arrival [get_pins $name/clk]]
}
dict set taps top [arrival [get_pins htree_tap_top/Y]]
dict for {name time} $taps {
  line "tap arrival, $name" $time
}
line "tap spread" [spread [dict values $taps]] [dict get $limits tap_spread]

# the top's own registers, leaving out the divider's toggle, which is clocked
# beside the root on purpose and talks only to the divider's gate and reset
set divider_pin [get_full_name [lindex [get_property [get_clocks lite_clk] sources] 0]]
set gate [string range $divider_pin 0 [string last / $divider_pin]-1]
set divider {}
foreach pin [get_fanin -to [get_pins $gate/ENA] -startpoints_only -flat] {
  lappend divider [get_full_name $pin]
}

set lite_pins {}
foreach pin [all_registers -clock lite_clk -edge_triggered -clock_pins] {
  dict set lite_pins [get_full_name $pin] [arrival $pin]
}
set top_times {}
set top_pins {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set name [get_full_name $pin]
  if {[get_property [get_cells -of_objects $pin] is_macro] || $name in $divider || [dict exists $lite_pins $name]} {
    continue
  }
  set time [arrival $pin]
  lappend top_times $time
  dict set top_pins $name $time
}
set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
foreach name $divider {
  line "divider toggle (left out)" [arrival [get_pins $name]]
}
line "top registers, mean" $top_mean
line "top registers, skew" [spread $top_times]

# divided clock, from the root through the divider
set lite_times [dict values $lite_pins]
line "lite_clk registers, mean" [expr {[tcl::mathop::+ {*}$lite_times] / [llength $lite_times]}]
line "lite_clk registers, skew" [spread $lite_times]
line "insertion, divided clock" [tcl::mathfunc::max {*}$lite_times] [dict get $limits divided_insertion]

# Partitions: the tap plus their views' clock tree paths at the tap's slew,
# memories included. Skew and port registers come from each partition's own
# clock report, which counts registers alone.
set earliest [tcl::mathfunc::min {*}$top_times]
set latest [tcl::mathfunc::max {*}$top_times]
foreach name $partitions {
  set master [[[$block findInst $name] getMaster] getName]
  set view [lsearch -inline $views */${master}_$corner.lib]
  set slew [get_property [get_pins $name/clk] slew_max_rise]
  set low [tree_path $view $master min $slew]
  set high [tree_path $view $master max $slew]
  if {$low eq "" || $high eq ""} {
    line "clock tree paths of the view, $name" ""
    continue
  }
  line "earliest register, $name" [expr {[dict get $taps $name] + $low}]
  line "latest register, $name" [expr {[dict get $taps $name] + $high}]
  set earliest [expr {min($earliest, [dict get $taps $name] + $low)}]
  set latest [expr {max($latest, [dict get $taps $name] + $high)}]
}
set masters [lsort -unique [lmap name $partitions {[[$block findInst $name] getMaster] getName}]]
foreach master $masters {
  line "partition skew, $master" [partition_figure $master skew] [dict get $limits partition_skew]
}
line "insertion, every register" $latest [dict get $limits insertion]
line "skew across the hierarchy" [expr {$latest - $earliest}] [dict get $limits hierarchy_skew]

# registers on port paths, of the top's own ports and of the partitions' pins
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach name $partitions {
  foreach pin [get_pins $name/*] {
    if {[get_property $pin is_clock]} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
}
set port_pins {}
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  set clock [get_full_name [get_cells -of_objects $pin]]/CLK
  if {[dict exists $top_pins $clock]} {
    dict set port_pins $clock 1
  }
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {[dict exists $top_pins [get_full_name $pin]]} {
    dict set port_pins [get_full_name $pin] 1
  }
}
set offset 0.0
foreach pin [dict keys $port_pins] {
  set offset [expr {max($offset, abs([dict get $top_pins $pin] - $top_mean))}]
}
line "port registers, top ([dict size $port_pins])" $offset [dict get $limits port_offset]
foreach master $masters {
  line "port registers, $master" [partition_figure $master port_offset] [dict get $limits port_offset]
}

set report [join [concat [list [format "%-40s %10s %10s" "clock figure, $corner corner" ps limit]] $lines] \n]
puts $report
set file [open $::env(OUTPUT) w]
puts $file $report
close $file
if {$misses} {
  puts "$misses figures over their limits or unread"
  exit 1
}
