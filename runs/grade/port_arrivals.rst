.. Written by scripts/schedule_record.py (make schedule); do not edit.

Each port delay counts from the mean clock arrival at the top's own registers of its
clock, with the lanes, SRAMs and clock gates left out, as the sign-off's port delay helper
takes it. The figures come from flat timing of the layouts of commit ``99065d7``
(``make schedule``), one corner in each session.

========================================================== ======== ======== ========
interface                                                  clock    SS       FF
========================================================== ======== ======== ========
sample inputs (``smp_data``, ``smp_valid``, ``smp_frame``) clk_dsp  404.2 ps 255.9 ps
DAC outputs (``dac_data``)                                 clk_dsp  404.2 ps 255.9 ps
loopback inputs (``lb_data``, ``lb_valid``)                clk_obs  276.8 ps 197.2 ps
APB                                                        pclk     147.7 ps 84.9 ps
scan ports, shift mode                                     scan_clk 479.2 ps 291.6 ps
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
     - 404.2
     - ``u_lb_capture.en_rdata_q[104]$_DFFE_PP_/CLK``
     - ``u_lb_capture.en_rdata_q[43]$_DFFE_PP_/CLK``
     - -1.0
     - no
   * - clk_dsp
     - FF
     - 255.9
     - ``u_lb_capture.ap_rdata_q[39]$_DFFE_PP_/CLK``
     - ``u_lb_capture.en_rdata_q[94]$_DFFE_PP_/CLK``
     - -1.2
     - no
   * - clk_obs
     - SS
     - 276.8
     - ``u_lb_capture.u_writer.lb_data_q[151]$_DFFE_PP_/CLK``
     - ``u_lb_capture.u_writer.lb_data_q[53]$_DFFE_PP_/CLK``
     - -0.2
     - no
   * - clk_obs
     - FF
     - 197.2
     - ``u_lb_capture.u_writer.hold_count_q[0]$_DFFE_PP_/CLK``
     - ``u_lb_capture.u_writer.lb_data_q[61]$_DFFE_PP_/CLK``
     - -0.1
     - no
   * - pclk
     - SS
     - 147.7
     - ``u_apb_slave.u_rdata_sync.sync_q[0][8]$_DFF_P_/CLK``
     - ``u_apb_slave.u_rdata_sync.sync_q[0][8]$_DFF_P_/CLK``
     - -0.6
     - yes
   * - pclk
     - FF
     - 84.9
     - ``u_apb_slave.prdata_q[18]$_DFF_P_/CLK``
     - ``u_apb_slave.u_rdata_sync.sync_q[1][3]$_DFF_P_/CLK``
     - -0.5
     - no
   * - scan_clk
     - SS
     - 479.2
     - ``u_tap_loader.raw_q[379]$_DFFE_PP_/CLK``
     - ``u_lb_capture.en_rdata_q[167]$_DFFE_PP_/CLK``
     - -2.0
     - no
   * - scan_clk
     - FF
     - 291.6
     - ``u_lb_capture.ap_rdata_q[46]$_DFFE_PP_/CLK``
     - ``dac_q[68]$_DFF_P_/CLK``
     - -2.8
     - no
