# The router's rule check over the route region of the reserve-range ECO, on one database
source flow/lowland_tpf/setup.tcl
source $cells_dir/cells.tcl
set_thread_count $thread_count

set channel [open $::env(RESERVE_RANGE_REGION)]
set region [string trim [read $channel]]
close $channel
read_db $::env(RESERVE_RANGE_DB)
drt::check_drc -box $region -output_file $::env(RESERVE_RANGE_REPORT)
