# Plain flops and their scan twins

# DFFHQNx2_ASAP7_75t_L has SDFHx2_ASAP7_75t_L; anything else has no twin
proc scan_twin_name { master_name } {
  if { [regexp {^DFFHQNx([123])(_ASAP7_75t_[A-Z]+)$} $master_name -> drive flavor] } {
    return "SDFHx${drive}${flavor}"
  }
  return ""
}

# Flops that scan_swap.tcl replaces: every plain rising-edge flop, less the
# instances that match SCAN_EXCLUDE
proc scan_candidates { block } {
  set excluded [expr { [info exists ::env(SCAN_EXCLUDE)] ? $::env(SCAN_EXCLUDE) : {} }]
  set found {}
  foreach inst [$block getInsts] {
    if { [scan_twin_name [[$inst getMaster] getName]] eq "" } {
      continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $excluded {
      if { [string match $pattern $name] } {
        set skip 1
      }
    }
    if { !$skip } {
      lappend found $inst
    }
  }
  return $found
}
