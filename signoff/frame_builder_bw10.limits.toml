kind = "block"
kit = "ihp-sg13g2"
# Ceiling on the synthesized cells: twice the estimate of 18,000 for the derivative
# (release 1.2's 16,148 with two read banks per lane and the faster clock).
cells = 36000
related_clocks = [["clk", "axi_aclk"]]

[limits]
ir_drop_pct = 2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# 10 MHz channel: eleven times its 80/7 MHz sample rate (125.714 MHz), and axi_aclk at half of it.
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.954
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "axi_aclk"
modes = ["func"]
period_ns = 15.908
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.3]

# Each neighbour keeps the share of the period that it has at 100.571 MHz (0.8 of each budget).
[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "cell_*"
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "l1_*"
modes = ["func"]
input_ns = [0.0, 4.32]
output_ns = [0.0, 4.32]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 7.2]
output_ns = [0.0, 7.2]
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

# Outline at RTL freeze: 1.4:1 at 52% starting utilization (2,822.88 x 2,014.74 um).
[[goal]]
figure = "die_area_um2"
min = 5630000
max = 5744000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.386
max = 1.414

# Workload power in functional mode at the typical corner. Release 1.3 held it to the energy per
# clock of the 100.571 MHz block's goal (8.98 mW x 1.25 = 11.22 mW). Release 1.6 gates the lanes'
# registers, rebuilds the clock tree and must reach at most 9.4 mW, 10% below release 1.5's 10.445 mW.
[power]
mode = "func"
corner = "typ_1p20V_25C"

[[goal]]
figure = "power_mw"
max = 9.4

# Release 1.4 tape-out base: at least 50 ps of hold slack beyond the hold uncertainty, in every
# mode at every corner.
[[goal]]
figure = "hold_slack_ns"
min = 0.05
