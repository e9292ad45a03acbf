set ::clock_tree_built 1
source $::env(FLOW_DIR)/open_scenes.tcl

# extracted wires, as the router left them
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT).spef
read_spef $::env(OUTPUT).spef
read_constraints
read_spef $::env(OUTPUT).spef

# Last setup misses, mostly inputs padded for hold at global routing: the
# cells of a missing path that ECO_CELLS names go one threshold faster
# (regular to low, low to super-low), from the start of the path, until it
# meets setup, while its endpoint keeps the hold margin. Every flavour of a
# cell shares one layout, so the wires stay as routed.
set faster {R L L SL}
set swapped {}
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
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
    if {[get_property $endpoint slack_min] < $::env(HOLD_MARGIN)} {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      break
    }
    lappend swapped [get_full_name $cell]
    if {[get_property $endpoint slack_max] >= 0} {
      break
    }
  }
}
puts "setup ECO: [llength $swapped] cells one threshold faster: $swapped"

source $::env(FLOW_DIR)/save.tcl
