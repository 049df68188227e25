# Power and IR of the slice in function: the blended workload's activity
# over its measured window, and 2.0 mW for each bank
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
macro_mw.fakeregfile_128x64 = 2.0
