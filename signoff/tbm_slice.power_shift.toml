# Power and IR of the slice in shift: the shift run's activity and 0.1 mW
# for each bank. The run shifts for 300 test clock cycles of 5 ns right after
# its first reset, so the window lies inside that stretch.
[power]
mode = "shift"
workload = "test=shift +period_ns=5"
from_ns = 200
to_ns = 1500
macro_mw.fakeregfile_128x64 = 0.1
