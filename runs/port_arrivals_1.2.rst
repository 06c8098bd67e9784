.. Written by scripts/schedule_record.py (make schedule); do not edit.

Each port delay counts from the mean clock arrival at the top's own registers of its
clock, with the lanes, SRAMs and clock gates left out, as the sign-off's port delay helper
takes it. The figures come from flat timing of the layouts of commit ``5f4dbcf``
(``make schedule``), one corner in each session.

========================================================== ======== ======== ========
interface                                                  clock    SS       FF
========================================================== ======== ======== ========
sample inputs (``smp_data``, ``smp_valid``, ``smp_frame``) clk_dsp  432.3 ps 272.5 ps
DAC outputs (``dac_data``)                                 clk_dsp  432.3 ps 272.5 ps
loopback inputs (``lb_data``, ``lb_valid``)                clk_obs  268.1 ps 193.6 ps
APB                                                        pclk     136.0 ps 74.3 ps
scan ports, shift mode                                     scan_clk 506.3 ps 308.3 ps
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
     - 432.3
     - ``u_engine.u_multiply.ir_high_q[21]$_DFF_P_/CLK``
   * - clk_dsp
     - FF
     - 272.5
     - ``u_tap_loader.raw_q[144]$_DFFE_PP_/CLK``
   * - clk_obs
     - SS
     - 268.1
     - ``u_lb_capture.u_writer.lb_data_q[83]$_DFFE_PP_/CLK``
   * - clk_obs
     - FF
     - 193.6
     - ``u_lb_capture.u_writer.lb_data_q[72]$_DFFE_PP_/CLK``
   * - pclk
     - SS
     - 136.0
     - ``u_apb_slave.prdata_q[5]$_DFF_P_/CLK``
   * - pclk
     - FF
     - 74.3
     - ``u_apb_slave.hold_addr_q[14]$_DFFE_PP_/CLK``
   * - scan_clk
     - SS
     - 506.3
     - ``u_engine.u_coefficients.coefficient_re_q[3][14]$_DFFE_PP_/CLK``
   * - scan_clk
     - FF
     - 308.3
     - ``u_engine.u_gradient_ring.ring_im_q[2][18]$_DFFE_PP_/CLK``
