Skew schedule record
====================

No clock offset is scheduled in this design. The clk_dsp tree runs as a trunk from the
east root to the lane array, where an H-tree feeds the eight lane clock pins, and its
other branches reach the top's registers. The SRAM clock pins hang on the register tree.
An arrival here is the midpoint of the early and late clock latency at a clock pin, from
the rising edge at the clock port, derated, in flat timing of both levels with their
extracted parasitics and one corner in each session. Slack is taken in the functional
mode, setup at SS and hold at FF.

``make schedule-record`` wrote this record with ``scripts/schedule.tcl`` and
``scripts/schedule_record.py``, from the layouts of commit ``4e6a34d`` (the top's ECO
database and the lane's final database, lane parasitics extracted from the routes of
8_final, top parasitics extracted from the routes of 9_eco, clocks propagated).

Balanced arrival
----------------

The balanced arrival of a clock is the mean over every rising-edge register that it
reaches in the flat design, the lanes' registers included. SRAM clock pins and clock gates
are left out of it.

======= ====== ============= ========= ============== ================ =============== ====================
clock   corner balanced (ps) registers range (ps)     lanes' mean (ps) top's mean (ps) SRAM clock pins (ps)
======= ====== ============= ========= ============== ================ =============== ====================
clk_dsp SS     414.1         20,900    399.2 to 440.4 407.2 (14,600)   430.2 (6,300)   434.4 to 442.7 (11)
clk_dsp FF     251.1         20,900    236.1 to 280.1 242.5 (14,600)   271.1 (6,300)   269.2 to 279.8 (11)
clk_obs SS     268.0         254       264.9 to 270.5 none             268.0 (254)     270.8 to 275.2 (3)
clk_obs FF     193.6         254       191.4 to 195.6 none             193.6 (254)     194.6 to 198.5 (3)
======= ====== ============= ========= ============== ================ =============== ====================

Sinks away from the balanced arrival
------------------------------------

A group is listed with its sinks that lie more than 20 ps from the balanced arrival at SS
(1,021 sinks), and the same sinks are timed at FF, where 2,774 sinks lie more than 20 ps
from that corner's balanced arrival. Lanes are grouped by instance, top registers by unit,
and SRAM clock pins by the unit that holds them. At SS the top's registers average 23.1 ps
after the lanes' registers, which is why most of the top's units are listed. The paths in
and out name the units at the other end of the 50 worst paths into and out of the listed
sinks at either corner.

