# The slice's abstract, written one corner a session by make slice-abstract.
[[macro]]
name = "tbm_slice"
lef = "build/flow/tbm_slice/abstract/tbm_slice.lef"
gds = "build/flow/tbm_slice/results/asap7/tbm_slice/base/6_final.gds"
lib = { slow = "build/flow/tbm_slice/abstract/tbm_slice_slow.lib", typical = "build/flow/tbm_slice/abstract/tbm_slice_typical.lib", fast = "build/flow/tbm_slice/abstract/tbm_slice_fast.lib" }
