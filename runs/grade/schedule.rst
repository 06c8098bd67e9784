Skew schedule record
====================

3 register groups take a scheduled clock offset, which the clock tree step gives them by
query after the balanced tree is built: coefficients (384 registers, target +30 ps, +27.4
ps over their balanced tree at SS), products (42 registers, target +24 ps, +33.0 ps over
their balanced tree at SS), read_data (32 registers, target +50 ps, +47.2 ps over their
balanced tree at SS). Their rows in the sink table below give the path each serves and the
slack on both sides. The clk_dsp tree runs as a trunk from the east root to the lane
array, where an H-tree feeds the eight lane clock pins, and its other branches reach the
top's registers. The SRAM clock pins hang on the register tree. An arrival here is the
midpoint of the early and late clock latency at a clock pin, from the rising edge at the
clock port, derated, in flat timing of both levels with their extracted parasitics and one
corner in each session. Slack is taken in the functional mode, setup at SS and hold at FF.

``make schedule`` wrote this record with ``scripts/schedule.tcl`` and
``scripts/schedule_record.py``, from the layouts of commit ``99065d7`` (the top's ECO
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
clk_dsp SS     402.8         21,001    388.8 to 495.9 402.2 (14,600)   404.2 (6,401)   401.8 to 455.4 (11)
clk_dsp FF     243.8         21,001    234.0 to 323.7 238.5 (14,600)   255.9 (6,401)   251.6 to 301.7 (11)
clk_obs SS     276.8         254       273.9 to 278.7 none             276.8 (254)     283.6 to 288.4 (3)
clk_obs FF     197.2         254       195.2 to 198.8 none             197.2 (254)     202.2 to 203.9 (3)
======= ====== ============= ========= ============== ================ =============== ====================

Sinks away from the balanced arrival
------------------------------------

A group is listed with its sinks that lie more than 20 ps from the balanced arrival at SS
(923 sinks), and the same sinks are timed at FF, where 1,235 sinks lie more than 20 ps
from that corner's balanced arrival. Lanes are grouped by instance, top registers by unit,
and SRAM clock pins by the unit that holds them. At SS the top's registers average 2.0 ps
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
     - 3 of 272
     - +23.8 to +38.2
     - +32.6 to +46.3
     - not intentional
     - top register tree, whose registers average +1.4 ps at SS
     - ``iqc_top``, ``u_regs``
     - ``iqc_top``, ``u_regs``
     - +677.9 / +691.1
     - +15.9 / +15.9
   * - clk_dsp
     - scheduled group ``coefficients``
     - 350 of 384
     - +20.0 to +29.9
     - +18.7 to +27.8
     - yes
     - scheduled offset (the tap load from the tap banks' read valid and the sequencer reaches the coefficients across the die)
     - ``iqc_top``, ``u_dac_capture``, ``u_engine``, ``u_lb_capture``, ``u_tap_banks``
     - ``u_engine``, ``u_tap_banks``
     - +33.0 / +73.6
     - +13.4 / +20.2
   * - clk_dsp
     - scheduled group ``products``
     - 42 of 42
     - +20.5 to +24.9
     - +19.9 to +23.2
     - yes
     - scheduled offset (the multiplier's adding stage misses where the gradient ring behind it has slack)
     - ``u_engine``
     - ``u_engine``
     - +24.3 / +43.0
     - +12.2 / +12.2
   * - clk_dsp
     - scheduled group ``read_data``
     - 32 of 32
     - +23.8 to +93.0
     - +22.2 to +79.9
     - yes
     - scheduled offset (the register read mux gathers from every unit of the die, and the held word leaves only through a bounded crossing)
     - ``u_dac_capture``, ``u_engine``, ``u_lb_capture``, ``u_regs``, ``u_reset_sync_dsp``, ``u_tap_banks``, ``u_tap_loader``, ``u_window``
     - ``u_apb_slave``, ``u_engine``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``, ``u_window``
     - +29.7 / +122.1
     - +16.3 / +17.1
   * - clk_dsp
     - ``u_regs``
     - 176 of 525
     - +27.8 to +49.1
     - +36.0 to +56.9
     - not intentional
     - top register tree, whose registers average +1.4 ps at SS
     - ``iqc_top``, ``u_apb_slave``, ``u_regs``
     - ``u_apb_slave``, ``u_irq_sync``, ``u_regs``, ``u_reset_sync_dsp``, ``u_tap_banks``, ``u_tap_loader``
     - +91.1 / +46.2
     - +12.2 / +12.2
   * - clk_dsp
     - ``u_reset_sync_dsp``
     - 3 of 4
     - +37.7 to +37.9
     - +45.9 to +46.1
     - not intentional
     - top register tree, whose registers average +1.4 ps at SS
     - ports, ``u_regs``, ``u_reset_sync_dsp``
     - ``u_regs``, ``u_reset_sync_dsp``
     - +387.9 / +249.8
     - +15.2 / +20.5
   * - clk_dsp
     - ``u_tap_banks``
     - 209 of 420
     - +22.5 to +49.6
     - +30.9 to +57.2
     - not intentional
     - top register tree, whose registers average +1.4 ps at SS
     - ``u_engine``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - ``u_engine``, ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - +81.5 / +33.0
     - +14.6 / +15.3
   * - clk_dsp
     - ``u_tap_banks`` SRAM clock pins
     - 4 of 5
     - +27.4 to +52.6
     - +33.9 to +57.9
     - not intentional
     - SRAM clock pins on the register tree, whose registers average +1.4 ps at SS
     - ``u_engine``, ``u_regs``, ``u_tap_banks``
     - ``u_tap_banks``
     - +28.4 / +204.3
     - +25.4 / +186.5
   * - clk_dsp
     - ``u_tap_loader``
     - 101 of 458
     - +22.5 to +49.6
     - +30.9 to +57.2
     - not intentional
     - top register tree, whose registers average +1.4 ps at SS
     - ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - ``u_regs``, ``u_tap_banks``, ``u_tap_loader``
     - +67.6 / +28.9
     - +15.7 / +14.6
   * - clk_dsp
     - ``u_window``
     - 3 of 1,610
     - +49.1 to +49.6
     - +56.9 to +57.2
     - not intentional
     - top register tree, whose registers average +1.4 ps at SS
     - ``u_regs``, ``u_window``
     - ``u_lane_5``, ``u_lane_7``, ``u_regs``
     - +306.8 / +312.4
     - +34.0 / +39.4

Paths planned for an offset
---------------------------

The implementation plan (Clocks and modes) expected these paths to need an offset. Each
row gives the worst path of the class, with the clock arrival at its launching and
capturing cells. Capture is at the registers' D pins, so scan paths into SI are not
counted. Every class meets setup and hold on this layout, with its offsets. The least
setup slack is +12.9 ps (loopback inputs), and the least hold slack is +16.8 ps (DAC
capture writes).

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
     - +204.3
     - 443.9 / 407.1
     - ``u_tap_banks.g_bank[1].u_sram.u_ram/rd_out[36]`` to ``u_tap_banks.bank_rdata_q[100]$_DFFE_PP_/D``
     - +140.8
     - 259.9 / 299.3
     - ``u_tap_banks.g_bank[3].u_sram.u_ram/rd_out[59]`` to ``u_tap_banks.bank_rdata_q[251]$_DFFE_PP_/D``
   * - tap bus into the lanes
     - +95.0
     - 398.8 / 399.8
     - ``u_tap_loader.tap_data_q[2]$_DFFE_PP_/QN`` to ``u_lane_0/tap_data_q[2]$_DFF_P_/D``
     - +54.5
     - 252.9 / 235.7
     - ``u_tap_loader.tap_we_q[7]$_DFF_P_/QN`` to ``u_lane_7/tap_we_q$_SDFF_PP0_/D``
   * - window into the lanes
     - +153.1
     - 392.9 / 399.5
     - ``u_window.lane_win[1139]$_SDFF_PP0_/QN`` to ``u_lane_7/win_q[131]$_DFF_P_/D``
     - +27.9
     - 246.1 / 237.0
     - ``u_window.lane_win[406]$_DFF_P_/QN`` to ``u_lane_2/win_q[118]$_DFF_P_/D``
   * - lane outputs into the DAC register
     - +318.9
     - 398.7 / 401.2
     - ``u_lane_4/out_data[17]$_DFF_P_/QN`` to ``dac_q[113]$_DFF_P_/D``
     - +54.0
     - 240.4 / 246.4
     - ``u_lane_1/out_data[8]$_DFF_P_/QN`` to ``dac_q[32]$_DFF_P_/D``
   * - DAC capture writes
     - +213.6
     - 400.6 / 402.8
     - ``u_dac_capture.writing_q$_DFFE_PP_/QN`` to ``u_dac_capture.gen_bank[0].u_bank.u_ram/addr_in[2]``
     - +16.8
     - 252.5 / 255.1
     - ``u_dac_capture.vector_q[157]$_DFFE_PP_/QN`` to ``u_dac_capture.gen_bank[2].u_bank.u_ram/wd_in[29]``
   * - engine capture reads
     - +369.8
     - 401.8 / 394.9
     - ``u_lb_capture.gen_bank[0].u_bank.u_ram/rdata_out[62]`` to ``u_lb_capture.en_rdata_q[62]$_DFFE_PP_/D``
     - +176.9
     - 252.3 / 258.2
     - ``u_dac_capture.gen_bank[1].u_bank.u_ram/rd_out[46]`` to ``u_dac_capture.en_rdata_q[110]$_DFFE_PP_/D``
   * - engine coefficient loop
     - +73.6
     - 427.1 / 424.6
     - ``u_engine.u_coefficients.coefficient_im_q[0][7]$_DFFE_PP_/QN`` to ``u_engine.u_coefficients.coefficient_im_q[4][9]$_DFFE_PP_/D``
     - +36.6
     - 268.3 / 268.3
     - ``u_engine.u_coefficients.coefficient_im_q[10][1]$_DFFE_PP_/QN`` to ``u_engine.u_coefficients.coefficient_im_q[10][1]$_DFFE_PP_/D``
   * - engine accumulator loop
     - +80.2
     - 396.7 / 399.9
     - ``u_engine.u_accumulator.sum_re[0]$_DFF_P_/QN`` to ``u_engine.u_accumulator.sum_re[21]$_DFF_P_/D``
     - +42.0
     - 250.5 / 250.3
     - ``u_engine.u_accumulator.sum_re[27]$_DFF_P_/QN`` to ``u_engine.u_accumulator.sum_re[0]$_DFF_P_/D``
   * - tap load into the coefficients
     - +73.1
     - 401.5 / 422.6
     - ``u_tap_banks.en_read_q[2]$_DFF_P_/QN`` to ``u_engine.u_coefficients.coefficient_re_q[6][7]$_DFFE_PP_/D``
     - +41.5
     - 252.6 / 269.1
     - ``u_engine.u_sequencer.return_tap_q[1]$_DFFE_PP_/QN`` to ``u_engine.u_coefficients.coefficient_im_q[5][6]$_DFFE_PP_/D``
   * - coefficients into the tap-bank SRAMs
     - +77.1
     - 423.5 / 447.8
     - ``u_engine.u_coefficients.coefficient_im_q[2][3]$_DFFE_PP_/QN`` to ``u_tap_banks.g_bank[0].u_sram.u_ram/wd_in[35]``
     - +82.5
     - 265.3 / 301.7
     - ``u_engine.u_coefficients.coefficient_im_q[11][3]$_DFFE_PP_/QN`` to ``u_tap_banks.g_bank[4].u_sram.u_ram/wd_in[3]``
   * - register read data
     - +29.7
     - 400.7 / 461.6
     - ``u_dac_capture.ap_rdata_q[15]$_DFFE_PP_/QN`` to ``u_regs.ack_rdata_q[15]$_DFFE_PP_/D``
     - +32.1
     - 249.2 / 298.4
     - ``u_regs.irq_en_q[5]$_DFFE_PP_/QN`` to ``u_regs.ack_rdata_q[5]$_DFFE_PP_/D``
   * - multiplier into the products
     - +24.3
     - 399.9 / 423.5
     - ``u_engine.u_multiply.rr_high_q[0]$_DFF_P_/QN`` to ``u_engine.u_multiply.product_re[20]$_DFF_P_/D``
     - +51.0
     - 250.9 / 267.0
     - ``u_engine.u_multiply.ir_high_q[1]$_DFF_P_/QN`` to ``u_engine.u_multiply.product_im[0]$_DFF_P_/D``
   * - products into the gradient ring
     - +51.3
     - 427.4 / 397.1
     - ``u_engine.u_multiply.product_im[0]$_DFF_P_/QN`` to ``u_engine.u_gradient_ring.ring_im_q[0][23]$_DFFE_PP_/D``
     - +64.6
     - 266.1 / 247.8
     - ``u_engine.u_multiply.product_re[0]$_DFF_P_/QN`` to ``u_engine.u_gradient_ring.ring_re_q[0][0]$_DFFE_PP_/D``
   * - sample inputs
     - +32.1
     - port / 401.8
     - ``smp_data[171]`` to ``u_window.raw_q[171]$_DFF_P_/D``
     - +36.5
     - port / 247.0
     - ``smp_data[99]`` to ``u_window.raw_q[99]$_DFF_P_/D``
   * - loopback inputs
     - +12.9
     - port / 276.1
     - ``lb_data[121]`` to ``u_lb_capture.u_writer.lb_data_q[121]$_DFFE_PP_/D``
     - +42.7
     - 198.8 / 198.8
     - ``u_lb_capture.u_writer.lb_data_q[187]$_DFFE_PP_/QN`` to ``u_lb_capture.u_writer.lb_data_q[187]$_DFFE_PP_/D``
