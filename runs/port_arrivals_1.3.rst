.. Written by scripts/schedule_record.py (make schedule); do not edit.

Each port delay counts from the mean clock arrival at the top's own registers of its
clock, with the lanes, SRAMs and clock gates left out, as the sign-off's port delay helper
takes it. The figures come from flat timing of the layouts of commit ``99065d7``
(``make schedule``), one corner in each session.

========================================================== ======== ======== ========
interface                                                  clock    SS       FF
========================================================== ======== ======== ========
sample inputs (``smp_data``, ``smp_valid``, ``smp_frame``) clk_dsp  431.0 ps 266.8 ps
DAC outputs (``dac_data``)                                 clk_dsp  431.0 ps 266.8 ps
loopback inputs (``lb_data``, ``lb_valid``)                clk_obs  281.2 ps 199.4 ps
APB                                                        pclk     177.8 ps 104.6 ps
scan ports, shift mode                                     scan_clk 505.8 ps 302.6 ps
========================================================== ======== ======== ========

The helper counts from the register nearest that mean. The sign-off's reference pins are
those of the sign-off in build/signoff/iqc_top_fix/timing, as its effective constraints
give them, and their offsets are measured in the same flat timing.

.. list-table::
   :header-rows: 1
   :widths: 8 6 8 30 30 8 6

   * - clock
     - corner
     - mean (ps)
     - reference pin
     - sign-off's reference pin
     - its offset here (ps)
     - same pin
   * - clk_dsp
     - SS
     - 431.0
     - ``dac_q[191]$_DFF_P_/CLK``
     - ``u_engine.operand_a_q[17]$_DFFE_PP_/CLK``
     - +1.3
     - no
   * - clk_dsp
     - FF
     - 266.8
     - ``u_window.lane_win[1057]$_DFF_P_/CLK``
     - ``u_window.vec_q[149]$_DFF_P_/CLK``
     - -1.0
     - no
   * - clk_obs
     - SS
     - 281.2
     - ``u_lb_capture.u_writer.lb_data_q[156]$_DFFE_PP_/CLK``
     - ``u_lb_capture.u_writer.lb_data_q[132]$_DFFE_PP_/CLK``
     - +0.2
     - no
   * - clk_obs
     - FF
     - 199.4
     - ``u_lb_capture.u_writer.lb_data_q[104]$_DFFE_PP_/CLK``
     - ``u_lb_capture.u_writer.lb_data_q[116]$_DFFE_PP_/CLK``
     - +0.1
     - no
   * - pclk
     - SS
     - 177.8
     - ``u_apb_slave.hold_addr_q[3]$_DFFE_PP_/CLK``
     - ``u_apb_slave.prdata_q[10]$_DFF_P_/CLK``
     - +0.1
     - no
   * - pclk
     - FF
     - 104.6
     - ``u_apb_slave.hold_wdata_q[8]$_DFFE_PP_/CLK``
     - ``u_apb_slave.prdata_q[28]$_DFF_P_/CLK``
     - +0.0
     - no
   * - scan_clk
     - SS
     - 505.8
     - ``u_engine.u_fetch.return_u_select_q[0]$_DFF_P_/CLK``
     - ``u_dac_capture.ap_rdata_q[27]$_DFFE_PP_/CLK``
     - +0.3
     - no
   * - scan_clk
     - FF
     - 302.6
     - ``u_engine.u_gradient_ring.ring_im_q[1][26]$_DFFE_PP_/CLK``
     - ``u_engine.u_window.next_window_q[83]$_DFFE_PP_/CLK``
     - -0.1
     - no
