# Power and IR of the slice in shift: the shift run's activity at the test
# period over the 300 shift cycles that the run marks, and 0.1 mW for each bank
[power]
mode = "shift"
workload = "test=shift +period_ns=5"
from_ns = "shift_start_ns"
to_ns = "shift_end_ns"
macro_mw.fakeregfile_128x64 = 0.1
