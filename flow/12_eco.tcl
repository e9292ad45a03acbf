set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_scenes.tcl

# The setup that a cell's output must keep when a hold repair slows it:
# ECO_SETUP_MARGIN, or on a path from a port that ECO_TRIM_PORTS names
# ECO_PORT_HOLD_SETUP if that is more, since flat timing reads those inputs'
# setup a few picoseconds below the top's own.
proc hold_setup_floor {path} {
  set start [get_full_name [get_property $path startpoint]]
  foreach pattern $::env(ECO_TRIM_PORTS) {
    if {[string match $pattern $start] && [llength [get_ports -quiet $start]]} {
      return [expr {max($::env(ECO_SETUP_MARGIN), $::env(ECO_PORT_HOLD_SETUP))}]
    }
  }
  return $::env(ECO_SETUP_MARGIN)
}

# Clock buffers with ECO_CLOCK_CLUSTER_COUNT others within
# ECO_CLOCK_CLUSTER_RADIUS of their centre move apart, to keep
# ECO_CLOCK_CLUSTER_PADDING free sites on each side. Cells within twice that
# radius may shift to make room, every other cell stays, and the nets of the
# cells that moved are routed again. Such a close group draws more current
# than the rails between two straps carry within the static IR drop's share.
if {$::env(ECO_CLOCK_CLUSTER_PADDING) > 0} {
  set block [ord::get_db_block]
  set radius [expr {$::env(ECO_CLOCK_CLUSTER_RADIUS) * [$block getDbUnitsPerMicron]}]
  set centres {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $::env(CTS_BUFFERS)} {
      continue
    }
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm getIoType] eq "OUTPUT" ? [$iterm getNet] : [continue]}}] 0]
    if {$output ne "" && $output ne "NULL" && [$output getSigType] eq "CLOCK"} {
      set box [$inst getBBox]
      lappend centres [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  set clustered {}
  foreach centre $centres {
    lassign $centre inst x y
    set near -1
    foreach other $centres {
      if {hypot([lindex $other 1] - $x, [lindex $other 2] - $y) <= $radius} {
        incr near
      }
    }
    if {$near >= $::env(ECO_CLOCK_CLUSTER_COUNT)} {
      lappend clustered $inst
    }
  }
  global_route -start_incremental
  set locked {}
  set places {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    dict set places $inst [$inst getLocation]
    set near 0
    foreach centre $clustered {
      set box [$centre getBBox]
      if {hypot(([$box xMin] + [$box xMax]) / 2 - $x, ([$box yMin] + [$box yMax]) / 2 - $y) <= 2 * $radius} {
        set near 1
        break
      }
    }
    if {!$near} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -instances [get_cells [lmap inst $clustered {$inst getName}]] \
    -left $::env(ECO_CLOCK_CLUSTER_PADDING) -right $::env(ECO_CLOCK_CLUSTER_PADDING)
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  dict for {inst place} $places {
    if {[$inst getLocation] eq $place} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/eco_cluster_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  puts "clock clusters: [llength $clustered] of [llength $centres] clock buffers moved apart, $moved cells moved in all: [join [lmap inst $clustered {$inst getName}] {, }]"
}

# Hold cells that the extracted wires no longer need. The repairs before
# routing padded hold on estimated wires and an estimated tree. Hold buffers
# (instances named hold*) hang in trees, each below the hold buffer that
# drives its input, and a path through a buffer runs through its ancestors
# and some of its descendants. Taking a buffer out costs those paths its
# delay, the cell's alone at the early corner, since its output's wire comes
# back in the joined net. Buffers go, most area for delay first, while the
# buffer, its ancestors and its descendants each keep ECO_RELEASE_HOLD of
# hold at their outputs less what was taken out around them, and where the
# driver of the buffer's input keeps ECO_RELEASE_SETUP of setup.
if {$::env(ECO_RELEASE_HOLD) > 0} {
  set block [ord::get_db_block]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OUTPUT).spef
  read_spef $::env(OUTPUT).spef
  read_constraints
  read_spef $::env(OUTPUT).spef
  set buffers {}
  foreach cell [get_cells hold*] {
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    if {![regexp {^hold\d+$} $name] || ![regexp {^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_} $master]} {
      continue
    }
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set in_net [get_nets -of_objects $input]
    set out_net [get_nets -of_objects $output]
    if {[llength $in_net] != 1 || [llength $out_net] != 1 || [llength [get_ports -quiet -of_objects $out_net]]} {
      continue
    }
    set loads [get_pins -of_objects $out_net -filter "direction == input"]
    set slack [get_property $output slack_min]
    if {![llength $loads] || ![string is double -strict $slack]} {
      continue
    }
    set delay 0.0
    foreach edge {rise fall} {
      set from [get_property $input arrival_min_$edge]
      set to [get_property $output arrival_min_$edge]
      if {![string is double -strict $from] || ![string is double -strict $to]} {
        set delay 1e30
      } else {
        set delay [expr {max($delay, $to - $from)}]
      }
    }
    set driver [get_pins -quiet -of_objects $in_net -filter "direction == output"]
    set setup [expr {[llength $driver] == 1 ? [get_property $driver slack_max] : 1e30}]
    if {![string is double -strict $setup]} {
      set setup 1e30
    }
    set feeder [expr {[llength $driver] == 1 ? [get_full_name [get_cells -of_objects $driver]] : ""}]
    dict set buffers $name [dict create slack $slack delay $delay setup $setup feeder $feeder \
      area [get_property [lindex [get_lib_cells */$master] 0] area]]
  }
  # each buffer's budget is the hold at its output above ECO_RELEASE_HOLD
  set children {}
  dict for {name info} $buffers {
    set feeder [dict get $info feeder]
    if {[dict exists $buffers $feeder]} {
      dict lappend children $feeder $name
    } else {
      dict set buffers $name feeder ""
    }
  }
  set budget {}
  dict for {name info} $buffers {
    dict set budget $name [expr {[dict get $info slack] - $::env(ECO_RELEASE_HOLD)}]
  }
  set chosen {}
  set released_area 0.0
  set order [lsort -real -decreasing -index 0 [lmap name [dict keys $buffers] {
    set info [dict get $buffers $name]
    list [expr {[dict get $info area] / max([dict get $info delay], 1.0)}] $name
  }]]
  foreach entry $order {
    set name [lindex $entry 1]
    set info [dict get $buffers $name]
    set delay [dict get $info delay]
    if {[dict get $info setup] < $::env(ECO_RELEASE_SETUP)} {
      continue
    }
    set related [list $name]
    for {set up [dict get $info feeder]} {$up ne ""} {set up [dict get $buffers $up feeder]} {
      lappend related $up
    }
    set stack [expr {[dict exists $children $name] ? [dict get $children $name] : {}}]
    while {[llength $stack]} {
      set stack [lassign $stack down]
      lappend related $down
      if {[dict exists $children $down]} {
        lappend stack {*}[dict get $children $down]
      }
    }
    set fits 1
    foreach other $related {
      if {[dict get $budget $other] < $delay} {
        set fits 0
        break
      }
    }
    if {$fits} {
      foreach other $related {
        dict set budget $other [expr {[dict get $budget $other] - $delay}]
      }
      lappend chosen $name
      set released_area [expr {$released_area + [dict get $info area]}]
    }
  }
  puts "hold release: [llength $chosen] of [dict size $buffers] hold buffers chosen, [format %.1f $released_area] um2"
  global_route -start_incremental
  set joined {}
  foreach name $chosen {
    set inst [$block findInst $name]
    set input ""
    set output ""
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm getIoType] eq "INPUT"} {
        set input $iterm
      } elseif {[$iterm getIoType] eq "OUTPUT"} {
        set output $iterm
      }
    }
    set in_net [$input getNet]
    set out_net [$output getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $in_net
      }
    }
    $input disconnect
    $output disconnect
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out_net
    dict set joined [$in_net getName] 1
  }
  foreach name [dict keys $joined] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/eco_release_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
  puts "hold release: [llength $chosen] hold buffers taken out, [dict size $joined] nets routed again"

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OUTPUT).spef
  read_spef $::env(OUTPUT).spef
  read_constraints
  read_spef $::env(OUTPUT).spef

  # Hold buffers that keep ECO_RELEASE_HOLD of hold at their outputs take the
  # smallest hold buffer or buffer, of any threshold, that keeps that hold,
  # the output's setup or ECO_RELEASE_SETUP, whichever is less, an output
  # slew of at most ECO_RELEASE_SLEW or what it had, and the design's worst
  # slacks. Only these cells move, and their nets are routed again.
  global_route -start_incremental
  set smaller_cells {}
  set worst_setup [sta::worst_slack_cmd max]
  set worst_hold [sta::worst_slack_cmd min]
  set smaller 0
  set saved 0.0
  set small [lsort -real -index 0 [lmap cell [get_lib_cells [list */HB*xp67_ASAP7_75t_* */BUFx2_ASAP7_75t_*]] {
    list [get_property $cell area] [get_property $cell name]
  }]]
  set cells [lmap cell [get_cells hold*] {
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set slack [get_property $output slack_min]
    expr {[regexp {^hold\d+$} [get_full_name $cell]] && [string is double -strict $slack] && $slack >= $::env(ECO_RELEASE_HOLD) ? [list $slack $cell] : [continue]}
  }]
  foreach entry [lsort -real -decreasing -index 0 $cells] {
    set cell [lindex $entry 1]
    set master [get_property $cell ref_name]
    if {![regexp {^(BUFx\d+f?|HB\dxp67)_ASAP7_75t_} $master]} {
      continue
    }
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    set setup_floor [expr {min([get_property $output slack_max], $::env(ECO_RELEASE_SETUP))}]
    set slew_limit [expr {max([get_property $output slew_max_rise], [get_property $output slew_max_fall], $::env(ECO_RELEASE_SLEW))}]
    set choice {}
    foreach candidate $small {
      lassign $candidate candidate_area name
      if {$candidate_area >= $area} {
        break
      }
      replace_cell $cell [lindex [get_lib_cells */$name] 0]
      if {[get_property $output slack_min] >= $::env(ECO_RELEASE_HOLD) && [get_property $output slack_max] >= $setup_floor \
          && max([get_property $output slew_max_rise], [get_property $output slew_max_fall]) <= $slew_limit \
          && [sta::worst_slack_cmd max] >= $worst_setup && [sta::worst_slack_cmd min] >= min($worst_hold, 0)} {
        set choice $name
        break
      }
    }
    replace_cell $cell [lindex [get_lib_cells */[expr {$choice eq "" ? $master : $choice}]] 0]
    if {$choice ne ""} {
      incr smaller
      set saved [expr {$saved + $area - [get_property [lindex [get_lib_cells */$choice] 0] area]}]
      lappend smaller_cells [get_full_name $cell]
      foreach net [get_nets -of_objects [get_pins -of_objects $cell]] {
        set wire [[$block findNet [get_full_name $net]] getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  puts "hold area ECO: $smaller hold buffers made smaller, [format %.1f $saved] um2 saved, worst setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, worst hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
  set smaller_sorted [lsort $smaller_cells]

  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $smaller_sorted [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS)/eco_smaller_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)

  # Joined nets and the smaller cells' nets are routed anew, and their other
  # loads can lose wire delay that the choices above did not count, so hold
  # is repaired on the extracted wires to ECO_RELEASE_REPAIR, where it misses.
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OUTPUT).spef
  read_spef $::env(OUTPUT).spef
  read_constraints
  read_spef $::env(OUTPUT).spef
  puts "hold release: worst setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, worst hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps before the repair"
  source $::env(PNR_HOOKS)/release_repair.tcl
}

# extracted wires, as the router left them
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT).spef
read_spef $::env(OUTPUT).spef
read_constraints
read_spef $::env(OUTPUT).spef

