Top sign-off with the scan ports' budgets counted from the test_clk pin
=======================================================================

A sign-off run of the top on the routed database of run top_shortresets,
with no new layout (``signoff run signoff/igloo_tbm.toml -j 8``, signoff
1.6d). The only change is in the top's sign-off configuration: the two
``[[timing.port]]`` entries of ``scan_in`` and ``scan_out`` still gave the
budgets of the earlier shift constraints (``scan_in`` 2.0 to 3.0 ns against
``u_slice0``'s group clock, ``scan_out`` 0.0 to 3.85 ns against the top's
falling edge), while the shift constraints of run top_shortresets count both
ports from the ``test_clk`` pin. That, and not the locked limits, which give
these ports only a driving cell and a load, was why sdc failed in run
top_shortresets.

The entries now give the specification's budgets (sections Scan and Top
ports): ``scan_in`` 2.0 to 3.0 ns and ``scan_out`` an output delay of
-7.03 ns for both bounds, which is the 12.03 ns strobe. The slice's entries
were checked against its constraints too; its ``scan_in`` entry now states
the constraints' 0.4 ns early bound instead of 1.0 ns, and the slice's
``--only lock,sdc`` runs pass.

Full run, with ``against = "pin"`` on both entries
--------------------------------------------------

SIGNOFF FAIL, 24 passed; failed lock; open drc, slack, clocks, electrical
and sdc. Everything that the layout decides reads as in run top_shortresets
(IR 1.778%, power 415.1 mW, setup -78.5 ps at SS, hold -25.5 ps at FF, port
skew 49.2 ps, one pin at 0.3202 ns). Crossings passes, which confirms that
the removed crossings row is no longer needed.

- lock: "1 files that are not locked set timing.port.against, which moves
  the locked budgets". The key cannot stand in the project's configuration.
- sdc: ``scan_in`` read -6.202 to -5.202 ns and ``scan_out`` 1.172 ns
  "against the pin edge at SS". The shift session's clock table shows the
  reference: the origin of ``shift_core`` at the output of ``u_mux_core``,
  8.202 ns after the ``test_clk`` edge at SS. The constraints name
  ``-clock test_clk`` with no reference pin, and ``scan_in`` is captured by
  ``u_slice0`` on ``shift_slice0``, whose origin is at 0.087 ns.

Run of lock and sdc, entries without ``against``
------------------------------------------------

``signoff run signoff/igloo_tbm.toml --only lock,sdc -j 4`` on the committed
configuration: lock passes. sdc stays open: ``scan_in`` reads -6.68 to
-5.68 ns and ``scan_out`` 1.65 ns "against the mean clock arrival at SS",
which is ``shift_core``'s mean register arrival, 8.680 ns, for both ports.

So the command counts both scan ports from the top's group clock, by its
mean or by its mux output, and not from the ``test_clk`` pin. The pending
row ``igloo_tbm:sdc`` now begins with "tool:" and says so. Two own checks
stand in: flat timing times every ``scan_in`` path from the ``test_clk``
pin with the constraints' delays (on this layout the ``scan_in`` paths have
setup +2,034.0 ps and hold +1,558.9 ps at SS, +2,015.6 and +1,696.0 ps at
FF, from ``report_checks -from scan_in*`` in the check's flat session), and
the scan_out window times ``scan_out`` from the pin against the strobe
(run top_shortresets, a listed miss).

DRC marker traced
-----------------

The one V4.S.1-2-3 marker at (427.04, 125.48) lies on ``u_slice3``'s
``scan_out[6]`` pin on M4 at the slice's east edge. The top's router reached
the pin from M5 with a V4 at x = 427.056 to 427.080 um, 24 nm from the
slice's own V4 on the same pin (427.008 to 427.032 um). The slice's abstract
carries no cut layers, so the router cannot see that via. The deck drew 212
of the die's 1,058 windows. ``scripts/probe_slice_cuts.py``, a probe of
every cut layer across the slices' edges (not a check), finds 8 such V4 pairs
on the whole die, one on an east M4 pin of each slice and two on north pins
of each of ``u_slice0`` and ``u_slice1``, and none on V3, V5 or V6. The
pending row ``igloo_tbm:drc`` gives the cause. The mend, cut obstructions in
the slice's abstract or a keep-out for the top's vias on slice pins, needs a
new top route and is not done.

Excerpts: runs/excerpts/top_sdcpin_summary.txt.
