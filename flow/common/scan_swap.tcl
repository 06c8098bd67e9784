# SCAN FLOP SWAP
# Each plain flop becomes its kit scan twin (DFFHQNxN to SDFHxN, DFFLQNxN to SDFLxN),
# which keeps D, CLK and QN. The twins differ in pin count, so the instance is made anew
# under its old name. SE goes to the scan enable now and SI stays open until the chains
# are stitched after the first placement.
set block [ord::get_db_block]
set enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> edge size vt]} {
    continue
  }
  set twin [[ord::get_db] findMaster SDF${edge}x${size}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for $master ([$inst getName])"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $enable_net
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped to scan flops"

set plain [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]
if {[llength $plain]} {
  puts "scan: [llength $plain] flops without a scan twin stay outside the chains"
}
