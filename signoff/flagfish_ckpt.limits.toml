# FLAGFISH-CKPT integer rename map and checkpoint unit: limits from the specification
kind = "block"
kit = "asap7"
cells = 96000                      # ceiling: twice the planned 48,000 cells

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer = "M7"                   # signals on M1 to M7
top_supply_layer = "M9"            # M8 and M9 carry the core grid

[power]
macro_mw.fakeram7_64x28 = 0.5      # per snapshot macro, all ten reading in the same cycle

# core clock, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# scan shift clock on the same port, test mode only
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# decode to rename
[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# rename to dispatch
[[timing.port]]
name = "disp_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# retire
[[timing.port]]
name = "ret_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

# abort and command channel
[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 0.555]

# every other port (reset, error flags, scan) in every mode, and all ports in shift mode
[[timing.port]]
name = "*"
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_uops_per_cycle"
min = 6.0

[[goal]]
figure = "bench_checkpoints_per_cycle"
min = 1.0

[[goal]]
figure = "bench_abort_latency_cycles"
max = 4

# outline fixed at RTL freeze: the bounding box of the L, 232.20 x 117.18 um
[[goal]]
figure = "die_area_um2"
min = 27209
max = 27210