# Last setup misses, mostly inputs padded for hold at global routing: the
# cells of a path with less than ECO_SETUP_TARGET of setup that ECO_CELLS
# names go one threshold faster (regular to low, low to super-low), from the
# start of the path, until it has that target, while its endpoint keeps the
# hold margin. Every flavour of a
# cell shares one layout, so the wires stay as routed.
# With ECO_HOLD_AT = pins the hold margin is asked of the swapped cell's
# output, which every path through the cell shares, and a cell that breaks
# it is put back while the walk goes on along the path.
proc swap_faster {label} {
  set faster {R L L SL}
  set swapped {}
  for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
    set count [llength $swapped]
    foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_TARGET) -group_path_count 1000 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} {
          continue
        }
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {![regexp $::env(ECO_CELLS) $master] || ![regexp {^(\w+)_ASAP7_75t_(R|L)$} $master -> base vt]} {
          continue
        }
        replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_[dict get $faster $vt]] 0]
        if {$::env(ECO_HOLD_AT) eq "pins"} {
          if {[get_property $pin slack_min] < $::env(ECO_HOLD_MARGIN)} {
            replace_cell $cell [lindex [get_lib_cells */$master] 0]
            continue
          }
        } elseif {[get_property $endpoint slack_min] < $::env(ECO_HOLD_MARGIN)} {
          replace_cell $cell [lindex [get_lib_cells */$master] 0]
          break
        }
        lappend swapped [get_full_name $cell]
        if {[get_property $endpoint slack_max] >= $::env(ECO_SETUP_TARGET)} {
          break
        }
      }
    }
    puts "$label round $round: [expr {[llength $swapped] - $count}] cells, worst setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps"
  }
  puts "$label: [llength $swapped] cells one threshold faster: $swapped"
}

