Skew schedule record
====================

3 register groups take a scheduled clock offset, which the clock tree step gives them by
query after the balanced tree is built: coefficients (384 registers, target +30 ps, +27.2
ps over their balanced tree at SS), products (42 registers, target +24 ps, +31.9 ps over
their balanced tree at SS), read_data (32 registers, target +50 ps, +67.5 ps over their
balanced tree at SS). Their rows in the sink table below give the path each serves and the
slack on both sides. The clk_dsp tree runs as a trunk from the east root to the lane
array, where an H-tree feeds the eight lane clock pins, and its other branches reach the
top's registers. The SRAM clock pins hang on the register tree. An arrival here is the
midpoint of the early and late clock latency at a clock pin, from the rising edge at the
clock port, derated, in flat timing of both levels with their extracted parasitics and one
corner in each session. Slack is taken in the functional mode, setup at SS and hold at FF.

``make schedule`` wrote this record with ``scripts/schedule.tcl`` and
``scripts/schedule_record.py``, from the layouts of commit ``adefa32`` (the top's ECO
database and the lane's final database, lane parasitics extracted from the routes of
8_final, top parasitics extracted from the routes of 9_eco, clocks propagated, functional
constraints constraints/iqc_top_1200.sdc).

Balanced arrival
----------------

The balanced arrival of a clock is the mean over every rising-edge register that it
reaches in the flat design, the lanes' registers included. SRAM clock pins and clock gates
are left out of it.

======= ====== ============= ========= ============== ================ =============== ====================
clock   corner balanced (ps) registers range (ps)     lanes' mean (ps) top's mean (ps) SRAM clock pins (ps)
======= ====== ============= ========= ============== ================ =============== ====================
clk_dsp SS     419.5         20,985    409.2 to 509.5 414.6 (14,600)   430.8 (6,385)   428.8 to 441.0 (11)
clk_dsp FF     256.8         20,985    244.0 to 320.3 248.6 (14,600)   275.6 (6,385)   272.9 to 282.4 (11)
clk_obs SS     284.8         254       280.4 to 286.8 none             284.8 (254)     288.9 to 295.7 (3)
clk_obs FF     204.5         254       200.4 to 206.1 none             204.5 (254)     206.9 to 212.7 (3)
======= ====== ============= ========= ============== ================ =============== ====================

Sinks away from the balanced arrival
------------------------------------