.. list-table::
   :header-rows: 1
   :widths: 8 12 8 10 10 8 16 14 14 10 10

   * - clock
     - sink group
     - sinks over 20 ps
     - offset at SS (ps)
     - offset at FF (ps)
     - intentional
     - cause
     - paths in from
     - paths out to
     - setup in / out at SS (ps)
     - hold in / out at FF (ps)
   * - clk_dsp
     - ``iqc_top`` outside any unit
     - 40 of 197
     - +20.6 to +22.1
     - +23.4 to +29.0
     - not intentional
     - top register tree, whose registers average +16.1 ps at SS
     - ``iqc_top``, ``u_engine``, ``u_lane_0``, ``u_lane_4``, ``u_regs``, ``u_reset_sync_dsp``, ``u_window``
     - ``iqc_top``, ports, ``u_dac_capture``, ``u_window``
     - +101.8 / +239.3
     - +30.7 / +20.8
   * - clk_dsp
     - ``u_dac_capture``
     - 156 of 465
     - +20.0 to +22.1
     - +23.2 to +26.2
     - not intentional
     - top register tree, whose registers average +16.1 ps at SS
     - ``iqc_top``, ``u_dac_capture``, ``u_engine``, ``u_reset_sync_dsp``
     - ``u_dac_capture``, ``u_engine``, ``u_regs``
     - +231.3 / +172.1
     - +13.1 / +15.3
   * - clk_dsp
     - ``u_dac_capture`` SRAM clock pins
     - 3 of 3
     - +21.4 to +23.3
     - +22.8 to +24.8
     - not intentional
     - SRAM clock pins on the register tree, whose registers average +16.1 ps at SS
     - ``u_dac_capture``, ``u_regs``
     - ``u_dac_capture``
     - +117.8 / +448.0
     - +15.4 / +179.1
   * - clk_dsp
     - ``u_engine``
     - 205 of 2,303
     - +20.0 to +21.7
     - +23.1 to +26.2
     - not intentional
     - top register tree, whose registers average +16.1 ps at SS
     - ``u_dac_capture``, ``u_engine``
     - ``u_dac_capture``, ``u_engine``
     - +79.1 / +41.3
     - +8.3 / +10.7
   * - clk_dsp
     - ``u_lb_capture``
     - 1 of 311
     - +20.3 to +20.3
     - +25.2 to +25.2
     - not intentional
     - top register tree, whose registers average +16.1 ps at SS
     - ``u_lb_capture``
     - ``u_engine``, ``u_lb_capture``, ``u_regs``
     - +316.7 / +201.0
     - +22.2 / +27.9
   * - clk_dsp
     - ``u_lb_capture`` SRAM clock pins
     - 3 of 3
     - +20.2 to +26.5
     - +22.3 to +28.4
     - not intentional
     - SRAM clock pins on the register tree, whose registers average +16.1 ps at SS
     - ``u_engine``, ``u_lb_capture``, ``u_regs``
     - ``u_lb_capture``
     - +98.8 / +407.7
     - +14.3 / +183.6
   * - clk_dsp
     - ``u_regs``
     - 209 of 533
     - +20.0 to +26.2
     - +18.7 to +28.6
     - not intentional
     - top register tree, whose registers average +16.1 ps at SS
     - ``u_apb_slave``, ``u_engine``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``, ``u_window``
     - ``u_apb_slave``, ``u_dac_capture``, ``u_irq_sync``, ``u_lb_capture``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - +65.3 / +54.1
     - +11.5 / +11.5
   * - clk_dsp
     - ``u_tap_banks``
     - 117 of 420
     - +20.0 to +23.4
     - +18.5 to +25.4
     - not intentional
     - top register tree, whose registers average +16.1 ps at SS
     - ``u_engine``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - ``u_engine``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - +72.0 / +69.7
     - +12.6 / +13.7
   * - clk_dsp
     - ``u_tap_banks`` SRAM clock pins
     - 5 of 5
     - +20.9 to +28.5
     - +18.1 to +28.7
     - not intentional
     - SRAM clock pins on the register tree, whose registers average +16.1 ps at SS
     - ``u_engine``, ``u_regs``, ``u_tap_banks``
     - ``u_tap_banks``
     - +69.7 / +423.2
     - +15.9 / +181.2
   * - clk_dsp
     - ``u_tap_loader``
     - 149 of 458
     - +20.0 to +21.9
     - +18.5 to +23.9
     - not intentional
     - top register tree, whose registers average +16.1 ps at SS
     - ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - ``u_lane_0``, ``u_lane_1``, ``u_lane_2``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - +63.3 / +72.0
     - +12.7 / +12.6
   * - clk_dsp
     - ``u_window``
     - 133 of 1,609
     - +20.0 to +23.7
     - +20.0 to +28.2
     - not intentional
     - top register tree, whose registers average +16.1 ps at SS
     - ports, ``u_window``
     - ``u_lane_3``, ``u_lane_7``, ``u_regs``, ``u_tap_loader``, ``u_window``
     - +205.0 / +129.2
     - +12.3 / +12.3

Paths planned for an offset
---------------------------

The implementation plan (Clocks and modes) expected these paths to need an offset. Each
row gives the worst path of the class, with the clock arrival at its launching and
capturing cells. Capture is at the registers' D pins, so scan paths into SI are not
counted. Every class meets setup and hold without an offset. The least setup slack is
+107.5 ps (engine coefficient loop), and the least hold slack is +15.4 ps (DAC capture
writes).