swap_faster "setup ECO"

# Hold misses that a buffer would turn into setup misses, such as inputs
# between a late clock at the fast corner and the ports' early reference:
# with ECO_HOLD_SWAPS = 1 the cells of such a path go one threshold slower
# (super-low to low, low to regular) while each keeps ECO_SETUP_MARGIN of
# setup at its output, until the endpoint has ECO_HOLD_TARGET of hold.
set slower {SL L L R}
set slowed {}
if {$::env(ECO_HOLD_SWAPS)} {
  foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_TARGET) -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set floor [hold_setup_floor $path]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^(\w+)_ASAP7_75t_(SL|L)$} $master -> base vt] || [regexp {^(SDF|DFF|ICG|DLL|DHL)} $base]} {
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_[dict get $slower $vt]] 0]
      if {[get_property $pin slack_max] < $floor} {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        continue
      }
      lappend slowed [get_full_name $cell]
      if {[get_property $endpoint slack_min] >= $::env(ECO_HOLD_TARGET)} {
        break
      }
    }
  }
  puts "hold ECO: [llength $slowed] cells one threshold slower, worst hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps: $slowed"
}

# Hold misses left where every cell of the path is already at the slowest
# threshold: with ECO_HOLD_SIZING = 1 a cell of the path takes the smallest
# other size of its family (for a buffer, a delay cell too) that fits in its
# place, since the rows near the ports have little room to spare, at its own
# threshold, or with ECO_HOLD_SIZING = 2 at any threshold, which gives finer
# steps where setup and hold leave a narrow window. A candidate's area is at
# most ECO_HOLD_SIZING_AREA times the cell's. The choice gives the
# endpoint ECO_HOLD_TARGET of hold, keeps ECO_SETUP_MARGIN of setup at the
# cell's output and leaves the worst setup and hold slack of the design as
# they were. Only the resized cells move, with the others locked, and only
# their nets are routed again.
set resized {}
set sizing [expr {$::env(ECO_SETUP_SIZING) || $::env(ECO_HOLD_SIZING) || [llength $::env(ECO_TRIM_PORTS)]}]
if {$sizing} {
  set block [ord::get_db_block]
  global_route -start_incremental
}

