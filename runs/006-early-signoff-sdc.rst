Early sign-off of the constraints
=================================

This run holds both SDCs to the locked limits with ``signoff run signoff/abomey_iqp.toml --early`` on the
globally placed database of run 002 (``make early``).

The first attempt failed twice. The func mode gave the scan ports zero budgets to keep their endpoints
constrained, but the limits name ``scan_*`` for the shift mode only. A bound from ``hresetn`` into the core
domain also matched no path, because the core copy of the fabric reset comes from a fabric register and not
from the port.

::

    FAIL  exceptions   2 of 3 items passed, 152 s
            fail paths: 2 of 16 exceptions match no path in any mode: set_max_delay at constraints/func.sdc:92, ...
    FAIL  sdc          19 of 21 items passed, 154 s
            fail input_delay/func: scan_in[0], scan_in[10], scan_in[11] and 13 more: no [[timing.port]] gives input_ns

The func scan ports are now bounded by ``set_max_delay -ignore_clock_latency`` with hold skipped, like the core
reset, and the ``hresetn`` bound was removed from both modes. The second attempt passes every item it judges:

::

    PASS  constrained  19 of 19 items passed, 155 s
    PASS  exceptions   3 of 3 items passed, 155 s
    PASS  sdc          21 of 21 items passed, 157 s
    SIGNOFF PARTIAL abomey_iqp (not signed off): 5 passed; not run: design, bench, ...

``flow/check_flow.tcl`` still finds every endpoint constrained with the new func constraints. An early run only
judges constraints and taps, with ideal clocks, so slack, clock skew and port skew at the registers remain for
the full run.
