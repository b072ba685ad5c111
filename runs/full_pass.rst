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

Top
---

The top was synthesized, floorplanned and placed with ``make`` on the slice's views written from the slice's clock-tree database of this run, while the slice was still routing, so that the two runs overlapped.
Its clock tree, global and detailed routing, fill and GDS then ran on the views written from the slice's final database.
A rebuild with ``make`` writes the views from the final database before the top's synthesis, so the placement may differ a little from this run; the abstract that the layout was made with differs from the final one (see ``macros`` below).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Figures
   * - Synthesis to detailed placement
     - 41 min
     - 35,433 cells synthesized; 67.7% of the core (cells, taps and macros) after placement
   * - Clock tree
     - 9 min
     - register latency 913.1 ps (flow estimate, slow corner); slice clock pins 521.2 to 524.8 ps; SRAM pairs 931.5, 924.8 and 923.1 ps against the registers' 919.4 ps; sensor registers 952.1 ps against 940.3 ps with 16 delay buffers (slow corner alone); 8,793 hold buffers, the flow's two-corner reading still at -370.8 ps on ``u_sensor_if.sensor_threshold``
   * - Global route
     - 6 min
     - no overflow after 5 extra iterations, 1,571,618 um
   * - Detailed route
     - 2 h 18 min
     - 24,803, 3,665 and 2,761 violations after the first three passes, 0 at the end
   * - Fill, final report, GDS
     - about 20 min
     - two stops, both fixed in ``flow/mtt_top/config.mk``: the final report's IR analysis stopped (``PSM-0021``, M8 and M9 have no resistance in the kit's RC setup) and is left to sign-off; the GDS merge stopped on the slice and the sensor without layout, so the slice's GDS is merged and the sensor stays an empty cell at its LEF outline, as the SRAMs do

``scripts/timing_survey.tcl`` on the globally routed database (slow corner alone, placement parasitics): hold misses on 9 endpoints down to -17.7 ps (``u_command.threshold`` to ``u_sensor_if.sensor_threshold``); setup misses on 349 endpoints, among them AXI read data -47.7 ps (216), request data -79.2 ps (113) and ``scan_in`` into ``u_reg_port.u_host_side.command_addr`` -567.4 ps.

Own scripts on the routed top
-----------------------------

- ``scripts/scan_shift.sh``: ``SCAN-SHIFT PASS: 16 chains`` of 1,756 to 1,834 flops.
- ``scripts/four_state.sh``: ``FOUR-STATE PASS``, control outputs known for 399 cycles after reset.
- ``make -f flow/Makefile top-final-check``: floorplan and scan checks passed.
- ``make -f flow/Makefile top-targets``: SLVT 3.2%, outline 1.995:1, plain channels 10.03 um, 3 payload stages on all 1,089 bits are met; the sensor keep-out fails with 86 shapes on M1 to M5 within it (first on ``_00114_`` at 273.552, 162.820 um), and the drop at the sensor's supply pins fails on VSS, 7.15 mV or 1.02% of 0.700 V (VDD 4.82 mV, 0.69%), against 1%.
- ``make -f flow/Makefile targets-cases`` on the routed slice and top: each of the eight cases fails on its own target.
- ``make own-cases``: the scan shift fails on a cut chain at both levels, the four-state simulation fails on a floating ``axi_arvalid`` (399 cycles unknown), and flat timing fails without the slice's parasitics.
- ``scripts/flat_timing.tcl``, both levels flat with sign-off's parasitics (each slice copy by ``read_spef -path``), fails in every run:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
     - Mean latency, top registers
     - Slice copies' mean offset to the top
   * - func, slow
     - -545.8 ps, TNS -38.578 ns
     - -16.1 ps
     - 974.6 ps
     - -4.7 to +10.0 ps
   * - func, fast
     - -80.0 ps
     - -18.7 ps
     - 544.8 ps
     - -2.3 to +2.9 ps
   * - shift, slow
     - +646.8 ps
     - -110.3 ps
     - 980.9 ps
     - -11.4 to +3.3 ps
   * - shift, fast
     - +1,626.3 ps
     - -51.5 ps
     - 549.7 ps
     - -12.1 to -6.8 ps

