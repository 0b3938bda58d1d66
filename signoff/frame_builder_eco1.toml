include = ["signoff/frame_builder.limits.toml", "signoff/power_sources.toml"]
name = "frame_builder_eco1"
design = "designs/frame_builder_eco1.json"

[files]
synth = "build/flow/results/ihp-sg13g2/frame_builder/eco1/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/frame_builder/eco1/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/frame_builder/eco1/6_final.gds"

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

# ECO OF RELEASE 1.1
# The functional ECO starts from the routed release 1.0 database. Only the new logic's cells may differ.
[frozen]
start = "build/flow/results/ihp-sg13g2/frame_builder/eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_config.errors_lane*", "u_mapper.error_underflow_lane*",
    "wire9341", "_15170_", "_15171_", "_15172_", "_15173_", "_15174_", "_15197_", "_15199_", "_15201_",
    "_15203_", "_15204_", "_15205_", "_15206_", "_15207_", "_15208_", "_15209_", "_15210_", "_15211_",
    "_15212_", "_15213_", "_15214_", "_15215_", "_15216_", "_15218_", "_15220_", "_15221_", "_15222_",
    "_15223_", "_15224_", "_15225_", "_15226_", "_15227_", "_15228_", "_15229_", "_15230_", "_15235_",
    "_15236_", "_15237_", "_15238_", "_15239_", "_15241_", "_15242_", "_15243_", "_15245_", "_15246_",
    "_15247_", "_15248_", "_15249_", "_15250_", "_15251_", "_15252_", "_15253_", "_15254_", "_15255_",
    "_15257_", "_15258_", "_15260_", "_15261_", "_15262_", "_15263_", "_15265_", "_15266_", "_15268_",
    "_15269_", "_15270_", "_15271_", "_15272_", "_15275_", "_15276_", "_15278_", "_15284_", "_15287_",
    "_15292_", "_15296_", "_15297_", "_15301_", "_15302_", "_15303_", "_15306_", "_15307_", "_15308_",
    "_15310_", "_15311_", "_15312_", "_15313_", "_15314_", "_15316_", "_15317_", "_15318_", "_15319_",
    "_15320_", "_15321_", "_15322_", "_15323_", "_15324_", "_15325_", "_15326_", "_15327_", "_15328_",
    "_15329_", "_15331_", "_15332_", "_15333_", "_15334_", "_15335_", "_15336_", "_15338_", "_15339_",
    "_15340_", "_15341_"
]
reason = """The sixteen new registers join the clock tree at its nearest leaf buffers with a load to spare. The \
listed gates are those of the old read-data cones of s_axi_rdata[15:8], which the ECO stage removes once \
the new cones drive those registers (its log lists each as 'ECO1: removed')."""

# Targets of the change, from its plan: plan.py copies 199 gates and adds 16 registers, and the fanout
# limit takes about ten buffers. 569 nets change pins, and detailed routing moves about as many
# neighbouring wires.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 240

[[goal]]
figure = "cells_removed"
max = 130

[[goal]]
figure = "nets_rerouted"
max = 1500
