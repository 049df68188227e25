RTL freeze
==========

The RTL is frozen as it stands in commit b363bb6, the last commit that
changed a file under rtl/. That change set the shift delay line's step
(``STEP_CELLS`` in ``tbm_clock_ctrl``) from 16 to 22 cells, after the top's
clock tree with the routed slice's views left too little room between the
shift windows of u_slice3 and the top at FF. The testbench passed on it
(17 of 17 bench items, through ``signoff run --only lock,design,bench``).

The SHA-256 of the RTL files taken in name order (``cat rtl/*.sv |
sha256sum``) begins 55b5d4ccd21e04a1.

From here on an RTL change needs a reason from a report, a review or a
failing test. Its commit names the reason, and this page lists it.

Open at the freeze, and possibly needing an RTL change later: the tester's
strobe window for ``scan_out`` at SS (see the gate-level simulation page)
and the hold budget of the top's input port registers (runs/top_final.rst).
