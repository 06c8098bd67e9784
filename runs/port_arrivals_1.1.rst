.. Written by scripts/schedule_record.py (make schedule); do not edit.

Each port delay counts from the mean clock arrival at the top's own registers of its
clock, with the lanes, SRAMs and clock gates left out, as the sign-off's port delay helper
takes it. The figures come from flat timing of the layouts of commit ``4e6a34d``
(``make schedule``), one corner in each session.

========================================================== ======== ======== ========
interface                                                  clock    SS       FF
========================================================== ======== ======== ========
sample inputs (``smp_data``, ``smp_valid``, ``smp_frame``) clk_dsp  432.9 ps 273.0 ps
DAC outputs (``dac_data``)                                 clk_dsp  432.9 ps 273.0 ps
loopback inputs (``lb_data``, ``lb_valid``)                clk_obs  268.1 ps 193.6 ps
APB                                                        pclk     136.0 ps 74.3 ps
scan ports, shift mode                                     scan_clk 506.9 ps 308.9 ps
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
     - 432.9
     - ``u_tap_banks.bank_rdata_q[253]$_DFFE_PP_/CLK``
   * - clk_dsp
     - FF
     - 273.0
     - ``u_tap_loader.raw_q[326]$_DFFE_PP_/CLK``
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
     - ``u_apb_slave.hold_addr_q[2]$_DFFE_PP_/CLK``
   * - pclk
     - FF
     - 74.3
     - ``u_apb_slave.prdata_q[23]$_DFF_P_/CLK``
   * - scan_clk
     - SS
     - 506.9
     - ``u_tap_banks.g_extra_words.early_q[36]$_DFFE_PP_/CLK``
   * - scan_clk
     - FF
     - 308.9
     - ``u_tap_loader.raw_q[212]$_DFFE_PP_/CLK``