.. list-table::
   :header-rows: 1
   :widths: 14 8 12 24 8 12 24

   * - path class
     - setup at SS (ps)
     - launch / capture at SS (ps)
     - worst setup path
     - hold at FF (ps)
     - launch / capture at FF (ps)
     - worst hold path
   * - tap-bank SRAM reads
     - +423.2
     - 435.1 / 435.1
     - ``u_tap_banks.g_bank[2].u_sram.u_ram/rd_out[63]`` to ``u_tap_banks.bank_rdata_q[191]$_DFFE_PP_/D``
     - +181.2
     - 269.2 / 273.6
     - ``u_tap_banks.g_bank[4].u_sram.u_ram/rd_out[13]`` to ``u_tap_banks.bank_rdata_q[269]$_DFFE_PP_/D``
   * - tap bus into the lanes
     - +136.0
     - 428.1 / 408.1
     - ``u_tap_loader.tap_data_q[23]$_DFFE_PP_/QN`` to ``u_lane_0/tap_data_q[23]$_DFF_P_/D``
     - +79.7
     - 267.5 / 242.7
     - ``u_tap_loader.tap_data_q[34]$_DFFE_PP_/QN`` to ``u_lane_7/tap_data_q[34]$_DFF_P_/D``
   * - window into the lanes
     - +127.1
     - 425.0 / 405.7
     - ``u_window.lane_win[1147]$_DFF_P_/QN`` to ``u_lane_7/win_q[139]$_DFF_P_/D``
     - +66.4
     - 260.7 / 247.6
     - ``u_window.lane_win[895]$_DFF_P_/QN`` to ``u_lane_6/win_q[31]$_DFF_P_/D``
   * - lane outputs into the DAC register
     - +459.4
     - 406.9 / 432.7
     - ``u_lane_3/out_data[13]$_DFF_P_/QN`` to ``dac_q[85]$_DFF_P_/D``
     - +59.0
     - 243.0 / 270.2
     - ``u_lane_6/out_data[10]$_DFF_P_/QN`` to ``dac_q[154]$_DFF_P_/D``
   * - DAC capture writes
     - +146.9
     - 429.4 / 436.4
     - ``u_dac_capture.writing_q$_DFFE_PP_/QN`` to ``u_dac_capture.gen_bank[0].u_bank.u_ram/ce_in``
     - +15.4
     - 274.6 / 275.9
     - ``u_dac_capture.vector_q[130]$_DFFE_PP_/QN`` to ``u_dac_capture.gen_bank[2].u_bank.u_ram/wd_in[2]``
   * - engine capture reads
     - +494.5
     - 434.4 / 431.0
     - ``u_lb_capture.gen_bank[0].u_bank.u_ram/rdata_out[20]`` to ``u_lb_capture.en_rdata_q[20]$_DFFE_PP_/D``
     - +179.1
     - 275.4 / 277.1
     - ``u_dac_capture.gen_bank[0].u_bank.u_ram/rd_out[21]`` to ``u_dac_capture.en_rdata_q[21]$_DFFE_PP_/D``
   * - engine coefficient loop
     - +107.5
     - 432.9 / 425.8
     - ``u_engine.u_coefficients.coefficient_re_q[0][10]$_DFFE_PP_/QN`` to ``u_engine.u_coefficients.coefficient_re_q[11][0]$_DFFE_PP_/D``
     - +32.6
     - 273.8 / 273.8
     - ``u_engine.u_coefficients.coefficient_re_q[5][7]$_DFFE_PP_/QN`` to ``u_engine.u_coefficients.coefficient_re_q[5][7]$_DFFE_PP_/D``
   * - engine accumulator loop
     - +119.6
     - 432.9 / 432.1
     - ``u_engine.u_accumulator.sum_re[8]$_DFF_P_/QN`` to ``u_engine.u_accumulator.sum_re[18]$_DFF_P_/D``
     - +57.3
     - 274.3 / 274.2
     - ``u_engine.u_accumulator.sum_im[0]$_DFF_P_/QN`` to ``u_engine.u_accumulator.sum_im[1]$_DFF_P_/D``
