# lowland_tpf ECO steps, applied by the ECO stage to the routed database

# Slew
# Sign-off's extraction puts the leaves of the scan_en tree just over the flops' 320 ps slew limit at
# SS, which the placement estimate did not show.
repair_design -slew_margin 10 -verbose

# Hold and setup against sign-off's parasitics
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 5 -verbose
