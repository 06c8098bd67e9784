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
``scripts/schedule_record.py``, from the layouts of commit ``af9cf25`` (the top's ECO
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
clk_dsp SS     423.9         20,900    407.9 to 457.7 415.1 (14,600)   444.2 (6,300)   444.9 to 460.4 (11)
clk_dsp FF     258.7         20,900    242.6 to 293.4 248.7 (14,600)   281.8 (6,300)   275.7 to 294.3 (11)
clk_obs SS     320.8         254       315.5 to 323.2 none             320.8 (254)     323.9 to 328.7 (3)
clk_obs FF     209.7         254       207.4 to 211.2 none             209.7 (254)     210.7 to 214.2 (3)
======= ====== ============= ========= ============== ================ =============== ====================

Sinks away from the balanced arrival
------------------------------------

A group is listed with its sinks that lie more than 20 ps from the balanced arrival at SS
(3,194 sinks), and the same sinks are timed at FF, where 5,404 sinks lie more than 20 ps
from that corner's balanced arrival. Lanes are grouped by instance, top registers by unit,
and SRAM clock pins by the unit that holds them. At SS the top's registers average 29.1 ps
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
     - 77 of 197
     - +22.0 to +27.2
     - +26.1 to +32.3
     - not intentional
     - top register tree, whose registers average +20.3 ps at SS
     - ``iqc_top``, ``u_engine``, ``u_reset_sync_dsp``, ``u_window``
     - ``iqc_top``, ports, ``u_dac_capture``, ``u_lb_capture``, ``u_window``
     - +45.0 / +192.5
     - +28.5 / +15.9
   * - clk_dsp
     - ``u_dac_capture``
     - 370 of 465
     - +20.0 to +26.1
     - +23.4 to +28.9
     - not intentional
     - top register tree, whose registers average +20.3 ps at SS
     - ``iqc_top``, ``u_dac_capture``, ``u_engine``, ``u_lb_capture``, ``u_regs``, ``u_reset_sync_dsp``
     - ``u_dac_capture``, ``u_engine``, ``u_lb_capture``, ``u_regs``
     - +139.3 / +70.6
     - +10.8 / +10.8
   * - clk_dsp
     - ``u_dac_capture`` SRAM clock pins
     - 3 of 3
     - +25.4 to +27.3
     - +25.7 to +27.8
     - not intentional
     - SRAM clock pins on the register tree, whose registers average +20.3 ps at SS
     - ``u_dac_capture``, ``u_regs``
     - ``u_dac_capture``
     - +110.5 / +447.1
     - +14.5 / +180.0
   * - clk_dsp
     - ``u_engine``
     - 1,421 of 2,303
     - +20.0 to +26.6
     - +21.9 to +29.7
     - not intentional
     - top register tree, whose registers average +20.3 ps at SS
     - ``u_engine``
     - ``u_engine``
     - +25.8 / +25.2
     - +8.3 / +8.3
   * - clk_dsp
     - ``u_lb_capture``
     - 309 of 311
     - +20.3 to +24.1
     - +23.6 to +27.9
     - not intentional
     - top register tree, whose registers average +20.3 ps at SS
     - ``iqc_top``, ports, ``u_dac_capture``, ``u_engine``, ``u_lb_capture``, ``u_regs``, ``u_reset_sync_dsp``
     - ``u_dac_capture``, ``u_engine``, ``u_lb_capture``, ``u_regs``
     - +125.9 / +65.4
     - +15.9 / +15.0
   * - clk_dsp
     - ``u_lb_capture`` SRAM clock pins
     - 3 of 3
     - +25.3 to +31.2
     - +25.9 to +31.8
     - not intentional
     - SRAM clock pins on the register tree, whose registers average +20.3 ps at SS
     - ``u_engine``, ``u_lb_capture``, ``u_regs``
     - ``u_lb_capture``
     - +86.8 / +402.8
     - +15.0 / +184.5
   * - clk_dsp
     - ``u_regs``
     - 260 of 533
     - +21.0 to +33.8
     - +19.5 to +34.8
     - not intentional
     - top register tree, whose registers average +20.3 ps at SS
     - ``u_apb_slave``, ``u_engine``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``, ``u_window``
     - ``u_apb_slave``, ``u_dac_capture``, ``u_irq_sync``, ``u_lb_capture``, ``u_regs``, ``u_tap_banks``
     - +12.3 / +42.2
     - +11.1 / +11.1
   * - clk_dsp
     - ``u_reset_sync_dsp``
     - 3 of 4
     - +23.0 to +25.9
     - +24.0 to +27.2
     - not intentional
     - top register tree, whose registers average +20.3 ps at SS
     - ports, ``u_reset_sync_dsp``, ``u_tap_loader``
     - ``u_regs``, ``u_reset_sync_dsp``
     - +707.5 / +626.1
     - +20.4 / +20.4
   * - clk_dsp
     - ``u_tap_banks``
     - 227 of 420
     - +20.9 to +30.1
     - +19.5 to +30.8
     - not intentional
     - top register tree, whose registers average +20.3 ps at SS
     - ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - ``u_engine``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - +62.8 / +70.3
     - +8.6 / +12.4
   * - clk_dsp
     - ``u_tap_banks`` SRAM clock pins
     - 5 of 5
     - +21.1 to +36.5
     - +17.0 to +35.6
     - not intentional
     - SRAM clock pins on the register tree, whose registers average +20.3 ps at SS
     - ``u_engine``, ``u_regs``, ``u_tap_banks``
     - ``u_tap_banks``
     - +63.1 / +337.5
     - +13.6 / +175.5
   * - clk_dsp
     - ``u_tap_loader``
     - 252 of 458
     - +20.8 to +28.0
     - +20.3 to +29.0
     - not intentional
     - top register tree, whose registers average +20.3 ps at SS
     - ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - ``u_lane_0``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - +74.9 / +57.7
     - +10.7 / +11.3
   * - clk_dsp
     - ``u_window``
     - 264 of 1,609
     - +20.0 to +26.6
     - +22.4 to +31.5
     - not intentional
     - top register tree, whose registers average +20.3 ps at SS
     - ports, ``u_window``
     - ``u_lane_1``, ``u_lane_3``, ``u_lane_7``, ``u_regs``, ``u_window``
     - +78.2 / +143.2
     - +12.2 / +12.3

Paths planned for an offset
---------------------------

The implementation plan (Clocks and modes) expected these paths to need an offset. Each
row gives the worst path of the class, with the clock arrival at its launching and
capturing cells. Capture is at the registers' D pins, so scan paths into SI are not
counted. Every class meets setup and hold without an offset. The least setup slack is
+75.7 ps (engine accumulator loop), and the least hold slack is +14.5 ps (DAC capture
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
     - +337.5
     - 450.9 / 443.2
     - ``u_tap_banks.g_bank[2].u_sram.u_ram/rd_out[31]`` to ``u_tap_banks.bank_rdata_q[159]$_DFFE_PP_/D``
     - +175.5
     - 275.7 / 286.2
     - ``u_tap_banks.g_bank[4].u_sram.u_ram/rd_out[13]`` to ``u_tap_banks.bank_rdata_q[269]$_DFFE_PP_/D``
   * - tap bus into the lanes
     - +116.2
     - 442.0 / 412.6
     - ``u_tap_loader.tap_data_q[19]$_DFFE_PP_/QN`` to ``u_lane_1/tap_data_q[19]$_DFF_P_/D``
     - +85.8
     - 273.5 / 248.9
     - ``u_tap_loader.tap_data_q[34]$_DFFE_PP_/QN`` to ``u_lane_7/tap_data_q[34]$_DFF_P_/D``
   * - window into the lanes
     - +134.2
     - 440.2 / 413.6
     - ``u_window.lane_win[1147]$_DFF_P_/QN`` to ``u_lane_7/win_q[139]$_DFF_P_/D``
     - +67.1
     - 267.4 / 253.8
     - ``u_window.lane_win[898]$_DFF_P_/QN`` to ``u_lane_6/win_q[34]$_DFF_P_/D``
   * - lane outputs into the DAC register
     - +417.8
     - 415.7 / 442.6
     - ``u_lane_1/out_data[8]$_DFF_P_/QN`` to ``dac_q[32]$_DFF_P_/D``
     - +66.7
     - 247.5 / 282.4
     - ``u_lane_6/out_data[14]$_DFF_P_/QN`` to ``dac_q[158]$_DFF_P_/D``
   * - DAC capture writes
     - +160.2
     - 443.3 / 451.1
     - ``u_dac_capture.writing_q$_DFFE_PP_/QN`` to ``u_dac_capture.gen_bank[0].u_bank.u_ram/ce_in``
     - +14.5
     - 285.4 / 286.4
     - ``u_dac_capture.vector_q[169]$_DFFE_PP_/QN`` to ``u_dac_capture.gen_bank[2].u_bank.u_ram/wd_in[41]``
   * - engine capture reads
     - +473.8
     - 449.1 / 444.9
     - ``u_lb_capture.gen_bank[0].u_bank.u_ram/rdata_out[47]`` to ``u_lb_capture.en_rdata_q[47]$_DFFE_PP_/D``
     - +180.0
     - 286.5 / 287.5
     - ``u_dac_capture.gen_bank[0].u_bank.u_ram/rd_out[21]`` to ``u_dac_capture.en_rdata_q[21]$_DFFE_PP_/D``
   * - engine coefficient loop
     - +116.2
     - 446.4 / 441.1
     - ``u_engine.u_coefficients.coefficient_re_q[1][2]$_DFFE_PP_/QN`` to ``u_engine.u_coefficients.coefficient_re_q[10][1]$_DFFE_PP_/D``
     - +31.1
     - 285.0 / 285.0
     - ``u_engine.u_coefficients.coefficient_re_q[5][7]$_DFFE_PP_/QN`` to ``u_engine.u_coefficients.coefficient_re_q[5][7]$_DFFE_PP_/D``
   * - engine accumulator loop
     - +75.7
     - 447.2 / 446.9
     - ``u_engine.u_accumulator.sum_re[6]$_DFF_P_/QN`` to ``u_engine.u_accumulator.sum_re[19]$_DFF_P_/D``
     - +57.4
     - 285.6 / 285.5
     - ``u_engine.u_accumulator.sum_im[0]$_DFF_P_/QN`` to ``u_engine.u_accumulator.sum_im[1]$_DFF_P_/D``
