# oht_top: the top level, with four oht_slice partitions
kind = "block"
kit = "asap7"
cells = 32000                    # twice the planned 16,000 of the top's own logic

[limits]
ir_drop_pct = 1.6                # the top's share of 2.4% at full load (3% at 1.25 times full load), split by the first routed drops

[routing]
top_layer = "M7"                 # top signals route to M7
top_supply_layer = "M9"          # M8 and M9 carry power only

[power.macro_mw]                 # SRAM power as specified, added to each instance
fakeram7_2048x39 = 2.0
fakeram7_256x32 = 0.6

# Clocks

[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets

[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func", "shift", "mbist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["fab*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["ev_tvalid", "ev_tdata*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["bi*"]
modes = ["func", "mbist"]
output_ns = [0.0, 0.45]

[[timing.port]]
name = ["*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["clk", "pclk"]
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# Goals

[[goal]]
figure = "bench_max_bi_latency_cycles"   # cell arrival to backward indication, without contention
max = 12

[[goal]]
figure = "bench_odu_gbps"                # ODU traffic of the full-load run, four ports at line rate
min = 1792

# Outline at RTL freeze

[[goal]]
figure = "die_area_um2"          # 55% of 8,758 um2 of the top's cells and macros outside the slices, four slices at 48%, plus 2%
max = 70400
