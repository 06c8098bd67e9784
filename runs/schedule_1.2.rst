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
``scripts/schedule_record.py``, from the layouts of commit ``5f4dbcf`` (the top's ECO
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
clk_dsp SS     416.4         20,981    401.4 to 442.6 409.4 (14,600)   432.3 (6,381)   436.0 to 444.8 (11)
clk_dsp FF     252.6         20,981    237.6 to 281.4 244.0 (14,600)   272.5 (6,381)   271.0 to 281.3 (11)
clk_obs SS     268.1         254       264.9 to 270.6 none             268.1 (254)     270.8 to 275.2 (3)
clk_obs FF     193.6         254       191.4 to 195.6 none             193.6 (254)     194.6 to 198.6 (3)
======= ====== ============= ========= ============== ================ =============== ====================

Sinks away from the balanced arrival
------------------------------------

A group is listed with its sinks that lie more than 20 ps from the balanced arrival at SS
(1,142 sinks), and the same sinks are timed at FF, where 2,658 sinks lie more than 20 ps
from that corner's balanced arrival. Lanes are grouped by instance, top registers by unit,
and SRAM clock pins by the unit that holds them. At SS the top's registers average 22.9 ps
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
     - 68 of 269
     - +20.1 to +26.3
     - +18.4 to +28.8
     - not intentional
     - top register tree, whose registers average +15.9 ps at SS
     - ``iqc_top``, ``u_dac_capture``, ``u_engine``, ``u_lane_0``, ``u_lane_1``, ``u_lane_2``, ``u_lane_4``, ``u_regs``, ``u_reset_sync_dsp``, ``u_tap_banks``, ``u_tap_loader``, ``u_window``
     - ``iqc_top``, ports, ``u_dac_capture``, ``u_engine``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``, ``u_window``
     - +85.5 / +135.3
     - +17.0 / +14.5
   * - clk_dsp
     - ``u_dac_capture``
     - 110 of 465
     - +20.0 to +21.9
     - +23.6 to +25.9
     - not intentional
     - top register tree, whose registers average +15.9 ps at SS
     - ``iqc_top``, ``u_dac_capture``, ``u_engine``, ``u_reset_sync_dsp``
     - ``iqc_top``, ``u_dac_capture``, ``u_engine``, ``u_regs``
     - +243.3 / +118.0
     - +13.1 / +15.6
   * - clk_dsp
     - ``u_dac_capture`` SRAM clock pins
     - 3 of 3
     - +20.9 to +22.8
     - +22.6 to +24.5
     - not intentional
     - SRAM clock pins on the register tree, whose registers average +15.9 ps at SS
     - ``u_dac_capture``, ``u_regs``
     - ``u_dac_capture``
     - +120.8 / +447.4
     - +14.3 / +179.0
   * - clk_dsp
     - ``u_engine``
     - 177 of 2,303
     - +20.0 to +21.5
     - +23.2 to +25.8
     - not intentional
     - top register tree, whose registers average +15.9 ps at SS
     - ``u_dac_capture``, ``u_engine``, ``u_reset_sync_dsp``
     - ``u_dac_capture``, ``u_engine``, ``u_regs``
     - +76.2 / +43.8
     - +8.3 / +10.7
   * - clk_dsp
     - ``u_lb_capture`` SRAM clock pins
     - 2 of 3
     - +22.0 to +25.9
     - +24.7 to +28.0
     - not intentional
     - SRAM clock pins on the register tree, whose registers average +15.9 ps at SS
     - ``u_engine``, ``u_lb_capture``, ``u_regs``
     - ``u_lb_capture``
     - +107.2 / +440.0
     - +14.3 / +185.0
   * - clk_dsp
     - ``u_regs``
     - 231 of 542
     - +20.1 to +26.2
     - +18.4 to +28.6
     - not intentional
     - top register tree, whose registers average +15.9 ps at SS
     - ``iqc_top``, ``u_apb_slave``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - ``u_apb_slave``, ``u_irq_sync``, ``u_lb_capture``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - +32.5 / +25.1
     - +12.0 / +12.0
   * - clk_dsp
     - ``u_reset_sync_dsp``
     - 1 of 4
     - +23.1 to +23.1
     - +19.5 to +19.5
     - not intentional
     - top register tree, whose registers average +15.9 ps at SS
     - ``u_regs``, ``u_reset_sync_dsp``
     - ``iqc_top``, ``u_dac_capture``, ``u_engine``, ``u_regs``, ``u_tap_banks``
     - +653.5 / +38.1
     - +59.9 / +71.0
   * - clk_dsp
     - ``u_tap_banks``
     - 186 of 420
     - +20.0 to +23.8
     - +17.6 to +25.6
     - not intentional
     - top register tree, whose registers average +15.9 ps at SS
     - ``iqc_top``, ``u_engine``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - ``iqc_top``, ``u_engine``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - +72.3 / +60.0
     - +12.6 / +13.6
   * - clk_dsp
     - ``u_tap_banks`` SRAM clock pins
     - 5 of 5
     - +20.8 to +28.4
     - +18.3 to +28.7
     - not intentional
     - SRAM clock pins on the register tree, whose registers average +15.9 ps at SS
     - ``u_engine``, ``u_regs``, ``u_tap_banks``
     - ``u_tap_banks``
     - +60.0 / +410.7
     - +16.3 / +181.3
   * - clk_dsp
     - ``u_tap_loader``
     - 229 of 458
     - +20.0 to +25.9
     - +16.9 to +23.9
     - not intentional
     - top register tree, whose registers average +15.9 ps at SS
     - ``iqc_top``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - ``u_lane_0``, ``u_lane_1``, ``u_lane_2``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - +54.9 / +47.1
     - +12.7 / +12.6
   * - clk_dsp
     - ``u_window``
     - 130 of 1,609
     - +20.4 to +23.6
     - +19.9 to +27.9
     - not intentional
     - top register tree, whose registers average +15.9 ps at SS
     - ``iqc_top``, ports, ``u_window``
     - ``iqc_top``, ``u_lane_3``, ``u_lane_7``, ``u_regs``, ``u_tap_loader``, ``u_window``
     - +204.4 / +153.8
     - +12.3 / +12.3

Paths planned for an offset
---------------------------

The implementation plan (Clocks and modes) expected these paths to need an offset. Each
row gives the worst path of the class, with the clock arrival at its launching and
capturing cells. Capture is at the registers' D pins, so scan paths into SI are not
counted. Every class meets setup and hold without an offset. The least setup slack is
+107.2 ps (engine coefficient loop), and the least hold slack is +14.3 ps (DAC capture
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
     - +410.7
     - 444.8 / 435.7
     - ``u_tap_banks.g_bank[1].u_sram.u_ram/rd_out[50]`` to ``u_tap_banks.bank_rdata_q[114]$_DFFE_PP_/D``
     - +181.3
     - 271.0 / 275.1
     - ``u_tap_banks.g_bank[4].u_sram.u_ram/rd_out[13]`` to ``u_tap_banks.bank_rdata_q[269]$_DFFE_PP_/D``
   * - tap bus into the lanes
     - +126.8
     - 441.7 / 408.7
     - ``u_tap_loader.tap_data_q[32]$_DFFE_PP_/QN`` to ``u_lane_0/tap_data_q[32]$_DFF_P_/D``
     - +82.1
     - 270.6 / 244.5
     - ``u_tap_loader.tap_we_q[7]$_DFF_P_/QN`` to ``u_lane_7/tap_we_q$_SDFF_PP0_/D``
   * - window into the lanes
     - +125.9
     - 426.7 / 408.5
     - ``u_window.lane_win[1147]$_DFF_P_/QN`` to ``u_lane_7/win_q[139]$_DFF_P_/D``
     - +66.0
     - 262.0 / 249.3
     - ``u_window.lane_win[895]$_DFF_P_/QN`` to ``u_lane_6/win_q[31]$_DFF_P_/D``
   * - lane outputs into the DAC register
     - +442.2
     - 408.8 / 433.9
     - ``u_lane_3/out_data[13]$_DFF_P_/QN`` to ``dac_q[85]$_DFF_P_/D``
     - +63.7
     - 243.2 / 271.1
     - ``u_lane_2/out_data[13]$_DFF_P_/QN`` to ``dac_q[61]$_DFF_P_/D``
   * - DAC capture writes
     - +120.8
     - 431.1 / 438.0
     - ``u_dac_capture.writing_q$_DFFE_PP_/QN`` to ``u_dac_capture.gen_bank[0].u_bank.u_ram/ce_in``
     - +14.3
     - 275.6 / 277.1
     - ``u_dac_capture.vector_q[130]$_DFFE_PP_/QN`` to ``u_dac_capture.gen_bank[2].u_bank.u_ram/wd_in[2]``
   * - engine capture reads
     - +495.0
     - 436.0 / 432.8
     - ``u_lb_capture.gen_bank[0].u_bank.u_ram/rdata_out[20]`` to ``u_lb_capture.en_rdata_q[20]$_DFFE_PP_/D``
     - +179.0
     - 276.6 / 278.4
     - ``u_dac_capture.gen_bank[0].u_bank.u_ram/rd_out[21]`` to ``u_dac_capture.en_rdata_q[21]$_DFFE_PP_/D``
   * - engine coefficient loop
     - +107.2
     - 434.5 / 427.4
     - ``u_engine.u_coefficients.coefficient_re_q[0][10]$_DFFE_PP_/QN`` to ``u_engine.u_coefficients.coefficient_re_q[11][0]$_DFFE_PP_/D``
     - +32.6
     - 275.0 / 275.0
     - ``u_engine.u_coefficients.coefficient_re_q[5][7]$_DFFE_PP_/QN`` to ``u_engine.u_coefficients.coefficient_re_q[5][7]$_DFFE_PP_/D``
   * - engine accumulator loop
     - +119.6
     - 434.5 / 433.7
     - ``u_engine.u_accumulator.sum_re[8]$_DFF_P_/QN`` to ``u_engine.u_accumulator.sum_re[18]$_DFF_P_/D``
     - +57.5
     - 275.8 / 275.7
     - ``u_engine.u_accumulator.sum_im[0]$_DFF_P_/QN`` to ``u_engine.u_accumulator.sum_im[1]$_DFF_P_/D``