# Setup misses left on paths whose cells are at the fastest threshold, such
# as an input whose long wire to its register hangs on a small buffer: with
# ECO_SETUP_SIZING = 1 the cells of the path may take a larger size of their
# family at their own threshold, up to ECO_SETUP_SIZING_AREA times their
# area. In each step the one change that gains the endpoint most is made,
# until it has ECO_SETUP_TARGET, while the changed cell's output keeps
# ECO_HOLD_MARGIN of hold (or what it had, if less) and the design's worst
# hold does not get worse.
if {$::env(ECO_SETUP_SIZING)} {
  set worst_hold [sta::worst_slack_cmd min]
  set grown [dict create]
  foreach path [find_timing_paths -path_delay max -slack_max $::env(ECO_SETUP_TARGET) -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      if {![regexp {^([A-Z]+[0-9]*)x\w+_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> family vt] \
          || [regexp {^(SDF|DFF|ICG|DLL|DHL)} $family]} {
        continue
      }
      lappend cells [list $cell $pin $family $vt]
    }
    for {set step 0} {$step < 4 && [get_property $endpoint slack_max] < $::env(ECO_SETUP_TARGET)} {incr step} {
      set best [expr {[get_property $endpoint slack_max] + 0.5}]
      set change {}
      foreach entry $cells {
        lassign $entry cell pin family vt
        set master [get_property $cell ref_name]
        set name [get_full_name $cell]
        set first [expr {[dict exists $grown $name] ? [dict get $grown $name] : $master}]
        set area [get_property [lindex [get_lib_cells */$master] 0] area]
        set limit [expr {[get_property [lindex [get_lib_cells */$first] 0] area] * $::env(ECO_SETUP_SIZING_AREA)}]
        set hold [expr {min([get_property $pin slack_min], $::env(ECO_HOLD_MARGIN))}]
        foreach candidate [lsort -real -index 0 [lmap c [get_lib_cells */${family}x*_ASAP7_75t_$vt] {list [get_property $c area] $c}]] {
          if {[lindex $candidate 0] <= $area || [lindex $candidate 0] > $limit} {
            continue
          }
          replace_cell $cell [lindex $candidate 1]
          set slack [get_property $endpoint slack_max]
          if {$slack > $best && [get_property $pin slack_min] >= $hold && [sta::worst_slack_cmd min] >= min($worst_hold, 0)} {
            set best $slack
            set change [list $cell [get_property [lindex $candidate 1] name] $first]
          }
        }
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      }
      if {$change eq ""} {
        break
      }
      lassign $change cell choice first
      replace_cell $cell [lindex [get_lib_cells */$choice] 0]
      dict set grown [get_full_name $cell] $first
    }
  }
  dict for {name first} $grown {
    set cell [get_cells $name]
    lappend resized "$name $first [get_property $cell ref_name]"
    foreach net [get_nets -of_objects [get_pins -of_objects $cell]] {
      set wire [[$block findNet [get_full_name $net]] getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  puts "setup ECO: [llength $resized] cells resized, worst setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, worst hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps: [join $resized {, }]"
}

if {$::env(ECO_HOLD_SIZING)} {
  set worst_setup [sta::worst_slack_cmd max]
  set worst_hold [sta::worst_slack_cmd min]
  foreach path [find_timing_paths -path_delay min -slack_max $::env(ECO_HOLD_TARGET) -group_path_count 1000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set floor [hold_setup_floor $path]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^([A-Z]+[0-9]*)x\w+_ASAP7_75t_(R|L|SL)$} $master -> family vt] || [regexp {^(SDF|DFF|ICG|DLL|DHL)} $family]} {
        continue
      }
      set flavours [list $vt]
      if {$::env(ECO_HOLD_SIZING) == 2} {
        set flavours {R L SL}
      }
      set candidates {}
      foreach flavour $flavours {
        lappend candidates {*}[get_lib_cells */${family}x*_ASAP7_75t_$flavour]
        if {$family eq "BUF"} {
          lappend candidates {*}[get_lib_cells */HB*_ASAP7_75t_$flavour]
        }
      }
      set choice {}
      set area [get_property [lindex [get_lib_cells */$master] 0] area]
      foreach candidate [lsort -real -index 0 [lmap c $candidates {list [get_property $c area] $c}]] {
        set alternative [lindex $candidate 1]
        if {[get_property $alternative name] eq $master || [lindex $candidate 0] > $area * $::env(ECO_HOLD_SIZING_AREA)} {
          continue
        }
        replace_cell $cell $alternative
        if {[get_property $endpoint slack_min] >= $::env(ECO_HOLD_TARGET) && [get_property $pin slack_max] >= $floor \
            && [sta::worst_slack_cmd max] >= $worst_setup && [sta::worst_slack_cmd min] >= min($worst_hold, 0)} {
          set choice [get_property $alternative name]
          break
        }
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
      }
      if {$choice ne ""} {
        lappend resized "[get_full_name $cell] $master $choice"
        foreach net [get_nets -of_objects [get_pins -of_objects $cell]] {
          set wire [[$block findNet [get_full_name $net]] getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
          }
        }
        break
      }
    }
  }
}