A group is listed with its sinks that lie more than 20 ps from the balanced arrival at SS
(702 sinks), and the same sinks are timed at FF, where 2,086 sinks lie more than 20 ps
from that corner's balanced arrival. Lanes are grouped by instance, top registers by unit,
and SRAM clock pins by the unit that holds them. At SS the top's registers average 16.3 ps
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
     - scheduled group ``coefficients``
     - 384 of 384
     - +31.1 to +43.3
     - +28.0 to +36.9
     - yes
     - scheduled offset (the tap load from the tap banks' read valid and the sequencer reaches the coefficients across the die)
     - ``u_dac_capture``, ``u_engine``
     - ``u_engine``, ``u_tap_banks``
     - +12.4 / +34.9
     - +10.3 / +15.3
   * - clk_dsp
     - scheduled group ``products``
     - 42 of 42
     - +31.5 to +34.9
     - +27.6 to +29.9
     - yes
     - scheduled offset (the multiplier's adding stage misses where the gradient ring behind it has slack)
     - ``u_engine``
     - ``u_engine``
     - +48.5 / +36.7
     - +12.8 / +12.8
   * - clk_dsp
     - scheduled group ``read_data``
     - 32 of 32
     - +61.6 to +90.0
     - +41.2 to +63.5
     - yes
     - scheduled offset (the register read mux gathers from every unit of the die, and the held word leaves only through a bounded crossing)
     - ``iqc_top``, ``u_dac_capture``, ``u_engine``, ``u_lb_capture``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - ``iqc_top``, ``u_apb_slave``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``, ``u_window``
     - +32.5 / +352.9
     - +16.7 / +21.8
   * - clk_dsp
     - ``u_regs``
     - 73 of 510
     - +20.0 to +26.3
     - +24.1 to +31.1
     - not intentional
     - top register tree, whose registers average +11.3 ps at SS
     - ``u_engine``, ``u_regs``, ``u_reset_sync_dsp``, ``u_tap_banks``, ``u_tap_loader``
     - ``u_engine``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - +140.1 / +57.0
     - +14.9 / +13.0
   * - clk_dsp
     - ``u_tap_banks``
     - 112 of 420
     - +20.1 to +26.1
     - +24.1 to +30.9
     - not intentional
     - top register tree, whose registers average +11.3 ps at SS
     - ``u_engine``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - ``u_engine``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - +108.0 / +94.4
     - +15.5 / +15.5
   * - clk_dsp
     - ``u_tap_banks`` SRAM clock pins
     - 1 of 5
     - +21.5 to +21.5
     - +25.0 to +25.0
     - not intentional
     - SRAM clock pins on the register tree, whose registers average +11.3 ps at SS
     - ``u_engine``, ``u_regs``, ``u_tap_banks``
     - ``u_tap_banks``
     - +28.8 / +301.6
     - +21.8 / +185.0
   * - clk_dsp
     - ``u_tap_loader``
     - 58 of 458
     - +20.1 to +26.3
     - +24.1 to +31.1
     - not intentional
     - top register tree, whose registers average +11.3 ps at SS
     - ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - ``u_lane_0``, ``u_lane_1``, ``u_lane_2``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - +48.9 / +37.7
     - +10.9 / +13.4

Paths planned for an offset
---------------------------

The implementation plan (Clocks and modes) expected these paths to need an offset. Each
row gives the worst path of the class, with the clock arrival at its launching and
capturing cells. Capture is at the registers' D pins, so scan paths into SI are not
counted. Every class meets setup and hold on this layout, with its offsets. The least
setup slack is +12.4 ps (tap load into the coefficients), and the least hold slack is
+12.8 ps (loopback inputs).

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
     - +267.8
     - 439.3 / 426.4
     - ``u_tap_banks.g_bank[0].u_sram.u_ram/rd_out[33]`` to ``u_tap_banks.bank_rdata_q[33]$_DFFE_PP_/D``
     - +174.0
     - 276.6 / 287.0
     - ``u_tap_banks.g_bank[4].u_sram.u_ram/rd_out[36]`` to ``u_tap_banks.bank_rdata_q[292]$_DFFE_PP_/D``
   * - tap bus into the lanes
     - +100.3
     - 445.6 / 411.6
     - ``u_tap_loader.tap_data_q[14]$_DFFE_PP_/QN`` to ``u_lane_0/tap_data_q[14]$_DFF_P_/D``
     - +61.9
     - 277.3 / 246.4
     - ``u_tap_loader.tap_we_q[6]$_DFF_P_/QN`` to ``u_lane_6/tap_we_q$_SDFF_PP0_/D``
   * - window into the lanes
     - +150.8
     - 427.9 / 413.0
     - ``u_window.lane_win[1129]$_SDFF_PP0_/QN`` to ``u_lane_7/win_q[121]$_DFF_P_/D``
     - +41.1
     - 271.1 / 247.0
     - ``u_window.lane_win[94]$_DFF_P_/QN`` to ``u_lane_0/win_q[94]$_DFF_P_/D``
   * - lane outputs into the DAC register
     - +362.3
     - 411.4 / 424.0
     - ``u_lane_4/out_data[17]$_DFF_P_/QN`` to ``dac_q[113]$_DFF_P_/D``
     - +56.5
     - 246.5 / 273.0
     - ``u_lane_0/out_data[13]$_DFF_P_/QN`` to ``dac_q[13]$_DFF_P_/D``
   * - DAC capture writes
     - +203.4
     - 425.4 / 433.2
     - ``u_dac_capture.start_q[0]$_DFF_P_/QN`` to ``u_dac_capture.gen_bank[2].u_bank.u_ram/ce_in``
     - +20.0
     - 272.1 / 276.4
     - ``u_dac_capture.vector_q[185]$_DFFE_PP_/QN`` to ``u_dac_capture.gen_bank[2].u_bank.u_ram/wd_in[57]``
   * - engine capture reads
     - +341.6
     - 428.8 / 425.8
     - ``u_lb_capture.gen_bank[0].u_bank.u_ram/rdata_out[54]`` to ``u_lb_capture.en_rdata_q[54]$_DFFE_PP_/D``
     - +179.4
     - 276.4 / 275.9
     - ``u_dac_capture.gen_bank[2].u_bank.u_ram/rd_out[7]`` to ``u_dac_capture.en_rdata_q[135]$_DFFE_PP_/D``
   * - engine coefficient loop
     - +54.3
     - 455.4 / 452.2
     - ``u_engine.u_coefficients.coefficient_im_q[8][0]$_DFFE_PP_/QN`` to ``u_engine.u_coefficients.coefficient_im_q[4][1]$_DFFE_PP_/D``
     - +33.0
     - 288.2 / 288.2
     - ``u_engine.u_coefficients.coefficient_re_q[11][14]$_DFFE_PP_/QN`` to ``u_engine.u_coefficients.coefficient_re_q[11][14]$_DFFE_PP_/D``
   * - engine accumulator loop
     - +78.5
     - 426.7 / 422.1
     - ``u_engine.u_accumulator.sum_im[0]$_DFF_P_/QN`` to ``u_engine.u_accumulator.sum_im[13]$_DFF_P_/D``
     - +49.9
     - 272.1 / 271.5
     - ``u_engine.u_accumulator.sum_re[27]$_DFF_P_/QN`` to ``u_engine.u_accumulator.sum_re[23]$_DFF_P_/D``
   * - tap load into the coefficients
     - +12.4
     - 430.2 / 459.5
     - ``u_engine.u_sequencer.state_q[3]$_DFFE_PP_/QN`` to ``u_engine.u_coefficients.coefficient_im_q[7][14]$_DFFE_PP_/D``
     - +51.0
     - 274.2 / 288.8
     - ``u_engine.u_sequencer.return_tap_q[2]$_DFFE_PP_/QN`` to ``u_engine.u_coefficients.coefficient_im_q[4][3]$_DFFE_PP_/D``
   * - coefficients into the tap-bank SRAMs
     - +34.9
     - 457.2 / 439.3
     - ``u_engine.u_coefficients.coefficient_im_q[2][4]$_DFFE_PP_/QN`` to ``u_tap_banks.g_bank[0].u_sram.u_ram/wd_in[36]``
     - +125.4
     - 288.4 / 276.6
     - ``u_engine.u_coefficients.coefficient_re_q[7][12]$_DFFE_PP_/QN`` to ``u_tap_banks.g_bank[4].u_sram.u_ram/wd_in[28]``
   * - register read data
     - +32.5
     - 435.6 / 509.4
     - ``u_regs.u_addr_sync.sync_q[1][3]$_DFF_P_/QN`` to ``u_regs.ack_rdata_q[3]$_DFFE_PP_/D``
     - +20.8
     - 269.1 / 301.5
     - ``u_regs.irq_en_q[6]$_DFFE_PP_/QN`` to ``u_regs.ack_rdata_q[6]$_DFFE_PP_/D``
   * - multiplier into the products
     - +48.5
     - 429.1 / 454.2
     - ``u_engine.u_multiply.ri_low_q[6]$_DFF_P_/QN`` to ``u_engine.u_multiply.product_im[16]$_DFF_P_/D``
     - +44.3
     - 270.4 / 286.6
     - ``u_engine.u_multiply.ir_high_q[19]$_DFF_P_/QN`` to ``u_engine.u_multiply.product_im[17]$_DFF_P_/D``
   * - products into the gradient ring
     - +36.7
     - 451.3 / 424.0
     - ``u_engine.u_multiply.product_re[0]$_DFF_P_/QN`` to ``u_engine.u_gradient_ring.ring_re_q[0][26]$_DFFE_PP_/D``
     - +57.0
     - 284.7 / 271.2
     - ``u_engine.u_multiply.product_re[0]$_DFF_P_/QN`` to ``u_engine.u_gradient_ring.ring_re_q[0][0]$_DFFE_PP_/D``
   * - sample inputs
     - +42.6
     - port / 430.0
     - ``smp_data[56]`` to ``u_window.raw_q[56]$_DFF_P_/D``
     - +22.6
     - port / 272.9
     - ``smp_data[20]`` to ``u_window.raw_q[20]$_DFF_P_/D``
   * - loopback inputs
     - +58.5
     - port / 285.0
     - ``lb_data[102]`` to ``u_lb_capture.u_writer.lb_data_q[102]$_DFFE_PP_/D``
     - +12.8
     - port / 204.4
     - ``lb_data[68]`` to ``u_lb_capture.u_writer.lb_data_q[68]$_DFFE_PP_/D``
