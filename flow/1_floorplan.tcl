source $::env(FLOW_DIR)/open.tcl

source $::env(PLAN_DIR)/floorplan.tcl
source $::env(FLOW_DIR)/tracks.tcl

# scan flops
# Every plain flop becomes the scan flop of the same drive and threshold. ASAP7
# has no scan flop with a reset or a true output, so synthesis keeps to DFFHQN.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach pin {CLK D QN} {
    lappend pins $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $pins {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan flops: $swapped"

source $::env(FLOW_DIR)/save.tcl
