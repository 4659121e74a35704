# Hornpipe-MUS 1.2 GHz speed grade: sign-off limits, from the specification's targets
kind = "block"
kit = "asap7"
cells = 160000                         # ceiling: twice the planned 80,000 placed cells

[limits]
ir_drop_pct = 2.5                      # static drop on each rail

[routing]
top_layer = "M7"                       # signals on M1 to M7
top_supply_layer = "M9"                # M8 and M9 carry the grid

[power.macro_mw]                       # per macro, for IR analysis: the specification's figures scaled from 1.1 to 1.2 GHz
fakeram_256x128 = 4.36
fakeregfile_64x64 = 2.18
fakeram7_256x32 = 1.64
fakeram7_128x64 = 1.09

# Clocks. Setup 30 ps and hold 10 ps of uncertainty in every mode.
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.833                      # core clock, 1.2 GHz speed grade
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5                        # fabric clock, 400 MHz
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0                       # scan shift, 100 MHz
uncertainty_ns = [0.010, 0.030]

# Ports. West and east abut a neighbor instance.
[[timing.port]]
name = ["ld_in_*", "ld_out_*"]
modes = ["func"]
input_pct = [0.0, 35.0]
output_pct = [0.0, 35.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["h*"]                          # AHB-Lite on hclk
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]                           # south edge: results, clocks, resets, scan
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput of the sustained workload. The specification gives at most 1,500
# cycles at 8 lanes and about 2,600 at 4; trial synthesis set 4 lanes.
[[goal]]
figure = "bench_selection_cycles"
max = 2600

# Outline of release 1.0, kept so that either grade stands in the same row
[[goal]]
figure = "die_area_um2"
max = 47555
