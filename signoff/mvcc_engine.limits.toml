# Backstay-MVCC engine top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 70000                      # ceiling: twice the planned 35,000 of the top's own logic

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_256x256 = 6.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909                  # 1.1 GHz
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "axi_clk*"
modes = ["func"]
period_ns = 1.818                  # 550 MHz, core clock divided by two
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                   # scan shift at 100 MHz
uncertainty_ns = [0.010, 0.027]

[[timing.port]]
name = "req*"
modes = ["func"]
input_ns = [0.0, 0.410]
output_ns = [0.0, 0.455]           # credit returns
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cmt*"
modes = ["func"]
input_ns = [0.0, 0.360]
output_ns = [0.0, 0.455]           # credit return
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rsp*"
modes = ["func"]
output_ns = [0.0, 0.455]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 0.910]
output_ns = [0.0, 0.910]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[goal]]
figure = "bench_ops_per_kcycle"    # FIGURE ops_per_kcycle of the sustained workload
min = 1500

[[goal]]
figure = "bench_latency_max_cycles"  # FIGURE latency_max_cycles, idle engine
max = 17

[[goal]]
figure = "die_area_um2"            # outline at RTL freeze: 406.19 x 637.20 um
min = 258824
max = 258825
