# Netlist and placement-estimated parasitics of a database that has no extraction yet

set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach file [lsort [glob $libraries/asap7sc7p5t_*_{LVT,RVT,SLVT}_SS_nldm_*.lib*]] {
  if {![string match *FAKE* $file]} {
    read_liberty $file
  }
}
read_liberty $libraries/fakeram7_256x32.lib
read_liberty $libraries/fakeregfile_128x64.lib
read_db $::env(VIEW_DB)

# Taps, fill and decap have no timing view and stay out of the netlist
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEW_NETLIST)

source $::env(CHECK_ROOT)/flow/common/wire_rc.tcl
estimate_parasitics -placement -spef_file $::env(VIEW_SPEF)
utl::report "views of [file tail $::env(VIEW_DB)]: [llength $physical] physical masters left out"
