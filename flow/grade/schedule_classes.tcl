# PATH CLASSES OF THE GRADE
# The paths that the grade's offsets serve, on both sides of each group, and the two
# input ports that the plan's review named.
lappend classes {{tap load into the coefficients} {u_tap_banks.en_read_q* u_engine.u_sequencer.*} {u_engine.u_coefficients.coefficient_*}}
lappend classes {{coefficients into the tap-bank SRAMs} {u_engine.u_coefficients.coefficient_*} {u_tap_banks.g_bank*.u_sram.u_ram}}
lappend classes {{register read data} {} {u_regs.ack_rdata_q*}}
lappend classes {{multiplier into the products} {u_engine.u_multiply.*_q*} {u_engine.u_multiply.product_*}}
lappend classes {{products into the gradient ring} {u_engine.u_multiply.product_*} {u_engine.u_gradient_ring.*}}
lappend classes {{sample inputs} {} {u_window.raw_q* u_window.valid_q*}}
lappend classes {{loopback inputs} {} {u_lb_capture.u_writer.lb_data_q* u_lb_capture.u_writer.lb_valid_q*}}
