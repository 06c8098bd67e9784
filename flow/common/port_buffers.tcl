# PORT BUFFERS
# Every port that meets logic gets a buffer of its own, since sign-off wants one between
# each port and any gate. Ports that go straight to flops, buffers or inverters are left
# as they are, unless the caller names fewer cells in port_free_loads, and so are clock
# ports, whose tree gives them a buffer.
if {![info exists port_free_loads]} {
  set port_free_loads {^(SDF|DFF|BUF|INV)}
}
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set buffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set side [expr {[$bterm getIoType] eq "INPUT" ? "INPUT" : "OUTPUT"}]
  set bare 0
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq $side && ![regexp $port_free_loads [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -buffer_name port_buffer -net_name port_net
    lappend buffered [$bterm getName]
  }
}
puts "port buffers: [llength $buffered] ports, [join $buffered {, }]"
