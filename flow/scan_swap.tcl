# SCAN FLOP SWAP
# Each DFFHQN becomes the SDFH of the same drive under the same name. SDFH has
# only QN, like the flop it replaces, so the functional nets carry over as
# they are. SE and SI are joined when the chains are stitched.
set block [ord::get_db_block]
set twins {}
foreach {plain scan} $scan_flops {
  dict set twins $plain [[ord::get_db] findMaster $scan]
}

set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} continue
  set name [$inst getName]
  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [dict get $twins $master] $name]
  dict for {term net} $nets {
    if {$net ne "NULL"} { [$flop findITerm $term] connect $net }
  }
  incr swapped
}

set plain_left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} { incr plain_left }
}
puts "scan: $swapped flops swapped for their scan twins, $plain_left plain registers left"
if {$plain_left} { error "scan: $plain_left registers have no scan twin" }
global_connect
