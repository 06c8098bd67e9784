kind = "block"
kit = "asap7"
cells = 34000                       # top logic without its lanes, twice the 17,000 estimate

[limits]
ir_drop_pct = 1.5                   # of the 2% per rail, the lanes keep 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"             # M8 and M9 carry supply only

# SRAM power for the IR analysis, the 1.0625 GHz figures scaled to 1.2 GHz
[power]
macro_mw.fakeram_256x64 = 3.4
macro_mw.fakeram7_128x64 = 2.3
macro_mw.fakeregfile_128x64 = 2.3

[timing]
max_delay_ns = 0.8                  # crossings and asynchronous inputs, under one 833 ps period

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.83333                 # 1.2 GHz, a 9.6 GS/s DAC
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "clk_obs"
modes = ["func"]
period_ns = 0.83333
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# CLOCKS, SCAN SHIFT MODE
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# PORTS, FUNCTIONAL MODE
# The same picoseconds as at 1.0625 GHz: the neighbours' clock to output and wire, and the
# DAC's setup, do not shrink with the period.
[[timing.port]]
name = ["smp_data", "smp_valid", "smp_frame"]
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = ["lb_data", "lb_valid"]
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = ["dac_data"]
modes = ["func"]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr", "pwdata"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["prdata", "pready", "pslverr", "irq"]
modes = ["func"]
output_ns = [0.0, 5.0]

# PORTS, SCAN SHIFT MODE
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# DRIVERS AND LOADS, EVERY MODE
[[timing.port]]
name = ["clk_dsp", "clk_obs", "pclk", "scan_clk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# THROUGHPUT AND LATENCY, FROM THE WORKLOAD RUN
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 11

# OUTLINE OF RELEASE 1.0, KEPT SO THAT THE GRADE REPLACES IT IN PLACE
[[goal]]
figure = "die_area_um2"
max = 64960