# Input paths from the ports that ECO_TRIM_PORTS names, with less than
# ECO_TRIM_SETUP of setup: along the path, each cell takes the faster
# threshold, or a hold repair's cell the faster hold buffer or buffer of no
# larger area, that gains the endpoint most while the endpoint and the
# cell's output keep ECO_TRIM_HOLD of hold, until the endpoint has that
# setup. The repairs before routing padded some of these inputs for hold
# beyond what the routed wires ask.
if {[llength $::env(ECO_TRIM_PORTS)]} {
  set worst_hold [sta::worst_slack_cmd min]
  set trimmed 0
  set ports [get_ports -filter "direction == input" $::env(ECO_TRIM_PORTS)]
  set faster [lsort -unique [lmap cell [get_lib_cells [list */HB*xp67_ASAP7_75t_* */BUFx2_ASAP7_75t_*]] {get_property $cell name}]]
  foreach path [find_timing_paths -from $ports -path_delay max -slack_max $::env(ECO_TRIM_SETUP) -group_path_count 10000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [get_property $endpoint slack_max] >= $::env(ECO_TRIM_SETUP)} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^(\w+)_ASAP7_75t_(R|L|SL)$} $master -> base vt] || [regexp {^(SDF|DFF|ICG|DLL|DHL)} $base]} {
        continue
      }
      set candidates [lmap flavour {SL L} {expr {$flavour eq $vt ? [break] : "${base}_ASAP7_75t_$flavour"}}]
      if {[regexp {^hold\d+$} [get_full_name $cell]] && [regexp {^(HB\dxp67|BUFx\d+f?)$} $base]} {
        lappend candidates {*}$faster
      }
      set area [get_property [lindex [get_lib_cells */$master] 0] area]
      set best [get_property $endpoint slack_max]
      set choice {}
      foreach name $candidates {
        set alternative [lindex [get_lib_cells */$name] 0]
        if {$name eq $master || [get_property $alternative area] > $area} {
          continue
        }
        replace_cell $cell $alternative
        set slack [get_property $endpoint slack_max]
        if {$slack > $best && [get_property $endpoint slack_min] >= $::env(ECO_TRIM_HOLD) \
            && [get_property $pin slack_min] >= $::env(ECO_TRIM_HOLD) && [sta::worst_slack_cmd min] >= min($worst_hold, 0)} {
          set best $slack
          set choice $name
        }
      }
      replace_cell $cell [lindex [get_lib_cells */[expr {$choice eq "" ? $master : $choice}]] 0]
      if {$choice ne ""} {
        incr trimmed
        lappend resized "[get_full_name $cell] $master $choice"
        foreach net [get_nets -of_objects [get_pins -of_objects $cell]] {
          set wire [[$block findNet [get_full_name $net]] getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
          }
        }
      }
    }
  }
  puts "trim ECO: $trimmed cells made faster, worst setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, worst hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
}

