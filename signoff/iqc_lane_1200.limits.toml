kind = "block"
kit = "asap7"
cells = 48000                       # twice the 24,000 estimate

[limits]
ir_drop_pct = 0.5                   # of the 2% per rail, the top keeps 1.5%

[routing]
top_layer = "M6"                    # the top uses M7 and one M6 track in three over the lane
top_supply_layer = "M6"

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.83333                 # 1.2 GHz, a 9.6 GS/s DAC
uncertainty_ns = [0.010, 0.028]

# CLOCKS, SCAN SHIFT MODE
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# OUTLINE OF RELEASE 1.0, KEPT SO THAT THE TOP'S FLOORPLAN STAYS
[[goal]]
figure = "die_area_um2"
max = 2861
