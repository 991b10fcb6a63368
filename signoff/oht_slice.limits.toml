# oht_slice: the slice partition, placed four times in oht_top
kind = "block"
kit = "asap7"
cells = 50000                    # twice the planned 25,000

[limits]
ir_drop_pct = 0.8                # the slice's share of 2.4% at full load (3% at 1.25 times full load), split by the first routed drops

[routing]
top_layer = "M5"                 # slice signals use M1 to M5
top_supply_layer = "M6"          # the slice's grid runs through M6

[power.macro_mw]                 # SRAM power as specified, added to each instance
fakeregfile_64x64 = 1.0
fakeram7_128x64 = 0.9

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

# Outline at RTL freeze

[[goal]]
figure = "die_area_um2"          # 48% of 6,137 um2 of cells and macros (final layout at freeze), with the core margins, plus 2%
max = 13550
