Sixth pass: a third routed ECO of the fourth build, and a sixth build from synthesis
===================================================================================

This pass takes the top's fourth build through a third routed ECO (flow of 23091e6) and starts a new build of the top from synthesis with a new scan order and the ``rresp`` change.
The slice is unchanged (signed off, ``runs/fifth_pass.rst``).

Causes read off the second ECO's sign-off
-----------------------------------------

An OpenSTA probe (not committed) loaded the second ECO's database as its ECO loads it: sign-off's SPEF on every net it holds.

- ``scan_in[8]``: the first register of chain 8 lies about 300 um from its pin, reached through two BUFx2 repeaters that the first ECO's slew repair had placed (``wire35936``, ``wire36984``, 21 fF at 145 ps of slew). The ECOs' repairs saw no wire on the nets that they had made: with sign-off's SPEF read and no estimate, such a net falls back to wire-load models (``EST-0027`` in both ECO logs).
- ``scan_out[3:1]``: the slice's scan output reaches its pin 532 to 551 ps after the slice's clock pin, and the top then needs 240 ps for 306 um: three repeaters near the slice and one final wire of 82 ps and 249 ps of slew. ``repair_timing`` left the chain as it was.
- The ECO's own timer reads ``u_sensor_if.sensor_threshold[6]`` at -97.3 ps, where sign-off reads +44 ps: it puts the sensor clock's capture 141 ps earlier. ``repair_timing`` spends its passes on that endpoint first.

The third routed ECO
--------------------

``make -f flow/Makefile top-eco3`` (23091e6) starts from the second ECO's routed database (``5_2_route_eco2.odb``) and sign-off's slack run on it (``build/signoff/mtt_top.eco2``).
``flow/scripts/routed_eco.tcl`` now estimates every net from placement before it reads sign-off's SPEF (``ECO_ESTIMATE_NEW``), so the nets that a repair makes are estimated again as they change.
A new step, ``chains`` (``flow/scripts/eco_chains.tcl``), takes each path that still misses after ``repair_timing`` and has a port at one end, removes its run of single-load buffers, and sets ``BUFx12f_ASAP7_75t_SL`` repeaters at even steps of at most 60 um along an L-shaped line from driver to load, bending where no block lies; a block's output gets its first repeater beside its pin.

The edits (log ``5_2_routed_eco3.log``, 8 threads, 2 minutes):

- ``repair_design`` at a 20% slew margin: 104 slew violations, 10 buffers, 2 cells resized;
- ``repair_timing -setup`` at a 15 ps margin: 8 endpoints, 10 cells resized (4 up, 5 to SLVT), stuck on the sensor endpoint above;
- ``chains``: the three chains from ``u_slice0/scan_out[3:1]`` rebuilt with 6 repeaters each over 306 um, the ECO's reading of ``scan_out[3]`` going from -56.5 to -22.4 ps (a first version without the repeater beside the slice's pin read -32.4 ps);
- no hold repair needed and no hold buffers from the shift lists, whose one hold entry at each corner is the port ``therm_clk`` (sign-off reads shift hold met);
- 34 cells placed again, 340 nets to route.

Route (``top-eco2-route``, 5 threads, incremental): 3 h 34 min in the router, violations 2,761, 1,459, 1,424, 34, 7, 7 and 0; 1,497,762 um of wire. Fill, the final report, the GDS and ``flow/scripts/gds_cells.py`` (219 cells redrawn) followed.
The thread count was held at 5 so that a second route could run beside it; that second route was killed for memory (below).

