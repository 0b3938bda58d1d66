include = "signoff/frame_builder_sky130.limits.toml"
name = "frame_builder_sky130_eco2"
design = "designs/frame_builder_sky130_eco2.json"

# The reference level of release 1.5, synthesized from the patched RTL. It is a netlist without a layout.
# Its database is the synthesized netlist linked to the kit's libraries, which the netlist checks read.
[files]
synth = "build/eco2/sky130/results/sky130hd/frame_builder_sky130/base/1_2_yosys.v"
odb = "build/eco2/sky130/results/sky130hd/frame_builder_sky130/base/1_synth.odb"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[mode]]
name = "func"
sdc = ["constraints/sky130/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sky130/shift.sdc"]

# Clocks and resets have no port budget of their own in functional mode, but every port is driven by
# the kit's four-drive buffer and loaded with 10 fF, as on the IHP level.
[[timing.port]]
name = "*"
modes = ["func"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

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

# The IHP flow stitches the scan chains after global placement. The reference level is not placed, so its
# scan inputs are unread and its scan outputs are tied off.
[[allow]]
what = "unread_input"
names = ["scan_in"]
reason = "the reference netlist has no scan chains, which are stitched after placement"

[[allow]]
what = "constant_output"
names = ["scan_out"]
reason = "the reference netlist has no scan chains, which are stitched after placement"
