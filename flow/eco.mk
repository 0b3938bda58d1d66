# ECO ON THE ROUTED DATABASE
# Slew, capacitance, setup and hold are repaired once more on the routed layout's extraction
# (flow/eco.tcl), timed as sign-off times it, in a variant of its own that starts from the base
# variant's 6_final files. The design specification gives each margin with its reason (Repair
# margins).
export ECO_CAP_MARGIN = 15
export ECO_SLEW_MARGIN = 15
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.1
# The delay cell that an endpoint left under the hold margin gets at its own pin, about 0.2 ns at fast.
export ECO_HOLD_PAD_CELL = sg13g2_dlygate4sd3_1
