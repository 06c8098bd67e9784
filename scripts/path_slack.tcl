source flow/common/liberty.tcl
source flow/top/lane_views.tcl
read_db $::env(PATH_DB)
set ::clock_tree_built 1
source flow/common/timing.tcl
read_spef $::env(PATH_SPEF)
set_mode func

set out [open $::env(PATH_OUT) w]
set path [find_timing_paths -path_delay max -scenes func_ss \
  -from [get_cells {u_regs.u_addr_sync.sync_q[1][5]$_DFF_P_}] -to [get_cells {u_regs.capture_row_q[4]$_DFFE_PP_}]]
if {[llength $path] != 1} {
  error "path slack: the named path was not found"
}
set named [get_property $path slack]
puts $out [format "named u_regs.u_addr_sync.sync_q\[1\]\[5\] -> u_regs.capture_row_q\[4\] %.1f" $named]
foreach bit {3 4 5 6} {
  set pin [get_pins "u_regs.u_addr_sync.sync_q\\\[1\\\]\\\[$bit\\\]\$_DFF_P_/QN"]
  if {[llength $pin] != 1} {
    error "path slack: no output pin on address bit $bit"
  }
  set paths [find_timing_paths -path_delay max -scenes func_ss -through $pin -group_path_count 1000 -endpoint_path_count 1]
  if {![llength $paths]} {
    error "path slack: no path through address bit $bit"
  }
  foreach found $paths {
    set end [get_full_name [get_property $found endpoint]]
    puts $out [format "address_%d %s %.1f" $bit $end [get_property $found slack]]
  }
}
close $out

# GOAL
# PATH_MIN, where given, is the least slack in ps that the named path must keep.
if {[info exists ::env(PATH_MIN)] && $::env(PATH_MIN) ne ""} {
  if {$named < $::env(PATH_MIN)} {
    puts [format "FAIL named path: %.1f ps, goal at least %s ps" $named $::env(PATH_MIN)]
    exit 1
  }
  puts [format "PASS named path: %.1f ps, goal at least %s ps" $named $::env(PATH_MIN)]
}