# Input paths from the ports that ECO_TRIM_PORTS names, with less than
# ECO_PORT_HOLD_TARGET of hold: from the endpoint back, a cell of the path
# takes the smallest cell of its family at any threshold, or a hold repair's
# cell any hold buffer, of at most ECO_HOLD_SIZING_AREA times its area, that
# gives the endpoint the target while the endpoint keeps its setup or
# ECO_PORT_HOLD_SETUP, whichever is less, and the cell's output what
# hold_setup_floor asks. Where none reaches the target, the one that gains most
# hold under the same terms is kept and the next cell is tried. The flat
# design counts the inputs from a register other than the top's own
# reference, at FF earlier than it.
if {[llength $::env(ECO_TRIM_PORTS)] && $::env(ECO_PORT_HOLD_TARGET) > 0} {
  set worst_setup [sta::worst_slack_cmd max]
  set worst_hold [sta::worst_slack_cmd min]
  set padded 0
  set ports [get_ports -filter "direction == input" $::env(ECO_TRIM_PORTS)]
  set hold_buffers [lsort -unique [lmap cell [get_lib_cells */HB*xp67_ASAP7_75t_*] {get_property $cell name}]]
  foreach path [find_timing_paths -from $ports -path_delay min -slack_max $::env(ECO_PORT_HOLD_TARGET) -group_path_count 10000 -endpoint_path_count 1] {
    set endpoint [get_property $path endpoint]
    set setup_floor [expr {min([get_property $endpoint slack_max], $::env(ECO_PORT_HOLD_SETUP))}]
    set pin_floor [hold_setup_floor $path]
    foreach point [lreverse [get_property $path points]] {
      set pin [get_property $point pin]
      set before [get_property $endpoint slack_min]
      if {[get_property $pin direction] ne "output" || $before >= $::env(ECO_PORT_HOLD_TARGET)} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set master [get_property $cell ref_name]
      if {![regexp {^(([A-Z]+[0-9]*)x\w+)_ASAP7_75t_(R|L|SL)$} $master -> base family vt] || [regexp {^(SDF|DFF|ICG|DLL|DHL)} $family]} {
        continue
      }
      set names [lmap flavour {R L SL} {lindex [lmap c [get_lib_cells */${family}x*_ASAP7_75t_$flavour] {get_property $c name}]}]
      set names [concat {*}$names]
      if {[regexp {^hold\d+$} [get_full_name $cell]]} {
        lappend names {*}$hold_buffers
      }
      set area [get_property [lindex [get_lib_cells */$master] 0] area]
      set choice {}
      set best $before
      foreach candidate [lsort -real -index 0 [lmap name [lsort -unique $names] {list [get_property [lindex [get_lib_cells */$name] 0] area] $name}]] {
        set name [lindex $candidate 1]
        if {$name eq $master || [lindex $candidate 0] > $area * $::env(ECO_HOLD_SIZING_AREA)} {
          continue
        }
        replace_cell $cell [lindex [get_lib_cells */$name] 0]
        set hold [get_property $endpoint slack_min]
        if {$hold > $best && [get_property $endpoint slack_max] >= $setup_floor && [get_property $pin slack_max] >= $pin_floor \
            && [sta::worst_slack_cmd max] >= $worst_setup && [sta::worst_slack_cmd min] >= min($worst_hold, 0)} {
          set best $hold
          set choice $name
          if {$hold >= $::env(ECO_PORT_HOLD_TARGET)} {
            break
          }
        }
      }
      replace_cell $cell [lindex [get_lib_cells */[expr {$choice eq "" ? $master : $choice}]] 0]
      if {$choice ne ""} {
        incr padded
        lappend resized "[get_full_name $cell] $master $choice"
        foreach net [get_nets -of_objects [get_pins -of_objects $cell]] {
          set wire [[$block findNet [get_full_name $net]] getWire]
          if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
          }
        }
      }
    }
    puts "port hold ECO: [get_full_name [get_property $path startpoint]] to [get_full_name $endpoint]: [format %.2f [get_property $endpoint slack_min]] ps of hold, [format %.2f [get_property $endpoint slack_max]] ps of setup"
  }
  puts "port hold ECO: $padded cells resized, worst setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, worst hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
}

