# reserve_range: synthesis reads the patched copy of the RTL
set rtl_source build/reserve_range/src/rtl
set rtl_files [concat $rtl_source/tpf_pkg.sv [lsort [lsearch -all -inline -not [glob $rtl_source/*.sv] $rtl_source/tpf_pkg.sv]]]
