set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_scenes.tcl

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
      if {[get_property $pin slack_max] < $::env(ECO_SETUP_MARGIN)} {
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
        if {[get_property $endpoint slack_min] >= $::env(ECO_HOLD_TARGET) && [get_property $pin slack_max] >= $::env(ECO_SETUP_MARGIN) \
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
