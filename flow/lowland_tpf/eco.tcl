# lowland_tpf ECO steps, applied by the ECO stage to the routed database
# The session starts in the functional mode, as sign-off reads it.

# Slew
# Sign-off's extraction puts the leaves of the scan_en tree just over the flops' 320 ps slew limit at
# SS, which the placement estimate did not show.
repair_design -slew_margin 10 -verbose

# Functional setup and hold
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 5 -verbose

# Shift hold
# scan_en and test_mode go high as in the scan shift mode. Hold does not depend on the period, so the
# functional clocks serve; setup is not repaired here, since shift runs at 100 MHz.
set_case_analysis 1 [get_ports {scan_en test_mode}]
repair_timing -hold -hold_margin 5 -verbose
