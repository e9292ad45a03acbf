set_thread_count $::env(THREADS)
set started [clock milliseconds]
set top $::env(TOP)
set levels $::env(FLAT_LEVELS)

proc usage {} {
  set file [open /proc/self/status]
  regexp -line {^VmHWM:\s*(\d+)} [read $file] -> peak
  close $file
  format "%.0f s, peak %.0f MB" [expr {([clock milliseconds] - $::started) / 1000.0}] [expr {$peak / 1024.0}]
}

proc fail {message} {
  puts "flat timing: $message"
  exit 1
}

# inputs of every level
foreach level $levels {
  foreach kind {NETLIST SPEF} {
    set path $::env(${kind}_$level)
    if {![file isfile $path] || [file size $path] == 0} {
      fail "$level has no [string tolower $kind] at $path"
    }
  }
}

# libraries of the corner, and the memories' typical views
foreach lib [concat $::env(CORNER_LIBS) $::env(MEMORY_LIBS)] {
  read_liberty $lib
}

# every level's netlist, linked with the hierarchy kept so that each
# partition's parasitics can be read under its own instances
foreach level $levels {
  read_verilog $::env(NETLIST_$level)
}
link_design -hier $top

set partitions {}
foreach inst [get_cells -filter "is_hierarchical == 1" *] {
  dict set partitions [get_full_name $inst] [get_property $inst ref_name]
}
set partitions [lsort -stride 2 -index 0 $partitions]
foreach level [lrange $levels 1 end] {
  if {$level ni [dict values $partitions]} {
    fail "$level has no instance in $top"
  }
}
dict for {inst level} $partitions {
  if {$level ni $levels} {
    fail "$inst is a $level, which has no inputs"
  }
}

# parasitics, each partition's file once for every instance
dict for {inst level} $partitions {
  read_spef -path $inst $::env(SPEF_$level)
}
read_spef $::env(SPEF_$top)
set read_usage [usage]

# constraints of the mode, with the clock tree built
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# annotation: every driver of a net that loads a pin and is not held
# constant must have parasitics from its level's file
proc level_of {name} {
  set head [lindex [split $name /] 0]
  if {[dict exists $::partitions $head]} {
    return $head
  }
  return top
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set counts {}
foreach name [concat top [dict keys $partitions]] {
  dict set counts $name {missing 0 idle 0}
}
foreach line [split $annotation \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "the annotation report names $name, which is not in the design"
  }
  set level [level_of $name]
  set net [get_nets -quiet -of_objects $pin]
  set loads 0
  if {$net ne ""} {
    with_output_to_variable text {report_net $net}
    regexp {Number of loads:\s*(\d+)} $text -> loads
  }
  with_output_to_variable value {report_constant $pin}
  if {$loads == 0 || [regexp {^\S+\s+[01]\M} $value]} {
    dict with counts $level {incr idle}
  } else {
    dict with counts $level {incr missing}
    if {[dict get $counts $level missing] <= 5} {
      lappend unannotated $name
    }
  }
}

set missing 0
dict for {level count} $counts {
  puts [format "%-10s %6d unannotated, %6d idle drivers" $level [dict get $count missing] [dict get $count idle]]
  incr missing [dict get $count missing]
}
if {$missing} {
  fail "$missing drivers of loaded nets have no parasitics, among them [join $unannotated {, }]"
}

# path groups by the level where a path starts and the level where it ends
set starts [dict create ports [all_inputs] top [get_cells -filter "is_hierarchical == 0" *]]
set ends [dict create ports [all_outputs] top [dict get $starts top]]
dict for {inst level} $partitions {
  dict set starts $inst [get_cells $inst/*]
  dict set ends $inst [dict get $starts $inst]
}
set kinds {}
foreach from [dict keys $starts] {
  foreach to [dict keys $ends] {
    if {$from eq "ports" && $to eq "ports"} {
      set kind "port to port"
    } elseif {$from eq "ports" || $to eq "ports"} {
      set kind ports
    } elseif {$from eq $to} {
      set kind [expr {$from eq "top" ? "top" : "inside partition"}]
    } elseif {$from eq "top"} {
      set kind "top to partition"
    } elseif {$to eq "top"} {
      set kind "partition to top"
    } else {
      set kind "partition to partition"
    }
    set group [expr {$from eq $to ? $from : "${from}_to_$to"}]
    group_path -name $group -from [dict get $starts $from] -to [dict get $ends $to]
    dict set kinds $group $kind
  }
}

# worst slack, endpoints and failing endpoints of each group
proc measure {group side} {
  set ends [find_timing_paths -path_group $group -path_delay $side -group_path_count 100000000 \
    -endpoint_path_count 1 -slack_max 1e30]
  set worst ""
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      incr failing
    }
  }
  list [expr {$worst eq "" ? "-" : [format %.1f $worst]}] [llength $ends] $failing
}

set rows {}
set grouped {max 0 min 0}
dict for {group kind} $kinds {
  set row [concat [list $group $kind] [measure $group max] [measure $group min]]
  dict incr grouped max [lindex $row 3]
  dict incr grouped min [lindex $row 6]
  lappend rows $row
}

# every timed endpoint must fall in one of the groups above
foreach side {max min} {
  set all [llength [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -slack_max 1e30]]
  if {$all != [dict get $grouped $side]} {
    fail "[expr {$all - [dict get $grouped $side]}] $side paths of $all fall in no group of levels"
  }
}

# report
set out [open $::env(OUTPUT) w]
puts $out "flat timing of $top, mode $::env(MODE), corner $::env(CORNER)"
puts $out ""
puts $out [format "%-10s %-28s %-10s %s" level instances inputs files]
foreach level $levels {
  set instances [expr {$level eq $top ? "top" : [join [lsort [dict keys [dict filter $partitions value $level]]] ,]}]
  set source [expr {$level in $::env(FLAT_ESTIMATES) ? "estimate" : "routed"}]
  puts $out [format "%-10s %-28s %-10s %s %s" $level $instances $source $::env(NETLIST_$level) $::env(SPEF_$level)]
}
if {$::env(FLAT_ESTIMATES) ne ""} {
  puts $out ""
  puts $out "Estimates: [join $::env(FLAT_ESTIMATES) {, }] from the clock stage, wires estimated from placement."
}

puts $out ""
puts $out [format "%-10s %12s %12s" annotation unannotated "idle drivers"]
dict for {level count} $counts {
  puts $out [format "%-10s %12d %12d" $level [dict get $count missing] [dict get $count idle]]
}

puts $out ""
puts $out [format "%-22s %-24s %9s %7s %7s %9s %7s %7s" group kind setup ends failing hold ends failing]
foreach row $rows {
  puts $out [format "%-22s %-24s %9s %7s %7s %9s %7s %7s" {*}$row]
}
puts $out ""
puts $out "Port delays count from the register nearest the mean clock arrival of every register of the flat design."

# the worst path of every group that has paths, hold then setup
foreach row $rows {
  lassign $row group kind setup_slack setup_ends
  if {$setup_ends == 0 && [lindex $row 6] == 0} {
    continue
  }
  foreach side {min max} {
    puts $out ""
    puts $out "worst [expr {$side eq "min" ? "hold" : "setup"}] path, $group"
    with_output_to_variable text {report_checks -path_group $group -path_delay $side -format full_clock -digits 1}
    puts $out [string trim $text]
  }
}
puts $out ""
puts $out "read $read_usage; all done [usage]"
puts $out ""
puts $out "end of report"
close $out

puts "flat timing $::env(MODE) $::env(CORNER): [usage]"
