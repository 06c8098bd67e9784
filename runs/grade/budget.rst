.. Written by scripts/grade_budget_table.py from the budget files in this folder; do not edit.

Setup budget of the 1.2 GHz grade
==================================

Worst setup slack at SS of each endpoint group, functional mode, from
``scripts/grade_budget.tcl``: the lane alone under its own port budget, and both
levels flat with the top's constraints. Release 1.2's layouts (run 17) are timed with
the 1.0625 GHz and the 1.2 GHz constraints. The trial is a build at 833 ps before any
RTL change or offset (the lane's first build, and for the flat design the fourth trial
of run 18, whose top came from the unchanged stages), with only endpoints under +20 ps
written. The grade is the layout of run 18. A group is shown if it is under +20 ps at
833 ps on the 1.2 layout, or if the plan names its class.

.. list-table::
   :header-rows: 1
   :widths: 6 28 9 9 9 9 30

   * - level
     - endpoint group
     - 1.2 at 941 ps
     - 1.2 at 833 ps
     - trial at 833 ps
     - grade
     - planned fix
   * - lane
     - ``total_q``
     - +32.0
     - -75.9
     - > +20
     - +32.6
     - S5: lane synthesized at 833 ps; the product and tree stages meet without moving carry bits
   * - lane
     - ``tree_sum_q``
     - +38.9
     - -68.9
     - +11.2
     - +21.5
     - S5: lane synthesized at 833 ps; the product and tree stages meet without moving carry bits
   * - lane
     - ``tree_carry_q``
     - +58.9
     - -48.9
     - > +20
     - +37.0
     - S5: lane synthesized at 833 ps; the product and tree stages meet without moving carry bits
   * - lane
     - ``product_sum_q``
     - +106.8
     - -1.0
     - > +20
     - +34.0
     - S5: lane synthesized at 833 ps; the product and tree stages meet without moving carry bits
   * - lane
     - ``win_q``
     - +10.9
     - +10.9
     - -0.5
     - +46.2
     - lane port: 30 ps minimum input in shift mode, hold repaired on the routed lane
   * - lane
     - ``tap_index_q``
     - +11.5
     - +11.5
     - +11.0
     - +58.2
     - lane port: 30 ps minimum input in shift mode, hold repaired on the routed lane
   * - lane
     - ``u_tap_sets.g_shadow.word_q``
     - +13.1
     - +13.1
     - > +20
     - > +300
     - lane port: 30 ps minimum input in shift mode, hold repaired on the routed lane
   * - lane
     - ``tap_data_q``
     - +13.4
     - +13.4
     - +8.2
     - +56.8
     - lane port: 30 ps minimum input in shift mode, hold repaired on the routed lane
   * - lane
     - ``tap_swap_q``
     - +14.2
     - +14.2
     - +10.4
     - +64.6
     - lane port: 30 ps minimum input in shift mode, hold repaired on the routed lane
   * - lane
     - ``tap_we_q``
     - +15.4
     - +15.4
     - +10.7
     - +64.6
     - lane port: 30 ps minimum input in shift mode, hold repaired on the routed lane
   * - lane
     - ``rst_dsp_n_q``
     - +16.9
     - +16.9
     - +16.9
     - +28.1
     - lane port: 30 ps minimum input in shift mode, hold repaired on the routed lane
   * - lane
     - ``u_tap_sets.active_taps``
     - +17.2
     - +17.2
     - > +20
     - +16.9
     - lane port: 30 ps minimum input in shift mode, hold repaired on the routed lane
   * - lane
     - ``product_carry_q``
     - +126.8
     - +18.9
     - > +20
     - +20.3
     - S5: lane synthesized at 833 ps; the product and tree stages meet without moving carry bits
   * - flat
     - ``u_regs.ack_rdata_q``
     - +3.3
     - -104.6
     - -12.6
     - +32.5
     - offset +68 ps on the read data register
   * - flat
     - ``u_lane_*/total_q``
     - +32.0
     - -75.9
     - > +20
     - +32.6
     - S5: lane synthesized at 833 ps; the product and tree stages meet without moving carry bits
   * - flat
     - ``u_engine.u_sequencer.lane_word_q``
     - +32.0
     - -75.9
     - > +20
     - +93.2
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_regs.capture_row_q``
     - +33.5
     - -74.3
     - > +20
     - +66.8
     - resynthesis and repair at 833 ps (synchronizer outputs)
   * - flat
     - ``u_lane_*/tree_sum_q``
     - +38.9
     - -68.9
     - +7.8
     - +21.5
     - S5: lane synthesized at 833 ps; the product and tree stages meet without moving carry bits
   * - flat
     - ``u_engine.u_multiply.product_re``
     - +41.3
     - -66.5
     - -16.6
     - +60.6
     - offset +32 ps on the products
   * - flat
     - ``u_window.in_q``
     - +43.0
     - -64.9
     - +6.9
     - > +300
     - S3: valid registered apart, zeroing behind the register
   * - flat
     - ``u_engine.u_window.u_gain.ir_low_q``
     - +45.5
     - -62.4
     - -3.0
     - +21.0
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_tap_loader.tap_data_q``
     - +47.1
     - -60.7
     - +2.7
     - +37.0
     - resynthesis and repair at 833 ps (tap-bank SRAM and loader)
   * - flat
     - ``u_engine.u_multiply.ri_high_q``
     - +47.3
     - -60.5
     - -20.5
     - +23.1
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.u_window.u_gain.ri_low_q``
     - +49.3
     - -58.6
     - -12.1
     - +21.2
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.u_window.u_gain.ri_high_q``
     - +51.1
     - -56.8
     - +9.4
     - +19.6
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.u_multiply.rr_high_q``
     - +52.3
     - -55.5
     - +0.5
     - +27.2
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.u_window.u_gain.rr_low_q``
     - +53.7
     - -54.1
     - +13.1
     - +28.9
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``dac_q``
     - +53.7
     - -54.1
     - > +20
     - +76.4
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.u_window.u_gain.ir_high_q``
     - +54.2
     - -53.7
     - +0.8
     - +28.3
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.u_window.u_gain.ii_high_q``
     - +54.4
     - -53.4
     - +13.3
     - +31.3
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.u_multiply.ii_high_q``
     - +56.0
     - -51.9
     - -8.9
     - +72.5
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.u_window.u_gain.ii_low_q``
     - +56.1
     - -51.7
     - +7.8
     - +30.1
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.u_multiply.product_im``
     - +56.5
     - -51.4
     - -17.5
     - +48.5
     - offset +32 ps on the products
   * - flat
     - ``u_lane_*/tree_carry_q``
     - +58.9
     - -48.9
     - > +20
     - +37.0
     - S5: lane synthesized at 833 ps; the product and tree stages meet without moving carry bits
   * - flat
     - ``u_engine.u_window.u_gain.product_re``
     - +59.1
     - -48.7
     - > +20
     - +84.0
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.u_window.u_gain.rr_high_q``
     - +59.8
     - -48.1
     - +18.1
     - +54.0
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_tap_banks.g_bank.u_sram.u_ram/addr_in``
     - +60.0
     - -47.9
     - +9.4
     - +15.8
     - resynthesis and repair at 833 ps (tap-bank SRAM and loader)
   * - flat
     - ``u_tap_banks.g_bank.u_sram.u_ram/wd_in``
     - +60.1
     - -47.7
     - -18.7
     - +24.1
     - resynthesis and repair at 833 ps (tap-bank SRAM and loader)
   * - flat
     - ``u_engine.u_lag_select.metric_q``
     - +62.1
     - -45.8
     - > +20
     - +20.3
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.u_multiply.ir_high_q``
     - +62.9
     - -44.9
     - -11.5
     - +69.0
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.operand_a_q``
     - +64.3
     - -43.6
     - > +20
     - +49.3
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.u_window.u_gain.product_im``
     - +65.5
     - -42.4
     - > +20
     - +17.0
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.u_multiply.rr_low_q``
     - +65.5
     - -42.3
     - -17.0
     - +36.2
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.u_multiply.ii_low_q``
     - +65.6
     - -42.2
     - +9.1
     - +28.3
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.u_multiply.ir_low_q``
     - +67.0
     - -40.9
     - -17.1
     - +35.9
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.u_sequencer.state_q``
     - +69.0
     - -38.9
     - > +20
     - +76.0
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_regs.loop_req_q``
     - +69.3
     - -38.5
     - > +20
     - +27.9
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.u_gradient_ring.ring_im_q``
     - +70.6
     - -37.3
     - > +20
     - +56.8
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.u_coefficients.coefficient_re_q``
     - +71.0
     - -36.9
     - -35.3
     - +16.1
     - offset +27 ps on the coefficients
   * - flat
     - ``u_engine.u_sequencer.en_word_q``
     - +71.3
     - -36.5
     - > +20
     - +85.5
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.u_coefficients.coefficient_im_q``
     - +72.0
     - -35.8
     - -29.7
     - +12.4
     - offset +27 ps on the coefficients
   * - flat
     - ``u_tap_banks.ld_row_q``
     - +72.3
     - -35.6
     - +5.4
     - +29.9
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.u_gradient_ring.ring_re_q``
     - +75.9
     - -32.0
     - > +20
     - +36.7
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.u_accumulator.sum_im``
     - +77.4
     - -30.5
     - > +20
     - +54.8
     - resynthesis at 833 ps (engine loop adders)
   * - flat
     - ``u_engine.u_coefficients.step_im_q``
     - +79.7
     - -28.2
     - > +20
     - +75.9
     - resynthesis at 833 ps (engine loop adders)
   * - flat
     - ``u_dac_capture.ap_rvalid_q``
     - +85.2
     - -22.7
     - > +20
     - +165.7
     - resynthesis and repair at 833 ps (DAC capture)
   * - flat
     - ``u_engine.u_coefficients.step_re_q``
     - +85.5
     - -22.3
     - > +20
     - +63.8
     - resynthesis at 833 ps (engine loop adders)
   * - flat
     - ``u_regs.dc_q``
     - +88.1
     - -19.7
     - > +20
     - +158.5
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_lb_capture.u_writer.lb_data_q``
     - +92.0
     - -15.8
     - > +20
     - +58.5
     - S2: registers at the west pins; resynthesis and repair at 833 ps
   * - flat
     - ``u_engine.u_sequencer.error_q``
     - +92.1
     - -15.7
     - > +20
     - +252.8
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_regs.mu_shift_q``
     - +93.2
     - -14.6
     - > +20
     - +162.5
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.mu_q``
     - +97.8
     - -10.0
     - > +20
     - +134.4
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_lb_capture.gen_bank.u_bank.u_ram/ren_in``
     - +98.8
     - -9.0
     - > +20
     - +70.5
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_tap_banks.en_read_q``
     - +106.3
     - -1.6
     - > +20
     - +136.9
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_lane_*/product_sum_q``
     - +106.8
     - -1.0
     - > +20
     - +34.1
     - S5: lane synthesized at 833 ps; the product and tree stages meet without moving carry bits
   * - flat
     - ``u_lane_*/rst_dsp_n_q``
     - +107.3
     - -0.5
     - > +20
     - +276.7
     - lane port: 30 ps minimum input in shift mode, hold repaired on the routed lane
   * - flat
     - ``u_engine.u_sequencer.busy_q``
     - +108.1
     - +0.3
     - > +20
     - +196.1
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_lb_capture.invalid_q``
     - +108.4
     - +0.5
     - > +20
     - +231.4
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.u_multiply.ri_low_q``
     - +108.6
     - +0.8
     - +10.7
     - +47.1
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_regs.state_q``
     - +109.5
     - +1.7
     - > +20
     - +71.7
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_tap_banks.g_bank.u_sram.u_ram/we_in``
     - +110.2
     - +2.4
     - > +20
     - +82.2
     - resynthesis and repair at 833 ps (tap-bank SRAM and loader)
   * - flat
     - ``u_engine.u_accumulator.sum_re``
     - +111.4
     - +3.6
     - > +20
     - +59.5
     - resynthesis at 833 ps (engine loop adders)
   * - flat
     - ``u_engine.u_sequencer.request_tap_q``
     - +113.3
     - +5.5
     - > +20
     - +193.7
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_tap_loader.raw_q``
     - +114.3
     - +6.4
     - > +20
     - +86.3
     - resynthesis and repair at 833 ps (tap-bank SRAM and loader)
   * - flat
     - ``u_regs.dac_req_q``
     - +115.4
     - +7.5
     - > +20
     - +26.9
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_tap_banks.bank_read_q``
     - +118.9
     - +11.0
     - > +20
     - +66.7
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_dac_capture.gen_bank.u_bank.u_ram/ce_in``
     - +120.8
     - +12.9
     - > +20
     - +114.1
     - resynthesis and repair at 833 ps (DAC capture)
   * - flat
     - ``u_engine.gain_q``
     - +121.9
     - +14.0
     - > +20
     - +71.6
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_regs.ack_err_q``
     - +121.8
     - +14.0
     - > +20
     - +73.7
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_tap_banks.bank_rdata_q``
     - +123.5
     - +15.7
     - > +20
     - +110.6
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_lane_*/win_q``
     - +125.9
     - +18.1
     - > +20
     - +150.8
     - lane port: 30 ps minimum input in shift mode, hold repaired on the routed lane
   * - flat
     - ``clip_event_q``
     - +126.4
     - +18.5
     - > +20
     - +87.0
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_engine.u_sequencer.en_req_q``
     - +126.7
     - +18.8
     - > +20
     - +136.0
     - resynthesis, placement and repair at 833 ps
   * - flat
     - ``u_lane_*/product_carry_q``
     - +126.8
     - +18.9
     - > +20
     - +75.3
     - S5: lane synthesized at 833 ps; the product and tree stages meet without moving carry bits
   * - flat
     - ``u_lane_*/tap_data_q``
     - +126.8
     - +19.0
     - > +20
     - +100.3
     - lane port: 30 ps minimum input in shift mode, hold repaired on the routed lane
   * - flat
     - ``u_lane_*/tap_we_q``
     - +141.1
     - +33.2
     - > +20
     - +142.3
     - lane port: 30 ps minimum input in shift mode, hold repaired on the routed lane
   * - flat
     - ``u_lb_capture.u_writer.lb_valid_q``
     - +166.0
     - +58.1
     - > +20
     - +105.2
     - S2: registers at the west pins; resynthesis and repair at 833 ps
   * - flat
     - ``u_dac_capture.gen_bank.u_bank.u_ram/addr_in``
     - +190.2
     - +82.4
     - > +20
     - +123.2
     - resynthesis and repair at 833 ps (DAC capture)
   * - flat
     - ``u_tap_loader.ld_word_q``
     - +219.0
     - +111.2
     - > +20
     - +109.8
     - resynthesis and repair at 833 ps (tap-bank SRAM and loader)
   * - flat
     - ``u_tap_loader.lane_q``
     - +287.2
     - +179.3
     - > +20
     - +286.0
     - resynthesis and repair at 833 ps (tap-bank SRAM and loader)
   * - flat
     - ``u_tap_loader.tap_we_q``
     - +288.2
     - +180.4
     - > +20
     - +256.6
     - resynthesis and repair at 833 ps (tap-bank SRAM and loader)
   * - flat
     - ``u_tap_loader.ld_req_q``
     - > +300
     - +203.7
     - > +20
     - +253.2
     - resynthesis and repair at 833 ps (tap-bank SRAM and loader)
   * - flat
     - ``u_lane_*/tap_index_q``
     - > +300
     - +204.0
     - > +20
     - +128.1
     - lane port: 30 ps minimum input in shift mode, hold repaired on the routed lane
   * - flat
     - ``u_lane_*/tap_swap_q``
     - > +300
     - +214.8
     - > +20
     - +138.1
     - lane port: 30 ps minimum input in shift mode, hold repaired on the routed lane
   * - flat
     - ``u_tap_loader.pending_q``
     - > +300
     - +260.7
     - > +20
     - +279.6
     - resynthesis and repair at 833 ps (tap-bank SRAM and loader)
   * - flat
     - ``u_tap_loader.tap_swap_q``
     - > +300
     - +261.1
     - > +20
     - > +300
     - resynthesis and repair at 833 ps (tap-bank SRAM and loader)
   * - flat
     - ``u_tap_loader.busy_q``
     - > +300
     - +262.1
     - > +20
     - +293.4
     - resynthesis and repair at 833 ps (tap-bank SRAM and loader)
   * - flat
     - ``u_tap_loader.load_err_q``
     - > +300
     - +268.8
     - > +20
     - > +300
     - resynthesis and repair at 833 ps (tap-bank SRAM and loader)
   * - flat
     - ``u_tap_loader.tap_index_q``
     - > +300
     - +276.6
     - > +20
     - > +300
     - resynthesis and repair at 833 ps (tap-bank SRAM and loader)
   * - flat
     - ``u_tap_loader.send_q``
     - > +300
     - +291.9
     - > +20
     - > +300
     - resynthesis and repair at 833 ps (tap-bank SRAM and loader)
   * - flat
     - ``u_tap_loader.index_q``
     - > +300
     - > +300
     - > +20
     - +288.7
     - resynthesis and repair at 833 ps (tap-bank SRAM and loader)
