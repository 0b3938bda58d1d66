include = ["signoff/frame_builder.limits.toml", "signoff/power_sources.toml"]
name = "frame_builder_eco2"
design = "designs/frame_builder_eco2.json"

[files]
synth = "build/flow/results/ihp-sg13g2/frame_builder/eco2/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/frame_builder/eco2/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/frame_builder/eco2/6_final.gds"

[[macro]]
name = "RM_IHPSG13_2P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Clocks and resets have no port budget of their own in functional mode, but every port is driven by
# an sg13g2_buf_4 and loaded with 10 fF, as the statement of work gives for all of them.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sg13g2_buf_4"
load_ff = 10

# The scan ports have no function in functional mode, so they get a nominal 1 ns outside there. Their
# budget is the shift mode's.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 1.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow stitches the scan chains after global placement; functional mode holds scan_en and test_mode low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_aresetn"]
modes = ["func"]
reason = "asynchronous reset ports, each released through its own fb_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "axi_aresetn"]
modes = ["shift"]
reason = "in test mode the reset ports drive every register's reset directly, so that the tester controls them"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr", "s_axi_araddr"]
reason = "the registers are 32-bit words, so address bits 1 and 0 are not decoded"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "the slave answers only OKAY and SLVERR, so bit 0 of each response is always 0"

# METAL-ONLY ECO OF RELEASE 1.5
# The ECO rewires spare cells of the release 1.4 final database and routes again on Metal1 to Metal5.
[frozen]
start = "build/flow/results/ihp-sg13g2/frame_builder/eco/6_final.odb"
keep = ["base_layers", "pins", "outline"]
reason = "release 1.5 changes the metal and via masks only: the spare cells that take the new logic were placed in release 1.4"

# Metal-only in figures: no cell of the base is added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Nets routed again: the plan's 32 nets with new or changed pins, and the neighbours whose wires the
# detailed router moves round them (441 and 454 on the two levels in run eco2_dev1).
[[goal]]
figure = "nets_rerouted"
max = 600
