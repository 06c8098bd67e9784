.. Written by scripts/schedule_record.py (make schedule); do not edit.

Each port delay counts from the mean clock arrival at the top's own registers of its
clock, with the lanes, SRAMs and clock gates left out, as the sign-off's port delay helper
takes it. The figures come from flat timing of the layouts of commit ``adefa32``
(``make schedule``), one corner in each session.

========================================================== ======== ======== ========
interface                                                  clock    SS       FF
========================================================== ======== ======== ========
sample inputs (``smp_data``, ``smp_valid``, ``smp_frame``) clk_dsp  430.8 ps 275.6 ps
DAC outputs (``dac_data``)                                 clk_dsp  430.8 ps 275.6 ps
loopback inputs (``lb_data``, ``lb_valid``)                clk_obs  284.8 ps 204.5 ps
APB                                                        pclk     129.7 ps 74.1 ps
scan ports, shift mode                                     scan_clk 502.5 ps 309.9 ps
========================================================== ======== ======== ========

The helper counts from the register nearest that mean. The sign-off's reference pins are
those of the sign-off in build/signoff/iqc_top_1200/timing, as its effective constraints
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
     - 430.8
     - ``u_dac_capture.en_rdata_q[23]$_DFFE_PP_/CLK``
     - ``u_dac_capture.ap_rdata_q[60]$_DFFE_PP_/CLK``
     - +0.6
     - no
   * - clk_dsp
     - FF
     - 275.6
     - ``u_engine.u_lag_select.lag_q[4]$_DFFE_PP_/CLK``
     - ``dac_q[176]$_DFF_P_/CLK``
     - -1.5
     - no
   * - clk_obs
     - SS
     - 284.8
     - ``u_lb_capture.u_writer.lb_data_q[156]$_DFFE_PP_/CLK``
     - ``u_lb_capture.u_writer.lb_data_q[134]$_DFFE_PP_/CLK``
     - +0.1
     - no
   * - clk_obs
     - FF
     - 204.5
     - ``u_lb_capture.u_writer.lb_data_q[178]$_DFFE_PP_/CLK``
     - ``u_lb_capture.u_writer.lb_data_q[174]$_DFFE_PP_/CLK``
     - +0.1
     - no
   * - pclk
     - SS
     - 129.7
     - ``u_apb_slave.hold_wdata_q[23]$_DFFE_PP_/CLK``
     - ``u_reset_sync_apb.sync_q[0]$_DFF_PN0_/CLK``
     - +0.1
     - no
   * - pclk
     - FF
     - 74.1
     - ``u_apb_slave.hold_addr_q[2]$_DFFE_PP_/CLK``
     - ``u_apb_slave.u_rdata_sync.sync_q[0][17]$_DFF_P_/CLK``
     - -0.8
     - no
   * - scan_clk
     - SS
     - 502.5
     - ``u_dac_capture.en_rdata_q[14]$_DFFE_PP_/CLK``
     - ``u_window.lane_win[312]$_DFF_P_/CLK``
     - -1.0
     - no
   * - scan_clk
     - FF
     - 309.9
     - ``u_lb_capture.en_rdata_q[164]$_DFFE_PP_/CLK``
     - ``u_window.lane_win[519]$_DFF_P_/CLK``
     - -1.7
     - no
