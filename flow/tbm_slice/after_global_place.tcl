# Scan chains, then the checks that hold the placed slice in CI

source [file join $::env(TBM_ROOT) flow common scan_stitch.tcl]
source [file join $::env(TBM_ROOT) flow common flow_checks.tcl]
