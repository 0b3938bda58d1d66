kind = "block"
kit = "ihp-sg13g2"
# Ceiling on the synthesized cells: twice the count at RTL freeze (15,957).
cells = 32000
related_clocks = [["clk", "axi_aclk"]]

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 9.943
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "axi_aclk"
modes = ["func"]
period_ns = 19.886
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cell_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "l1_*"
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_symbol_cycles"
max = 27999

[[goal]]
figure = "bench_l1_cycles"
max = 2000

# Outline at RTL freeze: 1.4:1 at 52% starting utilization (2,669.28 x 1,905.12 um).
[[goal]]
figure = "die_area_um2"
min = 5034000
max = 5137000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.386
max = 1.414

# Workload power in functional mode at the typical corner. Release 1.2 brought it to at most
# 8.98 mW (15% below release 1.1's 10.57 mW). Release 1.6 gates the lanes' registers and must
# reach at most 7.6 mW, 4% below release 1.5's 7.918 mW.
[power]
mode = "func"
corner = "typ_1p20V_25C"

[[goal]]
figure = "power_mw"
max = 7.6

# Release 1.4 tape-out base: at least 50 ps of hold slack beyond the hold uncertainty, in every
# mode at every corner.
[[goal]]
figure = "hold_slack_ns"
min = 0.05
