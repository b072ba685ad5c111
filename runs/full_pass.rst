First full pass of both levels
==============================

Both levels were built from an empty ``build/`` on commit b599964, whose flow is that of 9668f94.
All runs used 8 threads unless a line says otherwise.

Slice
-----

``make -f flow/Makefile slice-final`` took the slice from synthesis to GDS in 55 minutes, 42 of them in detailed routing (0 violations at the end).
``signoff run signoff/mtt_slice.toml --record`` (6 jobs, 14 minutes) gave the same figures as the fifth pass of ``slice_route_3.rst``, to the last digit: SIGNOFF OPEN with 24 checks passed and slack, clocks and electrical open, setup -68.9 ps on 173 endpoints (TNS -4.469 ns) in the split stage's recurrence, hold +2.3 ps, clock-pin slew 82.8 ps on 16 pins at the typical corner, data slew 0.357 ns on 20 pins at the slow corner, 3,695.1 um2 of cells, 57.8 mW (estimate).
So a rebuild from the checkout repeats the slice exactly at 8 threads.

The project's own scripts on the routed slice:

- ``scripts/scan_shift.sh``: ``SCAN-SHIFT PASS: 4 chains`` of 1,022, 1,022, 1,021 and 1,022 flops.
- ``make -f flow/Makefile slice-targets``: SLVT 8.4% (limit 25%), utilization 54.2% (53% +/- 3), both met.
- ``make -f flow/Makefile slice-final-check``: fails on one check, the routed slice at 54.6% of its core against the placed band of 53% +/- 1 (listed in ``signoff/pending``).

Routed ECO on the slice, tried and not taken
--------------------------------------------

``flow/scripts/route_eco.tcl`` was run on a copy of the routed slice (``build/flow/mtt_slice_eco``, 6 threads), on sign-off's parasitics of that run.
It read setup at -68.9 ps and hold at +2.3 ps, split 26 clock leaves, added 57 buffers for slew, resized 637 cells (481 of them to a faster threshold voltage) for setup with its 50 ps margin, added 218 hold buffers and left 2,382 nets to route again.
The router reached 0 violations in 47 minutes, and fill, the final report and GDS followed.
``signoff run`` on a configuration that points at the copy, with ``--only parasitics,slack,clocks,electrical,corners``, read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed slice
     - After the ECO
   * - Setup, slow corner
     - -68.9 ps, 173 endpoints
     - -343.4 ps, 32 endpoints, TNS -1.043 ns
   * - Hold, slow corner
     - met
     - -85.1 ps, 96 endpoints (u_search.candidate_extent to u_search.result_base)
   * - Clock-pin slew, typical corner
     - 82.8 ps on 16 pins
     - 62.8 ps on 7 pins
   * - Data slew, slow corner
     - 0.357 ns on 20 pins
     - 0.683 ns on 14 pins; one repair buffer (``wire10280``) drives 28.4 fF against 23.0

The ECO mends most setup endpoints and the clock-pin slew, but a buffer it placed drives a long routed wire that the placement estimate did not foresee, and the split clock leaves move the search's registers by up to 85 ps against hold.
It is therefore not part of ``make signoff``; the routed slice stays as it was.
