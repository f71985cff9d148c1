# Scan shift mode, read ahead of lowland_tpf.sdc

# The tester shifts at 100 MHz with 2,500 ps port budgets on both clocks.
set ::sdc_mode scan_shift

# Shift holds scan_en and test_mode high, so every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
