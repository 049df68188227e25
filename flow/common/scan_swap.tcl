# Scan flops in place of plain flops

source [file join [file dirname [info script]] scan_cells.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under
# its own name rather than swapped. SE joins scan_en here, and SI is left
# open until the chains are stitched after global placement.
set swapped 0
foreach inst [scan_candidates $block] {
  set name [$inst getName]
  set twin [$db findMaster [scan_twin_name [[$inst getMaster] getName]]]
  set scan_flop [odb::dbInst_create $block $twin "${name}__scan"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    $iterm disconnect
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}

utl::report "scan: $swapped flops replaced by scan flops"
