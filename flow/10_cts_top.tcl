source $::env(FLOW_DIR)/open.tcl
source $::env(PNR_HOOKS)/repair_settings.tcl
source $::env(FLOW_DIR)/reports.tcl

# H-tree, divider and lite_clk branch
source $::env(FLOW_DIR)/htree.tcl
detailed_placement

# nets behind the clock gates
set gated_nets {}
set waiting [list $top_net $lite_tap_net]
while {[llength $waiting]} {
  set net [lindex $waiting 0]
  set waiting [lrange $waiting 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [get_property [get_cells [$inst getName]] is_clock_gate]} {
      set gated [[$inst findITerm GCLK] getNet]
      lappend gated_nets [$gated getName]
      lappend waiting $gated
    }
  }
}

# The trees are built with the slow corner alone. With both corners loaded
# the tree builder balanced neither, with 51 ps of skew at SS and 63 ps at FF
# against 21 ps and 27 ps.
source $::env(PNR_HOOKS)/top_clock_trees.tcl
report_cts -out_file $::env(REPORTS)/cts.txt

# The fast corner and the shift mode join for the repairs. The fast scenes
# take the partitions' fast views: with the slow ones they timed the lanes'
# outputs 300 ps late and held their inputs to the slow views' hold times.
foreach lib [concat $::env(LIBS_FF) $::env(MACRO_LIBS_FF)] {
  read_liberty $lib
}
set_mode func
set_mode shift
foreach mode {func shift} {
  define_scene ${mode}_ss -mode $mode -liberty [concat $::env(LIBS_SS) $::env(MACRO_LIBS)]
  define_scene ${mode}_ff -mode $mode -liberty [concat $::env(LIBS_FF) $::env(MACRO_LIBS_FF)]
}

# Behind the tree the port delays count from the register nearest the mean
# arrival. The constraints are read again once the wires are estimated, or
# that register is picked without wire delays.
proc read_constraints {} {
  read_sdc -mode func $::env(SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  set_mode func
}
set ::clock_tree_built 1
read_constraints
source $::env(RC_TCL)
source $::env(PNR_HOOKS)/repair_settings.tcl
source $::env(PNR_HOOKS)/noise_cures.tcl
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement

# The registers behind the clock gates named in LATE_GATES get root buffers
# until their mean arrival at the slow corner lies LATE_GATE_OFFSET after
# that of the top's registers. They launch the memory ports' write data, whose
# hold at the ports the flat design counts from its own mean arrival, a lane
# register on another branch of the H-tree and later than the top's mean.
proc registers_behind {net} {
  set found {}
  set waiting [list $net]
  while {[llength $waiting]} {
    set net [lindex $waiting 0]
    set waiting [lrange $waiting 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend found [string map {\\ {}} [$inst getName]]/CLK
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
          lappend waiting [$output getNet]
        }
      }
    }
  }
  return $found
}

proc mean_of {arrivals pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [dict get $arrivals $pin]}]
  }
  expr {$total / [llength $pins]}
}

set late_nets {}
foreach gate $::env(LATE_GATES) {
  set inst [$block findInst $gate]
  if {$inst eq "NULL" || ![get_property [get_cells $gate] is_clock_gate]} {
    error "LATE_GATES: $gate is not a clock gate"
  }
  dict set late_nets $gate [[$inst findITerm GCLK] getNet]
}
set late_count 0
while {[dict size $late_nets]} {
  set arrivals {}
  dict for {pin time} [dict get [::clock_arrival::sinks clk] func_ss] {
    dict set arrivals [get_full_name $pin] $time
  }
  set top_mean [mean_of $arrivals [dict keys $arrivals]]
  dict for {gate net} $late_nets {
    set pins [lmap pin [registers_behind $net] {expr {[dict exists $arrivals $pin] ? $pin : [continue]}}]
    if {![llength $pins]} {
      error "LATE_GATES: no register behind $gate has an arrival"
    }
    set mean [mean_of $arrivals $pins]
    puts [format "late gates: %s, %d registers at %.1f ps, top mean %.1f ps" $gate [llength $pins] $mean $top_mean]
    if {$mean + $::env(LATE_GATE_STEP) / 2 >= $top_mean + $::env(LATE_GATE_OFFSET)} {
      dict unset late_nets $gate
      continue
    }
    incr late_count
    insert_buffer -net [$net getName] -buffer_cell $::env(HTREE_CELL) -buffer_name late_gate_$late_count -net_name late_gate_$late_count
  }
  estimate_parasitics -placement
}
puts "late gates: $late_count buffers"

# setup, then hold at both corners and in both modes
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold cells take the room kept beside the port registers, and the kit's
# delay cells, which give about three buffers' delay for 1.4 times the area of
# one. The platform bars them with its other weak cells, so the bar is lifted
# for this repair alone.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}
unset_dont_use [get_lib_cells $::env(HOLD_CELLS)]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
set_dont_use [get_lib_cells $::env(HOLD_CELLS)]

detailed_placement
check_placement -verbose

# reports
estimate_parasitics -placement
read_constraints
estimate_parasitics -placement
report_hold_cells $::env(REPORTS)/cts_hold_cells.txt
report_clock_arrivals clk $::env(REPORTS)/cts_clock.txt
report_clock_latency > $::env(REPORTS)/cts_latency.txt
report_worst_slack -max > $::env(REPORTS)/cts_wns.txt
report_tns > $::env(REPORTS)/cts_tns.txt
report_worst_slack -min > $::env(REPORTS)/cts_hold.txt
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} > $::env(REPORTS)/cts_paths.txt
report_checks -path_delay min -group_path_count 20 > $::env(REPORTS)/cts_hold_paths.txt
report_design_area > $::env(REPORTS)/cts_area.txt

# long nets onto the upper layers
set span_limit [expr {$::env(LONG_NET_SPAN) * [$block getDbUnitsPerMicron]}]
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    lappend xs [[$iterm getBBox] xMin]
  }
  foreach bterm [$net getBTerms] {
    lappend xs [[$bterm getBBox] xMin]
  }
  if {[llength $xs] > 1 && [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > $span_limit} {
    lappend long_nets [$net getName]
  }
}
source $::env(PNR_HOOKS)/long_net_routing.tcl
puts "long nets: [llength $long_nets] on $::env(LONG_NET_LAYERS)"

source $::env(FLOW_DIR)/save.tcl
