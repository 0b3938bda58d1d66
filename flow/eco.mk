# ECO ON THE ROUTED DATABASE
# Slew and capacitance are repaired once more on the routed layout's extraction (flow/eco.tcl), in a
# variant of its own that starts from the base variant's 6_final files. The margins cover the gap
# between the flow's extraction and sign-off's at the slow corner (up to 12% on long Metal5 nets).
export ECO_CAP_MARGIN = 15
export ECO_SLEW_MARGIN = 15
