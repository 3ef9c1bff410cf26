# Backstay-MVCC slice partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 130000                     # ceiling: twice the planned 65,000

[limits]
ir_drop_pct = 1.0                  # the slice's share of the 3% per rail

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909                  # 1.1 GHz
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.027]

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 292.95 x 147.42 um, 57% with the final drop
min = 43186
max = 43187