The slices' registers stand within 12 ps of the top's mean in every run, against the plan's 160 ps.
In ``func`` the latency range across the levels (958.3 ps at the slow corner) runs from 241.2 ps on the earliest top register, which was not traced further; the shift runs count only the 462 top and 19 slice clock pins that reach an arrival there.

Top sign-off
------------

``signoff run signoff/mtt_top.toml -j 7 --record`` took 65 minutes, most of it in DRC over 483 windows.
Verdict: SIGNOFF FAIL, 16 checks passed (lock, size, placement, design, coverage, grid, bench, parasitics, corners, power, constrained, sdc, gatesim, mutants, exceptions, goals); failed equiv, rtl, structure, crossings, macros, routing, ir, drc, lvs, slack, clocks, electrical; ``levels`` open because the slice's run is OPEN.
Figures: 35,422 cells synthesized, 60,069 placed, 9,428.3 um2 of cells, 68.5% of the core, 1,460,402 um of wire, 111,585 cells over both levels, 300.5 mW at the typical corner on the bench workload (266.4 mW in the macros, an estimate), coverage 99.9% of lines and 99.3% of branches.

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
   * - slack
     - func setup -554.4 ps (slow) from ``scan_in[8]`` into the SI pin of ``u_reg_port.u_host_side.command_addr[7]``, 576 endpoints, TNS -21 ns; output setup -113.3 ps on ``axi_araddr`` (26); func hold -14.5 ps (slow, ``u_sensor_if.sensor_threshold``), -4.2 ps (typical), -11.6 ps (fast, 58 endpoints into ``u_walker.u_fill_station``); shift hold -394.6 ps on the same scan input; reset removal -101.5 ps from ``reg_rst_n`` in shift
   * - electrical
     - data slew up to 0.835 ns on 1,535 pins (slow), capacitance 24.2 fF on two pins, ``scan_in[8]`` without a port buffer
   * - clocks
     - port skew 100.2 ps (slow) on 303 of 3,143 port registers, worst ``u_walker.u_axi_reader.araddr_line[22]``; clock-pin slew 136.4 ps (typical) on 13 of 12,117 pins
   * - ir
     - static drop 3.88% on VSS and 2.54% on VDD against 1.5%, worst inside ``u_slice2`` and ``u_slice3``
   * - drc
     - 60 M6 bends near (21.6, 5.5) um, one M7 bend and two M7 spacings at the north edge by ``seg_data[48]``; the slice cell as under lvs
   * - routing
     - one short of VSS to ``seg_data[48]`` on M7 at (351.648, 343.952) um
   * - macros, lvs
     - the slice's final abstract differs from the one the top was placed on (12 obstruction sets), so LVS did not trace connections
   * - equiv
     - the slices' 16 scan inputs, tied in the synthesized netlist and stitched afterwards
   * - rtl
     - 2,300 of 12,065 registers' next states and 56 of 2,649 macro inputs differ from the RTL, while equiv with the synthesized netlist passes on registers. The check's points list names 1,144 RTL registers that have no register of that name in the final netlist and 106 final registers with generated names, so the differences may come from unmatched names rather than function (gate-level simulation of the benches passes); not yet traced
   * - crossings, structure
     - 914 crossings without entries; 18 lockup latches, 35 constant outputs and 6 unread inputs not listed

The crossings and structure entries were then written into ``signoff/mtt_top.toml`` with their reasons, and ``signoff run signoff/mtt_top.toml --only crossings,structure`` passed both (8 of 8 and 7 of 7 items).
The full run was not repeated after that, so the committed configuration's full verdict on this layout has not been seen.
Every other miss stands in ``signoff/pending``.
