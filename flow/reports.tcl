# mean clock arrival at the registers of each functional scene, the spread of
# all registers and the farthest register on a port path from that mean; the
# latencies come from the constraints' own helper, midway between early and late
proc report_clock_arrivals {clock file} {
  set port_clocks {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only] {
    set name [get_full_name $pin]
    if {[string first / $name] >= 0} {
      dict set port_clocks [string range $name 0 [string last / $name]]CLK 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
    dict set port_clocks [get_full_name $pin] 1
  }

  set out [open $file w]
  puts $out [format "%-10s %8s %8s %8s %8s %12s" scene mean early late skew port_offset]
  dict for {scene pins} [::clock_arrival::sinks $clock] {
    set times [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set worst 0.0
    set worst_pin ""
    dict for {pin time} $pins {
      set name [get_full_name $pin]
      if {[dict exists $port_clocks $name] && abs($time - $mean) > $worst} {
        set worst [expr {abs($time - $mean)}]
        set worst_pin $name
      }
    }
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    puts $out [format "%-10s %8.1f %8.1f %8.1f %8.1f %12.1f  %s" $scene $mean $early $late \
      [expr {$late - $early}] $worst $worst_pin]
  }
  close $out
}

# cells that hold repair inserted, by the names it gives them, against the
# area of all standard cells without taps and fill
proc report_hold_cells {file} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set hold_area 0.0
  set hold_count 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
      incr hold_count
    }
  }
  set out [open $file w]
  puts $out "hold cells $hold_count"
  puts $out [format "hold cell area %.1f um2" $hold_area]
  puts $out [format "cell area %.1f um2" $cell_area]
  puts $out [format "share of cell area %.2f %%" [expr {100 * $hold_area / $cell_area}]]
  close $out
}
