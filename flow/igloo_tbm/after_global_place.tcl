# Scan chains, then the checks that stop the flow on loose constraints, macros or supplies

source [file join $::env(TOP_ROOT) flow common scan_stitch.tcl]
source [file join $::env(TOP_ROOT) flow common flow_checks.tcl]
