# tcspc_backend: limits from the specification of the TCSPC digital back end

kind = "block"
kit = "sky130hd"
cells = 74000                      # ceiling: twice the planned 37,000, since synthesis settings move the count by half

[limits]
ir_drop_pct = 3.0                  # static drop per rail

[power]
macro_mw = { sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0 }   # assumed per SRAM macro

[routing]
top_layer = "met4"                 # signals on met1 to met4
top_supply_layer = "met5"          # met5 is for the power grid and chip routing

# Clocks: functional mode, uncertainty [hold, setup] = [50 ps, 3% of the period]
[[timing.clock]]
name = ["clk_main"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = ["clk_rd*"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.75]

[[timing.clock]]
name = ["clk_adc*"]
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

[[timing.clock]]
name = ["clk_cfg"]
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 3.0]

# Clocks: scan shift at 20 MHz with the dividers bypassed
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# Port budgets, functional mode
[[timing.port]]
name = ["lane_*"]                  # south edge, on the 50 ns clk_adc period
modes = ["func"]
input_ns = [0.0, 24.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["rd_*"]                    # east edge readout, on the 25 ns clk_rd period
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 11.0]

[[timing.port]]
name = ["sync"]                    # west edge time-zero sync, on clk_main
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = ["cfg_*"]                   # north edge register ring, on the 100 ns clk_cfg period
modes = ["func"]
input_ns = [0.0, 45.0]
output_ns = [0.0, 45.0]

# Throughput: four events per 80 MHz cycle, from the sustained workload
[[goal]]
figure = "bench_events_per_cycle"
min = 4.0

# Outline, frozen with the RTL: core 3,261.86 x 2,176.00 um at 46% of the
# synthesized cell area after scan replacement plus the ten macros, 1.5:1 with
# the long side south, and a die margin of 10.12 um east and west and 10.88 um
# north and south for the pins (die 3,282.10 x 2,197.76 um)
[[goal]]
figure = "die_area_um2"
min = 7213200.0
max = 7213300.0
