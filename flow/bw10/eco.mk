# SETUP IN THE ECO
# The first routed run met setup on the flow's extraction (+0.02 ns) and missed it by 0.398 ns at
# sign-off, whose capacitance at the slow corner is 1.12 times the extraction's, on a clock gate's
# enable behind a weak driver and on the divider. The ECO sizes cells on those paths with this margin.
# At 0.45 ns one path was left 0.0025 ns short at sign-off, where its gap to the flow was 0.46 ns.
export ECO_SETUP_MARGIN = 0.6
