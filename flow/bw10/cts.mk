# CLOCK TRUNKS
# The trunks and branches are placed by script, and the tree builder works below their taps.
export PRE_CTS_TCL = $(LEVEL_DIR)/clock_tree.tcl
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_TRUNK_SEGMENT = 600
# Gates of 49 to 64 registers were the latest branches of both levels at the clock tree stage, 0.05 to
# 0.2 ns after those of 48 or fewer, and every other branch was padded up to them.
export CLOCK_GATE_MAX_SINKS = 48
export CLOCK_GATE_MAX_SPAN = 600

# BALANCE
# Branches are padded with delay cells to the latest one, and SRAM clock pins are kept 0.15 ns ahead of
# the registers that capture their read data.
export CLOCK_SRAM_LEAD = 0.15
export CLOCK_PAD_TOLERANCE = 0.04
export CLOCK_PAD_CELLS = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2
export CLOCK_PAD_ESTIMATES = 0.8 0.4 0.2 0.1
# A delay cell in front of a tap drives an sg13g2_buf_16 and measured 0.29 ns for dlygate4sd1_1.
export CLOCK_TAP_PAD_CELLS = sg13g2_dlygate4sd1_1 sg13g2_buf_2
export CLOCK_TAP_PAD_ESTIMATES = 0.3 0.15

# Liberty's fanout limit of 8 binds the clock tree too.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 300

# LEAVES AND BUFFER SIZES
# Leaves are filled to the fanout limit by location, and each buffer below the taps takes the smallest
# size that keeps its loads' slew within the limit at the slow corner.
export CLOCK_LEAF_FILL = 8
export CLOCK_LEAF_SIZES = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16
export CLOCK_LEAF_SLEW = 0.17
export CLOCK_BRANCH_SIZES = sg13g2_buf_8 sg13g2_buf_16
export CLOCK_BRANCH_SLEW = 0.2

# HOLD REPAIR
export HOLD_SLACK_MARGIN = 0.1

# Port budgets follow the built tree, so timing is repaired after the SDC is read again. The balance
# step follows the lane banks' read data through their bank select multiplexer.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LEVEL_DIR)/post_cts.tcl
