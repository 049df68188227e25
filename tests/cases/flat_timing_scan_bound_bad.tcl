# Wrong mode for scripts/check_flat_timing.tcl (make checks-bad): scan_en is
# left free in func, so the SI pins behind the slices' scan_out may be read and
# the bound on those connections is not shown to hold.

unset_case_analysis [get_ports scan_en]
