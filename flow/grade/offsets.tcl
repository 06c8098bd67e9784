# SCHEDULED OFFSETS
# Each group names its registers by pattern, the offset over the balanced tree that it
# takes at SS, and the path that calls for it. The step finds the group's clock pins by
# query, hangs them on a chain of buffers on each leaf net, and writes what it did to
# offsets.rpt beside the database.
set offset_groups {
  coefficients {u_engine.u_coefficients.coefficient_re_q* u_engine.u_coefficients.coefficient_im_q*} 30
  {the tap load from the tap banks' read valid and the sequencer reaches the coefficients across the die}
  read_data {u_regs.ack_rdata_q*} 50
  {the register read mux gathers from every unit of the die, and the held word leaves only through a bounded crossing}
  products {u_engine.u_multiply.product_re* u_engine.u_multiply.product_im*} 24
  {the multiplier's adding stage misses where the gradient ring behind it has slack}
}
# Buffers from the fastest to the slowest. A stage starts with the fastest and steps to
# slower ones until the group's mean arrival is within 6 ps of its target; only when the
# slowest falls short does the group get another stage.
set offset_cells {BUFx16f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx6f_ASAP7_75t_R
  BUFx5_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}

# Mean late arrival at SS of a list of clock pins.
proc offset_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene func_ss -digits 3 $pin}
    set at [string first "(clk_dsp ^) r " $text]
    if {$at < 0 || [scan [string range $text [expr {$at + 14}] end] %f:%f early late] != 2} {
      error "offsets: no clk_dsp arrival at [get_full_name $pin]"
    }
    set total [expr {$total + $late}]
  }
  expr {$total / [llength $pins]}
}

set report [open $::env(RESULTS)/offsets.rpt w]
puts $report "group, registers, leaf nets, stages, cells, target (ps), arrival before (ps), after (ps), reason"
foreach {name patterns target reason} $offset_groups {
  set registers [get_cells -quiet $patterns]
  if {![llength $registers]} {
    error "offsets: group $name matches no register"
  }
  set pins [get_pins -of_objects $registers -filter "name == CLK"]
  if {[llength $pins] != [llength $registers]} {
    error "offsets: group $name has [llength $registers] registers but [llength $pins] clock pins"
  }
  set before [offset_arrival $pins]

  # Each leaf net's share of the group moves together.
  set leaves [dict create]
  foreach pin $pins {
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  set stages 0
  set after $before
  set chosen {}
  while {$after - $before < $target - 6.0} {
    if {$stages == 4} {
      error "offsets: group $name reaches [format %.1f [expr {$after - $before}]] ps of $target ps with four stages"
    }
    set index 0
    dict for {leaf loads} $leaves {
      insert_buffer -buffer_cell [lindex $offset_cells 0] -load_pins [get_pins $loads] \
        -buffer_name clk_offset_${name}_${stages}_$index -net_name clk_offset_${name}_${stages}_${index}_net
      incr index
    }
    set stage_cells [lmap cell [get_cells clk_offset_${name}_${stages}_*] { get_full_name $cell }]
    if {[llength $stage_cells] != [dict size $leaves]} {
      error "offsets: group $name has [llength $stage_cells] buffers in stage $stages for [dict size $leaves] leaf nets"
    }
    foreach cell $offset_cells {
      foreach inst $stage_cells {
        [[ord::get_db_block] findInst $inst] swapMaster [[ord::get_db] findMaster $cell]
      }
      estimate_parasitics -placement
      set after [offset_arrival $pins]
      if {$after - $before >= $target - 6.0} {
        break
      }
    }
    lappend chosen $cell
    incr stages
  }
  foreach inst [get_cells clk_offset_${name}_*] {
    set_dont_touch [get_full_name $inst]
  }
  puts $report [format "%s, %d, %d, %d, %s, %d, %.1f, %.1f, %s" $name [llength $registers] [dict size $leaves] $stages \
    [join $chosen " "] $target $before $after $reason]
  puts [format "offsets: %s, %d registers on %d leaf nets, %d stages (%s), mean arrival %.1f to %.1f ps at SS for %d ps" \
    $name [llength $registers] [dict size $leaves] $stages [join $chosen " "] $before $after $target]
}
close $report
detailed_placement
