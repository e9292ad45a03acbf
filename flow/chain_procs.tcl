set block [ord::get_db_block]

proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "scan_[$inst getName]"]
    $pin connect $net
  }
  return $net
}

# a scan input that the RTL leaves unread has no net yet
proc chain_start {port first} {
  set pin [$::block findBTerm $port]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $port]
    $pin connect $net
  }
  [[$::block findInst $first] findITerm SI] connect $net
}

proc chain_link {previous next} {
  set net [output_net [$::block findInst $previous]]
  [[$::block findInst $next] findITerm SI] connect $net
}

# the scan output is tied low in the netlist through a buffer, which now takes the chain
proc chain_end {last port} {
  set net [output_net [$::block findInst $last]]
  set driver ""
  foreach pin [[[$::block findBTerm $port] getNet] getITerms] {
    if {[$pin isOutputSignal]} {
      set driver [$pin getInst]
    }
  }
  set input [$driver findITerm A]
  set tie [$input getNet]
  $input connect $net
  if {[llength [$tie getITerms]] == 1} {
    set cell [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $tie
  }
}
