# Functional mode, read ahead of lowland_tpf.sdc
set ::sdc_mode func

# Test inputs are held low in functional operation, so scan paths and the clock gates' test enables are
# not timed in this mode.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
