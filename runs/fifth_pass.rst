Fifth pass: routed ECOs on sign-off's parasitics
================================================

This pass changes no RTL and builds nothing again from synthesis.
It takes the slice (routed on 35543db, with its first routed ECO) through a second routed ECO, and the top's fourth build (``runs/fourth_pass.rst``, flow of 1a34c5d, routed without an ECO) through its routed ECO, both on the flow of 5b41c4a.

The slice: second routed ECO
----------------------------

Before this pass the slice's sign-off read setup -17.7 ps on two endpoints (``u_split.remaining_pages[18]`` from the extent banks' read data).
The first ECO had already moved every cell on those paths to SLVT, and an OpenSTA probe of the fourth pass showed that no clock shift of the extent-bank pair closes them (bank 0's paths in and out sum to -7.0 ps).

``make -f flow/Makefile slice-eco-repair`` (new in 5b41c4a) copies the first ECO's routed database to ``5_2_route_eco1.odb``, runs sign-off's ``slack`` on it for its parasitics (``build/signoff/mtt_slice.eco1``), and runs ``flow/scripts/routed_eco.tcl`` from it with ``ECO_REPAIR=setup`` on those parasitics, no leaf moves and no Vt swaps; the nets of every resized cell are routed again in place.
Run here with ``SLICE_THREADS=4`` (the detailed route took 49 minutes, 475 violations after its first iteration, 0 after its fourth), then fill, the final report and the GDS:

- ``repair_timing -setup`` on sign-off's SPEF: 3 cells sized up and 4 moved to another flavour; the ECO's own reading went from -17.7 to +0.3 ps (slow), hold unchanged (+28.9 ps slow, +10.3 ps fast). It stopped at +0.3 ps, short of its 10 ps margin.
- 3 cells placed again, 14 nets routed again.

The slice's views were written again from the new final database (``make -f flow/Makefile slice-views``, one corner a session; the LEF's content is unchanged).

.. list-table:: slice sign-off (``signoff run signoff/mtt_slice.toml -j 4 --record``, ``build/signoff/mtt_slice``)
   :header-rows: 1

   * - Check
     - Before (35543db layout)
     - After the second ECO
   * - slack, setup (slow)
     - -17.7 ps, 2 endpoints
     - +0.04 ps (met, with almost no margin)
   * - slack, hold (fast)
     - +10.3 ps
     - +10.3 ps
   * - other checks
     - 27 pass
     - 27 pass; ``slack`` failed only on its pending row, which this pass removed