if {$sizing} {
  if {[llength $resized]} {
    set moving [lmap entry $resized {lindex $entry 0}]
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $moving [$inst getName]] < 0} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  global_route -end_incremental
  if {[llength $resized]} {
    detailed_route -output_drc $::env(REPORTS)/eco_drc.rpt \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(OUTPUT).spef
    if {$::env(ECO_SETUP_SIZING)} {
      # the resized cells' new wires can cost a path a few picoseconds
      # against the estimate, so the threshold swaps run again on them
      read_spef $::env(OUTPUT).spef
      swap_faster "setup ECO after resizing"
    }
  }
  puts "ECO: [llength $resized] cells resized in all, worst setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, worst hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps: [join $resized {, }]"
}

# Input paths from the ports that ECO_TRIM_PORTS names that still have less
# than ECO_PORT_INSERT_BELOW of hold once routed, where no cell of the path
# could take a slower size: a hold buffer goes in before the endpoint, the
# fastest of BUFx2 and the hold buffers, from the super-low threshold up,
# that gives the endpoint the target while it keeps ECO_PORT_HOLD_SETUP of
# setup, or else the one with most hold that keeps it. Each try is placed,
# routed and extracted before it is timed, since a pin that the extracted
# wires do not hold is timed far off.
proc port_hold_extract {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(OUTPUT).spef
  read_spef $::env(OUTPUT).spef
  read_constraints
  read_spef $::env(OUTPUT).spef
}
proc port_hold_place {inst} {
  set block [ord::get_db_block]
  set locked {}
  foreach other [$block getInsts] {
    if {$other ne $inst && [$other getPlacementStatus] eq "PLACED"} {
      $other setPlacementStatus LOCKED
      lappend locked $other
    }
  }
  detailed_placement
  foreach other $locked {
    $other setPlacementStatus PLACED
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
if {[llength $::env(ECO_TRIM_PORTS)] && $::env(ECO_PORT_INSERT_BELOW) > 0} {
  set block [ord::get_db_block]
  port_hold_extract
  set ports [get_ports -filter "direction == input" $::env(ECO_TRIM_PORTS)]
  set short [lsort -unique [lmap path [find_timing_paths -from $ports -path_delay min -slack_max $::env(ECO_PORT_INSERT_BELOW) -group_path_count 10000 -endpoint_path_count 1] {
    get_full_name [get_property $path endpoint]
  }]]
  set candidates {}
  foreach vt {SL L R} {
    foreach base {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
      lappend candidates ${base}_ASAP7_75t_$vt
    }
  }
  set candidates [lmap name $candidates {expr {[llength [get_lib_cells -quiet */$name]] ? $name : [continue]}}]
  set index 0
  set inserted 0
  foreach name $short {
    set endpoint [get_pins $name]
    set before [get_property $endpoint slack_min]
    set setup_before [get_property $endpoint slack_max]
    if {$before >= $::env(ECO_PORT_INSERT_BELOW)} {
      continue
    }
    global_route -start_incremental
    set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */[lindex $candidates 0]] 0] -load_pins $endpoint \
      -buffer_name hold_port$index -net_name hold_port_net$index]
    incr index
    incr inserted
    set inst [$block findInst [get_full_name $buffer]]
    set tried {}
    set choice ""
    foreach candidate $candidates {
      if {[llength $tried]} {
        global_route -start_incremental
        replace_cell $buffer [lindex [get_lib_cells */$candidate] 0]
      }
      port_hold_place $inst
      global_route -end_incremental
      detailed_route -output_drc $::env(REPORTS)/eco_port_hold_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
      port_hold_extract
      set endpoint [get_pins $name]
      set hold [get_property $endpoint slack_min]
      set setup [get_property $endpoint slack_max]
      lappend tried [list $candidate $hold $setup]
      puts "port hold buffer: $name with $candidate: [format %.2f $hold] ps of hold, [format %.2f $setup] ps of setup"
      if {$setup < $::env(ECO_PORT_HOLD_SETUP) || $hold >= $::env(ECO_PORT_HOLD_TARGET)} {
        break
      }
    }
    # the try that reached the target with the setup kept, or the one with
    # most hold that kept the setup
    set best ""
    foreach try $tried {
      lassign $try candidate hold setup
      if {$setup >= $::env(ECO_PORT_HOLD_SETUP) && ($best eq "" || $hold > [lindex $best 1])} {
        set best $try
      }
      if {$setup >= $::env(ECO_PORT_HOLD_SETUP) && $hold >= $::env(ECO_PORT_HOLD_TARGET)} {
        set best $try
        break
      }
    }
    if {$best eq "" || [lindex $best 1] <= $before} {
      error "port hold buffer: no buffer before $name keeps $::env(ECO_PORT_HOLD_SETUP) ps of setup and gains hold over [format %.2f $before] ps (setup [format %.2f $setup_before] ps): $tried"
    }
    if {[lindex $best 0] ne [lindex $tried end 0]} {
      global_route -start_incremental
      replace_cell $buffer [lindex [get_lib_cells */[lindex $best 0]] 0]
      port_hold_place $inst
      global_route -end_incremental
      detailed_route -output_drc $::env(REPORTS)/eco_port_hold_drc.rpt \
        -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)
      port_hold_extract
    }
    puts "port hold buffer: [lindex $best 0] before $name, [format %.2f [get_property [get_pins $name] slack_min]] ps of hold, [format %.2f [get_property [get_pins $name] slack_max]] ps of setup"
  }
  puts "port hold buffers: $inserted inserted, worst setup [format %.2f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps, worst hold [format %.2f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps"
}

# Clock gates named in ECO_FAST_GATES, whose subtrees came out late against
# the level's mean register arrival in the tap report, go to the super-low
# threshold. A gate keeps its footprint, so the wires stay as routed.
foreach name $::env(ECO_FAST_GATES) {
  set cell [get_cells [string map {[ \\[ ] \\]} $name]]
  if {![regexp {^(ICG\w+)_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> base vt]} {
    error "ECO_FAST_GATES: $name is not a clock gate"
  }
  replace_cell $cell [lindex [get_lib_cells */${base}_ASAP7_75t_SL] 0]
  puts "clock gate $name: ${base}_ASAP7_75t_$vt to ${base}_ASAP7_75t_SL"
}

source $::env(FLOW_DIR)/save.tcl
