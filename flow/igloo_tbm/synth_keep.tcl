# Keep the top's units as modules, so that the floorplan can find each unit's cells by name.
# The slang frontend names every instance's module apart, so match the names by prefix.
foreach unit {tbm_quad_ingress tbm_distributor tbm_cmd tbm_stage tbm_axi_master tbm_ring_head tbm_core_regs tbm_clock_ctrl} {
  setattr -mod -set keep_hierarchy 1 "${unit}\$*" $unit
}

# The slice is a hardened block, so give its black box a cost for the keep_hierarchy pass
setattr -mod -set gate_cost_equivalent 100000 =tbm_slice

# The slice is instantiated with its default parameters, but the frontend writes every parameter of
# the black box on its instances, which OpenROAD's netlist reader cannot parse. Drop them.
set slice_cells [tee -q -s result.string dump igloo_tbm/t:tbm_slice]
set parameters {}
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $slice_cells] {
  lappend parameters $name
}
foreach name [lsort -unique $parameters] {
  setparam -unset $name igloo_tbm/t:tbm_slice
}
