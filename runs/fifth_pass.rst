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

The top: routed ECO of the fourth build
---------------------------------------

Causes read off the fourth build's sign-off
  An OpenROAD probe (not committed) of the final database listed the drivers of the 1,349 pins over the slew limit: 263 nets.
  26 are placement buffers with 27 to 132 loads (the scan enable's tree and select lines), 34 are nets of 4 loads spanning more than 150 um (BUFx3 drivers), and 164 are nets of one or two loads longer than 60 um from x1 drivers (64 INVx1, 52 SDFHx1 outputs).
  The ECO's slew repair finds them on sign-off's parasitics but sizes its buffering on its own estimates, which read such nets about half as high as the routed wires.

  The ECO's first step cut the sensor keep-out's M4 and M5 blockages over each sensor pin up to the keep-out's north edge.
  Since 1a34c5d the floorplan makes those openings itself, 0.35 um tall on M5, so the step reopened the tall columns through which other nets had entered the keep-out on the third build.
  A dry start of the ECO on this build logged all eleven columns cut; the step is removed (5b41c4a).

Settings (5b41c4a)
  ``make -f flow/Makefile top-eco`` with ``repair_design`` at a 30% slew margin and a fanout limit of 32 (``set_max_fanout`` in the ECO's session only; sign-off's constraints have none), ``repair_timing -setup`` with gate cloning and pin swaps allowed (the top's ECO routes every net again), ``repair_timing -hold``, the shift lists, leaf splits, and the full route on the global-route guides with the clock wires kept.

The ECO's edits (log ``5_2_routed_eco.log``)
  On sign-off's SPEF of the routed database before it (slack run ``build/signoff/mtt_top.pre_eco``: the same -123.5 ps as the whole sign-off): leaf splits of three leaves (the register port's command_addr leaf among them); ``repair_design`` found 1,766 slew and 434 fanout violations, resized 541 cells and inserted 2,370 buffers on 1,845 nets; setup read -123.5 ps before, -137.9 ps after the slew repair and -77.2 ps after ``repair_timing -setup`` (42 cells resized, 3 endpoints left in its own reading); hold after the hold repair +9.9 ps slow and +1.1 ps fast; 645 hold buffers from the shift lists; 3,602 cells placed again.

Route
  ``top-eco-route``, 11 threads: 2 h 20 min, violations 25,439, 4,123, 3,414, 43, 3, 3 and 0; 1,499,964 um of wire (1,455,910 before). Fill, the final report, the GDS and ``flow/scripts/gds_cells.py`` (219 cells redrawn) followed.

Results after the first ECO
  Whole sign-off with ``--record`` (``build/signoff/mtt_top``, 8 threads, 44 minutes): SIGNOFF OPEN, 26 checks pass, ``levels`` among them now that the slice passes; ``slack``, ``clocks`` and ``electrical`` open under their pending rows.

  .. list-table::
     :header-rows: 1

     * - Check
       - Fourth build, no ECO
       - After the first ECO and its full route
     * - slack, func setup (slow)
       - -123.5 ps, 62 endpoints
       - -349.4 ps, 337 endpoints (TNS -26.1 ns in flat timing)
     * - slack, func setup (typical)
       - met
       - -11.9 ps, 1 endpoint
     * - slack, output setup (slow)
       - -46.2 ps, 7
       - -66.9 ps, 10 scan outputs
     * - slack, func hold
       - met (+1.2 ps fast)
       - -2.6 ps fast, 3 owner-table scan inputs
     * - slack, shift hold
       - -147.3 ps slow, 146 endpoints; -99.7 ps fast
       - -16.1 ps slow, -23.2 ps typical, -49.7 ps fast, 11 to 12 endpoints
     * - clocks
       - clock-pin slew 164.1 ps on 8 pins
       - clock-pin slew 124.4 ps on 2 pins; shift port skew 251.3 ps (limit 250) on one register
     * - electrical
       - slew 0.761 ns on 1,349 pins; 23.5 fF on 1 pin
       - slew 0.837 ns on 283 pins; 54.9 fF on 1 pin (limit 46.08)
     * - ir
       - 1.31%
       - VDD 0.77%, VSS 1.31%
     * - cells, wire
       - 8,778.1 um2, 1,455,910 um
       - 9,018.6 um2, 1,499,964 um
     * - power (typical, estimate)
       - 304.5 mW
       - 305.1 mW

  Own checks (``build/own``): flat timing passes in shift at both corners for the first time (hold +38.0 ps slow, +4.4 ps fast), fails in func (setup -349.4 ps slow, hold -6.9 ps fast on dispatch data into ``u_slice0``'s request buffer); scan shift passes (16 chains, 1,756 to 1,762 flops); four-state passes; ``make -f flow/Makefile top-targets`` passes (keep-out 0 shapes over 60,672 routed nets, sensor drop VDD 0.35% and VSS 0.33%, SLVT 7.5%). ``make boundary`` wrote the table of ``doc/integration.rst``: the worst cell is the dispatch hold at ``u_slice0``, fast corner, -6.9 ps.

What the first ECO did wrong
  - The fanout limit of 32 was not timing-aware: its buffer trees put another level into the owner table's select lines (``u_miss_control.block``), and 180 of the 337 setup misses sit behind them.
  - Its slew repair placed repeaters by estimate. One (``wire33711``) stands in the row just south of the sensor keep-out, and its input wire from ``_48497_`` (OR3x1) was routed 279 um for a span of 42 um: 54.9 fF, 0.62 ns of slew, the worst setup path. Twenty BUFx2 repeaters drive 80 to 146 um.
  - Its leaf split left a copy of the register port's command leaf 137 um of wire from ``command_addr[9]``.
  - The full route changed every signal wire, so the setup repair made on the old wires (-77.2 ps in its own reading) did not hold.

The top: second routed ECO
--------------------------

``make -f flow/Makefile top-eco2`` (213e734) starts from the first ECO's routed database (``5_2_route_eco1.odb``): a slack run of sign-off on it (``build/signoff/mtt_top.eco1``, the same -349.4 ps), the shift survey on its parasitics (14 hold endpoints at each corner), then ``flow/scripts/routed_eco.tcl`` with ``repair_design`` at a 20% slew margin and no fanout limit, ``repair_timing -setup`` without pin swaps or gate cloning, ``repair_timing -hold``, the shift lists, leaves over 50 ps moved to their sinks and no leaf split; only the touched nets and those of their row neighbours within 3 um are routed again.

The edits (log ``5_2_routed_eco2.log``, 4 threads, under 3 minutes):

- one leaf moved: the split copy ``eco_leaf_split_5``, from (300.08, 109.08) to its sink ``command_addr[9]`` at (339.97, 41.59) um;
- ``repair_design``: 326 slew and 1 capacitance violations, 78 cells resized, 335 buffers on 301 nets;
- ``repair_timing -setup``: 220 endpoints; 228 cells resized (73 up, 155 to SLVT); its own reading went from -349.4 to -85.7 ps (slow), not all repaired;
- ``repair_timing -hold``: 5 buffers; hold +21.6 ps slow and +0.7 ps fast; 43 hold buffers from the shift lists;
- 516 cells placed again, wires of 6,096 neighbouring nets taken up, 6,941 nets to route.

The read issue's path: an RTL change for the next build
-------------------------------------------------------

The fourth build's worst path before any ECO ran from ``u_walker.u_axi_reader.rresp[0]``, on the rdata gate's branch (595 ps at the slow corner), through the read issue's enable into ``araddr_line``, on the free tree since 1a34c5d (481 ps).
``rresp`` is read only together with ``rvalid``, which is set only in the cycle after a load of the gated read-data registers, so a response register on the free tree that loads every cycle holds the same value whenever it is read.
Branch ``exp-rresp`` (1ef158b) makes that change in ``rtl/mtt_axi_reader.sv``; ``signoff run signoff/mtt_top.toml --only design,bench`` passes on it (14 and 16 items, the same bench figures as on main).
It needs a new build of the top from synthesis, so it is not on main; no layout has been built from it.

Route (``top-eco2-route``, 11 threads, incremental): 1 h 54 min, no DRT-1231 stop; violations 18,223, 2,051, 1,567, 43, 7, 6, 6 and 0; 1,497,665 um of wire. Fill, the final report, the GDS and ``flow/scripts/gds_cells.py`` followed.

Results after the second ECO
  Whole sign-off with ``--record`` (``build/signoff/mtt_top``, 8 threads, 39 minutes): SIGNOFF OPEN, 26 checks pass; ``slack``, ``clocks`` and ``electrical`` open under their pending rows.

  .. list-table::
     :header-rows: 1

     * - Check
       - After the first ECO
       - After the second ECO
     * - slack, func setup (slow)
       - -349.4 ps, 337 endpoints
       - -39.0 ps, 4 endpoints (``scan_in[8]`` into ``u_payload_station1.out_data[951]``'s scan input; ``scan_in[15]`` -8.4 ps; two functional paths within -2.8 ps)
     * - slack, func setup (typical)
       - -11.9 ps, 1
       - met (+59.5 ps)
     * - slack, output setup (slow)
       - -66.9 ps, 10
       - -57.0 ps, 3 (``u_slice0/scan_out[3]``, ``[2]``, ``[1]``)
     * - slack, hold, func and shift
       - -2.6 ps func fast; shift -16.1, -23.2, -49.7 ps
       - met at every corner in both modes (worst +2.8 ps, fast)
     * - clocks
       - clock-pin slew 124.4 ps on 2 pins; shift port skew 251.3 ps
       - clock-pin slew 66.9 ps on 1 pin (``read_hold1[4]``); port skew met
     * - electrical
       - slew 0.837 ns on 283 pins; 54.9 fF on 1 pin
       - slew 0.841 ns on 68 pins; capacitance met
     * - ir
       - VDD 0.77%, VSS 1.31%
       - VDD 0.77%, VSS 1.31%
     * - cells, wire, power (typical, estimate)
       - 9,018.6 um2, 1,499,964 um, 305.1 mW
       - 9,073.5 um2, 1,497,665 um, 305.1 mW

  The remaining slew misses are 47 inverters on the payload bus (``pld_data1``, single loads 25 to 78 um apart, routed longer through the spine) and nets whose two ends lie on either side of the sensor keep-out, routed far round it (``net24333`` 338 um for an 81 um span, ``test_mode`` 551 um): an OpenROAD probe of the final database, not committed.
  The output misses are the slice's own 544 ps from its clock pin to ``scan_out``, then 240 ps of repeaters and wire to the top's pins.

  Own checks (``build/own``): flat timing passes in func at the fast corner (hold +1.6 ps) and in shift at both corners (hold +31.4 ps slow, +10.7 ps fast), fails in func at the slow corner (setup -63.4 ps, TNS -0.83 ns); scan shift passes (16 chains); four-state passes; ``top-targets`` passes (keep-out 0 shapes over 61,059 routed nets, sensor drop VDD 0.35% and VSS 0.33%, SLVT 7.6%). ``make boundary``: the worst cell is ``u_slice0``'s scan output in func at the slow corner, -34.8 ps; every hold cell is met (dispatch at ``u_slice0``, fast, +1.6 ps).

Attempts on the open rows
  ``mtt_top:slack`` and ``mtt_top:electrical`` now have three routed ECOs on record: the third build's (``runs/third_pass.rst``) and this pass's two. The best figures are this pass's second. What limits them: scan inputs routed far to their first flops in func mode, the slice's own scan-output delay, and wires that route round the sensor keep-out or through the spine's payload bus. These are placement and floorplan causes, for the next build from synthesis, with the ``rresp`` change of ``exp-rresp``.

Hand-off on this layout
  ``make handoff`` after the second ECO's sign-off: ``HANDOFF PASS: every view in build/handoff matches the manifest of commit 2982b19`` (the manifest names the commit checked out when it ran; the docs of this landing were not yet committed). The layout is not signed off, so this is not the release hand-off.

Thread counts
  The slice's second ECO ran with ``SLICE_THREADS=4`` and the top's ECO routes with 11 threads, against the make targets' defaults of 8, so a rebuild from an empty ``build/`` at the defaults will not repeat these layouts exactly.
