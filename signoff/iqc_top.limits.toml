kind = "block"
kit = "asap7"
cells = 34000                       # top logic without its lanes, twice the 17,000 estimate

[limits]
ir_drop_pct = 1.5                   # of the 2% per rail, the lanes keep 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"             # M8 and M9 carry supply only

[power]
macro_mw.fakeram_256x64 = 3.0
macro_mw.fakeram7_128x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

[timing]
max_delay_ns = 0.9                  # crossings and asynchronous inputs

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "clk_dsp"
modes = ["func"]
period_ns = 0.94118                 # 1.0625 GHz
uncertainty_ns = [0.010, 0.028]

[[timing.clock]]
name = "clk_obs"
modes = ["func"]
period_ns = 0.94118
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
# Every port is timed against scan_clk with the tester's 5 ns in and out, as APB is at the same 100 MHz.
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

# OUTLINE, FIXED AT RTL FREEZE
# 403.002 x 161.190 um, the 2.5:1 outline around two rows of four lanes with channels under 12 um
[[goal]]
figure = "die_area_um2"
max = 64960
