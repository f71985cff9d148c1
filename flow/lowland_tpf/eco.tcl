# lowland_tpf ECO steps, applied by the ECO stage to the routed database

# Hold and setup against sign-off's parasitics
# Sign-off extracts afresh, and its fast-corner hold can differ by a few ps from the flow's own
# extraction, so the margin is kept as in the clock stage.
repair_timing -hold -hold_margin $hold_margin -verbose
repair_timing -setup -setup_margin 0 -verbose