Results after the third ECO
  Whole sign-off with ``--record`` (``build/signoff/mtt_top``, 12 threads, 35 minutes): SIGNOFF OPEN, 26 checks pass; ``slack``, ``clocks`` and ``electrical`` open under their pending rows.

  .. list-table::
     :header-rows: 1

     * - Check
       - After the second ECO
       - After the third ECO
     * - slack, func setup (slow)
       - -39.0 ps, 4 endpoints
       - -16.2 ps, 1 endpoint (``scan_in[8]`` into ``u_payload_station1.out_data[951]``'s scan input)
     * - slack, output setup (slow)
       - -57.0 ps, 3
       - -21.9 ps, 3 (``u_slice0/scan_out[2]``, ``[3]``, ``[1]``; 40.1 ps in all)
     * - slack, func setup (typical)
       - +59.5 ps
       - +84.9 ps
     * - slack, hold, func and shift
       - met, +2.8 ps fast
       - met, +2.6 ps fast
     * - clocks
       - clock-pin slew 66.9 ps on 1 pin
       - unchanged
     * - electrical
       - slew 0.841 ns on 68 pins
       - slew 0.845 ns on 68 pins
     * - ir
       - VDD 0.77%, VSS 1.31%
       - unchanged
     * - cells, wire, power (typical, estimate)
       - 9,073.5 um2, 1,497,665 um, 305.1 mW
       - 9,079.3 um2, 1,497,762 um, 305.1 mW

  On the routed wires the rebuilt chain takes 215 ps from ``u_slice0/scan_out[2]`` to the port (six repeaters at 23 to 37 ps, the port buffer 38 ps); with the slice's 532 ps it cannot reach the 500 ps output budget from this slice's pins.
  The slew misses are the same nets as before. ``repair_design`` counted 104 nets as repaired with 10 buffers: once it touched a net, its estimate replaced sign-off's SPEF, and the estimate reads the routed detours about half as high.

  Own checks (``build/own``): flat timing passes in func at the fast corner (hold +1.1 ps) and in shift at both corners (hold +31.4 ps slow, +10.3 ps fast) and fails in func at the slow corner (setup -40.1 ps, TNS -0.68 ns; ``scan_in[8]``, then the payload gate's enable and AXI read data within -23.4 ps); scan shift passes (16 chains); four-state passes; ``top-targets`` passes (keep-out 0 shapes over 61,078 routed nets, sensor drop VDD 0.35% and VSS 0.33%, SLVT 7.7%). ``make boundary``: the worst cell is ``u_slice0``'s reset and test group in func at the slow corner, -0.2 ps (it was -34.8 ps).

Attempts on the open rows
  ``mtt_top:slack`` now has four routed ECOs on record, and this one shows the limit of the present scan order: a chain that ends inside a north slice must cross 306 um to its pin after the slice's own 532 ps. The fix is in the stitching, below.

The sixth build from synthesis
------------------------------

A new build of the top, on the flow of this pass with two changes:

- the ``rresp`` change (``runs/fifth_pass.rst``): the AXI response register on the free tree, loaded every cycle;
- the top's scan order (``flow/scripts/scan_stitch_top.tcl``): each quadrant's share is cut into four bands along y instead of x, so that every share reaches the middle of the die where the scan pins are, and every chain now ends on the eight registers of its share nearest its ``scan_out`` pin, after a lockup latch behind the slice's scan output. The chains stay balanced (chain lengths before the slice 727 to 804 flops, then the slice chain, then 8).

At global route (``scripts/timing_survey.tcl``, placement parasitics): no overflow, 1,554,366 um; func setup -11.7 ps on 8 endpoints (AXI read data into ``beat_data`` and the payload gate's enable), against -15.3 ps on 16 in the fourth build, with no scan port among them; func hold met; shift setup met; shift hold on the register port's two synchronizers (-54.8 and -36.6 ps) and ``reg_req`` (-11.4 ps), as in the fourth build.

What failed
  - The first detailed route of this build (10 threads) ran beside the third ECO's route (5 threads) and was killed by the kernel for memory at 26.9 GB, after 2 h 13 min, in its fourth iteration with 33 violations left. Two routes of the top do not fit in the machine's 47 GB.
  - Its second start rebuilt the placement, because a comment in ``flow/scripts/scan_stitch_top.tcl`` had changed after placement and the flow's stage dependencies go by file dates; it was stopped and started again from global route.

This build is not yet on main: its routed database, its ECO and its sign-off follow in the next landing.
