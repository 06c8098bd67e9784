.. Written by scripts/schedule_record.py (make schedule-record); do not edit.

Each port delay counts from the mean clock arrival at the top's own registers of its
clock, with the lanes, SRAMs and clock gates left out, as the sign-off's port delay helper
takes it. The figures come from flat timing of the layouts of commit ``4e6a34d``
(``make schedule-record``), one corner in each session.

========================================================== ======== ======== ========
interface                                                  clock    SS       FF
========================================================== ======== ======== ========
sample inputs (``smp_data``, ``smp_valid``, ``smp_frame``) clk_dsp  430.2 ps 271.1 ps
DAC outputs (``dac_data``)                                 clk_dsp  430.2 ps 271.1 ps
loopback inputs (``lb_data``, ``lb_valid``)                clk_obs  268.0 ps 193.6 ps
APB                                                        pclk     135.4 ps 74.0 ps
scan ports, shift mode                                     scan_clk 504.4 ps 307.0 ps
========================================================== ======== ======== ========

The helper counts from the register nearest that mean. The sign-off's reference pins were
not compared in this run.

.. list-table::
   :header-rows: 1
   :widths: 8 6 8 30

   * - clock
     - corner
     - mean (ps)
     - reference pin
   * - clk_dsp
     - SS
     - 430.2
     - ``u_engine.u_coefficients.coefficient_im_q[6][11]$_DFFE_PP_/CLK``
   * - clk_dsp
     - FF
     - 271.1
     - ``u_engine.u_window.u_gain.ri_low_q[19]$_DFF_P_/CLK``
   * - clk_obs
     - SS
     - 268.0
     - ``u_lb_capture.u_writer.lb_data_q[83]$_DFFE_PP_/CLK``
   * - clk_obs
     - FF
     - 193.6
     - ``u_lb_capture.u_writer.lb_data_q[72]$_DFFE_PP_/CLK``
   * - pclk
     - SS
     - 135.4
     - ``u_apb_slave.u_rdata_sync.sync_q[0][27]$_DFF_P_/CLK``
   * - pclk
     - FF
     - 74.0
     - ``u_apb_slave.hold_wdata_q[17]$_DFFE_PP_/CLK``
   * - scan_clk
     - SS
     - 504.4
     - ``u_regs.u_wdata_sync.sync_q[0][17]$_DFF_P_/CLK``
   * - scan_clk
     - FF
     - 307.0
     - ``u_window.lane_win[210]$_DFF_P_/CLK``
