# No slice views yet: the slice stands as its RTL's ports, without arcs.
[[macro]]
name = "tbm_slice"
