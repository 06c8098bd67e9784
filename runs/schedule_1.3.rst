Skew schedule record
====================

No clock offset is scheduled in this design. The clk_dsp tree runs as a trunk from the
east root to the lane array, where an H-tree feeds the eight lane clock pins, and its
other branches reach the top's registers. The SRAM clock pins hang on the register tree.
An arrival here is the midpoint of the early and late clock latency at a clock pin, from
the rising edge at the clock port, derated, in flat timing of both levels with their
extracted parasitics and one corner in each session. Slack is taken in the functional
mode, setup at SS and hold at FF.

``make schedule`` wrote this record with ``scripts/schedule.tcl`` and
``scripts/schedule_record.py``, from the layouts of commit ``99065d7`` (the top's ECO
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
clk_dsp SS     413.5         21,000    398.7 to 449.0 405.9 (14,600)   431.0 (6,400)   429.6 to 443.1 (11)
clk_dsp FF     250.0         21,000    236.6 to 280.1 242.6 (14,600)   266.8 (6,400)   264.2 to 275.1 (11)
clk_obs SS     281.2         254       277.4 to 285.9 none             281.2 (254)     286.9 to 290.6 (3)
clk_obs FF     199.4         254       196.7 to 202.1 none             199.4 (254)     202.6 to 205.0 (3)
======= ====== ============= ========= ============== ================ =============== ====================

Sinks away from the balanced arrival
------------------------------------

A group is listed with its sinks that lie more than 20 ps from the balanced arrival at SS
(1,871 sinks), and the same sinks are timed at FF, where 870 sinks lie more than 20 ps
from that corner's balanced arrival. Lanes are grouped by instance, top registers by unit,
and SRAM clock pins by the unit that holds them. At SS the top's registers average 25.1 ps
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
     - 113 of 272
     - +20.0 to +27.4
     - +16.3 to +27.2
     - not intentional
     - top register tree, whose registers average +17.4 ps at SS
     - ``iqc_top``, ``u_lane_6``, ``u_regs``, ``u_reset_sync_dsp``, ``u_tap_banks``
     - ``iqc_top``, ports, ``u_dac_capture``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``, ``u_window``
     - +116.2 / +182.0
     - +8.9 / +12.6
   * - clk_dsp
     - ``u_dac_capture`` SRAM clock pins
     - 1 of 3
     - +22.6 to +22.6
     - +14.4 to +14.4
     - not intentional
     - SRAM clock pins on the register tree, whose registers average +17.4 ps at SS
     - ``u_dac_capture``, ``u_regs``
     - ``u_dac_capture``
     - +129.9 / +466.6
     - +22.0 / +173.0
   * - clk_dsp
     - ``u_engine``
     - 11 of 2,303
     - +20.6 to +35.4
     - +15.9 to +29.9
     - not intentional
     - top register tree, whose registers average +17.4 ps at SS
     - ``u_engine``, ``u_lb_capture``, ``u_regs``, ``u_reset_sync_dsp``, ``u_tap_banks``, ``u_window``
     - ``u_engine``, ``u_lb_capture``, ``u_tap_banks``, ``u_window``
     - +80.4 / +75.2
     - +17.7 / +17.1
   * - clk_dsp
     - ``u_lb_capture``
     - 1 of 311
     - +21.0 to +21.0
     - +18.7 to +18.7
     - not intentional
     - top register tree, whose registers average +17.4 ps at SS
     - ``u_lb_capture``, ``u_reset_sync_dsp``, ``u_window``
     - ``u_regs``, ``u_window``
     - +243.8 / +112.1
     - +44.5 / +36.1
   * - clk_dsp
     - ``u_lb_capture`` SRAM clock pins
     - 2 of 3
     - +20.8 to +25.4
     - +17.2 to +20.4
     - not intentional
     - SRAM clock pins on the register tree, whose registers average +17.4 ps at SS
     - ``u_engine``, ``u_lb_capture``, ``u_regs``, ``u_reset_sync_obs``
     - ``u_lb_capture``
     - +99.4 / +439.9
     - +15.1 / +185.8
   * - clk_dsp
     - ``u_regs``
     - 485 of 557
     - +20.0 to +28.4
     - +14.7 to +24.3
     - not intentional
     - top register tree, whose registers average +17.4 ps at SS
     - ``iqc_top``, ``u_apb_slave``, ``u_dac_capture``, ``u_lb_capture``, ``u_regs``, ``u_reset_sync_dsp``, ``u_tap_banks``, ``u_tap_loader``
     - ``iqc_top``, ``u_apb_slave``, ``u_engine``, ``u_irq_sync``, ``u_lb_capture``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - +61.6 / +37.2
     - +10.4 / +10.7
   * - clk_dsp
     - ``u_reset_sync_dsp``
     - 3 of 4
     - +23.4 to +25.0
     - +20.8 to +21.6
     - not intentional
     - top register tree, whose registers average +17.4 ps at SS
     - ports, ``u_regs``, ``u_reset_sync_dsp``
     - ``u_regs``, ``u_reset_sync_dsp``
     - +646.2 / +490.9
     - +18.5 / +18.5
   * - clk_dsp
     - ``u_tap_banks``
     - 220 of 420
     - +20.0 to +28.4
     - +14.8 to +24.3
     - not intentional
     - top register tree, whose registers average +17.4 ps at SS
     - ``iqc_top``, ``u_engine``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - ``u_engine``, ``u_tap_banks``, ``u_tap_loader``
     - +60.9 / +73.5
     - +9.7 / +9.7
   * - clk_dsp
     - ``u_tap_banks`` SRAM clock pins
     - 5 of 5
     - +24.6 to +29.5
     - +18.8 to +25.2
     - not intentional
     - SRAM clock pins on the register tree, whose registers average +17.4 ps at SS
     - ``u_engine``, ``u_regs``
     - ``u_tap_banks``
     - +18.8 / +357.1
     - +18.5 / +183.2
   * - clk_dsp
     - ``u_tap_loader``
     - 265 of 458
     - +20.0 to +28.4
     - +14.8 to +24.3
     - not intentional
     - top register tree, whose registers average +17.4 ps at SS
     - ``iqc_top``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - ``u_lane_0``, ``u_lane_1``, ``u_lane_3``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - +36.7 / +36.7
     - +8.9 / +12.6
   * - clk_dsp
     - ``u_window``
     - 765 of 1,609
     - +20.0 to +30.4
     - +15.3 to +30.1
     - not intentional
     - top register tree, whose registers average +17.4 ps at SS
     - ports, ``u_window``
     - ``u_lane_7``, ``u_regs``, ``u_window``
     - +38.9 / +125.3
     - +12.3 / +13.2

Paths planned for an offset
---------------------------

The implementation plan (Clocks and modes) expected these paths to need an offset. Each
row gives the worst path of the class, with the clock arrival at its launching and
capturing cells. Capture is at the registers' D pins, so scan paths into SI are not
counted. Every class meets setup and hold without an offset. The least setup slack is
+94.8 ps (tap bus into the lanes), and the least hold slack is +21.9 ps (DAC capture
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
     - +357.1
     - 440.8 / 432.3
     - ``u_tap_banks.g_bank[0].u_sram.u_ram/rd_out[38]`` to ``u_tap_banks.bank_rdata_q[38]$_DFFE_PP_/D``
     - +183.2
     - 274.3 / 273.1
     - ``u_tap_banks.g_bank[3].u_sram.u_ram/rd_out[45]`` to ``u_tap_banks.bank_rdata_q[237]$_DFFE_PP_/D``
   * - tap bus into the lanes
     - +94.8
     - 438.0 / 403.2
     - ``u_tap_loader.tap_data_q[39]$_DFFE_PP_/QN`` to ``u_lane_1/tap_data_q[39]$_DFF_P_/D``
     - +75.9
     - 267.2 / 242.9
     - ``u_tap_loader.tap_we_q[7]$_DFF_P_/QN`` to ``u_lane_7/tap_we_q$_SDFF_PP0_/D``
   * - window into the lanes
     - +125.3
     - 443.8 / 404.5
     - ``u_window.lane_win[1147]$_DFF_P_/QN`` to ``u_lane_7/win_q[139]$_DFF_P_/D``
     - +64.9
     - 264.6 / 248.5
     - ``u_window.lane_win[33]$_DFF_P_/QN`` to ``u_lane_0/win_q[33]$_DFF_P_/D``
   * - lane outputs into the DAC register
     - +460.4
     - 404.2 / 431.5
     - ``u_lane_6/out_data[19]$_DFF_P_/QN`` to ``dac_q[163]$_DFF_P_/D``
     - +63.0
     - 242.3 / 263.4
     - ``u_lane_0/out_data[2]$_DFF_P_/QN`` to ``dac_q[2]$_DFF_P_/D``
   * - DAC capture writes
     - +109.1
     - 423.3 / 429.6
     - ``u_dac_capture.writing_q$_DFFE_PP_/QN`` to ``u_dac_capture.gen_bank[2].u_bank.u_ram/ce_in``
     - +21.9
     - 265.4 / 268.9
     - ``u_dac_capture.row_q[0]$_DFFE_PP_/QN`` to ``u_dac_capture.gen_bank[2].u_bank.u_ram/addr_in[0]``
   * - engine capture reads
     - +492.8
     - 432.0 / 427.8
     - ``u_lb_capture.gen_bank[0].u_bank.u_ram/rdata_out[53]`` to ``u_lb_capture.en_rdata_q[53]$_DFFE_PP_/D``
     - +173.0
     - 264.3 / 270.0
     - ``u_dac_capture.gen_bank[1].u_bank.u_ram/rd_out[8]`` to ``u_dac_capture.en_rdata_q[72]$_DFFE_PP_/D``
   * - engine coefficient loop
     - +126.9
     - 429.4 / 427.1
     - ``u_engine.u_coefficients.coefficient_re_q[6][13]$_DFFE_PP_/QN`` to ``u_engine.u_coefficients.coefficient_re_q[3][8]$_DFFE_PP_/D``
     - +31.4
     - 262.0 / 262.0
     - ``u_engine.u_coefficients.coefficient_im_q[10][14]$_DFFE_PP_/QN`` to ``u_engine.u_coefficients.coefficient_im_q[10][14]$_DFFE_PP_/D``
   * - engine accumulator loop
     - +114.1
     - 426.4 / 426.4
     - ``u_engine.u_accumulator.sum_im[0]$_DFF_P_/QN`` to ``u_engine.u_accumulator.sum_im[17]$_DFF_P_/D``
     - +43.2
     - 262.8 / 266.5
     - ``u_engine.u_accumulator.sum_re[27]$_DFF_P_/QN`` to ``u_engine.u_accumulator.sum_re[17]$_DFF_P_/D``
