Third pass: the top routed, sign-off's parasitics, routed ECO
=============================================================

The top's third build (placed, given its clock tree and globally routed on b96c467, ``runs/second_pass.rst``) was routed in detail, judged by sign-off, and taken through a routed ECO on sign-off's own parasitics (f63b070).
The slice is the one kept in the second pass (sign-off on 35543db).
Detailed routing and the ECO ran at 12 threads, not the 8 that ``flow/Makefile`` pins, to fit the session; a rebuild with ``make`` routes at 8 threads and may not repeat these layouts exactly.

Detailed route
--------------

The route took 1 h 39 min: 23,731 violations after the first pass, 3,700, 2,685, 125, then 2 from the sixth pass to the 64th.
Both were the sensor clock pin's net (``net3167``) on M5 against the keep-out's blockage over the pin at (274.9, 160.7) um: the floorplan opened a column over each signal pin and none over the clock pin, whose type is CLOCK.
The widened openings of 35543db are otherwise clean: no other net and no other pin of the sensor met the blockage, against 59 violations in the second build.
``flow/mtt_top/floorplan.tcl`` now opens the clock pin's column as well, and the routed ECO cuts the blockages over it on this database (``flow/scripts/routed_eco.tcl``).

Sign-off on the routed top before the ECO
-----------------------------------------

``signoff run`` with the database before the ECO (``build/signoff/mtt_top.pre_eco`` for slack, clocks and electrical; a whole run on the same database filled and finished, ``build/signoff/mtt_top_pre``), slow corner unless named:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - func setup -132.4 ps on 69 endpoints (SRAM write data of the descriptor banks); output setup -201.0 ps on ``axi_arlen`` and ``axi_araddr`` (38); func hold -54.7 ps (309, fill buffer read data into the fill writer), -31.1 ps fast (405, slice segment data into the return stations); shift hold -124.5 ps (427, ``reg_addr`` into ``command_addr``) and -85.8 ps fast (511)
   * - clocks
     - port skew 144.4 ps (limit 50) on 64 of 3,145 port registers: the fill writer's second hold bank and the AXI address registers; clock-pin slew 168.7 ps at typical (limit 60) on 9 pins, ``araddr_line[0]``
   * - electrical
     - data slew up to 0.726 ns on 1,746 pins (limit 0.32), among them the scan enable's tree; one pin at 26.8 fF (limit 23.04)
   * - lvs
     - ``mtt_slice is not drawn as in its library``
   * - routing
     - the two clock-pin violations above
   * - equiv, rtl, macros, grid, ir, placement, crossings, structure, gatesim, power, sdc, constrained, exceptions, corners, parasitics, design, bench, coverage, mutants, size
     - pass

``rtl``, ``equiv`` and ``macros`` pass on a routed top for the first time: the slices' scan inputs in the RTL and the final slice abstract (second pass) closed them.
``ir`` passes with the second pass's grid.

Why the flow saw none of this
-----------------------------

At the clock tree the flow's survey on placement parasitics had func setup at -19.0 ps on 4 endpoints and shift hold at -17.3 ps.
On sign-off's SPEF of the routed top the registers' mean latency is 598.5 ps at the slow corner against 541.7 ps estimated, with the gated branches later still, and data nets are heavier than the estimate: the scan enable's tree, which the flow buffered on estimates, reaches 0.56 ns of slew.
OpenROAD's own extraction (``extract_parasitics`` with the kit's rules) read the clock at 351 ps and found no setup miss; it is not used for the top's ECO.

Two causes hid the shift mode's hold misses from the flow as well:

- The host side of the register port is clocked in test mode through the test clock mux (an AND2, two buffers and an AO21 ahead of its own tree), about 145 ps after the registers' mean; ``reg_addr`` and ``reg_wdata`` reach it with the tester's 0 ns minimum.
- OpenSTA passes no clock edge through a clock gate whose test enable is held at 1, so with the shift constraints as written the registers behind gates are untimed in OpenROAD while sign-off times them (``signoff help closing``). The ECO's shift survey reads ``constraints/mtt_top_shift.sdc`` with ``MTT_TEST_CASE_FREE`` set, which leaves ``scan_en`` and ``test_mode`` free, and leaves their own paths out of its list.

Routed ECO
----------

``make -f flow/Makefile top-eco``: a slack run of sign-off on the routed database for its parasitics, the shift survey on them (430 hold endpoints at the slow corner, 513 at the fast), then ``flow/scripts/routed_eco.tcl`` with:

- the keep-out column over the sensor clock pin (2 blockages cut);
- slow clock leaves moved to their sinks, wide leaves split (6 leaves, the AXI address leaf among them);
- ``repair_design`` (643 slew and 1 capacitance violations found; 179 cells resized, 445 buffers), ``repair_timing -setup`` (71 endpoints, 79 cells resized, 63 of them to another flavour; not all repaired), ``repair_timing -hold`` (165 endpoints, 165 buffers), on sign-off's SPEF with the constraints read again;
- 129 hold chains at the shift mode's capturing pins, less what the func repair gained there;
- one detailed route of every net touched.

The first run of this ECO (f63b070) stopped 40 minutes into its detailed route, in the third pass, with DRT-1231 (``u_lookup.fault_tag[2]$_DFF_P_/SI`` has no access point), on a net that the ECO had not touched.
The router chooses access points for a row of abutting cells together, and a cell that the ECO adds or moves changes that choice for its neighbours; the error comes when such a neighbour's net is ripped up.
The ECO was changed to take up the wires of every net of the cells in the same row within 3 um of a new or moved cell (``flow/scripts/eco_neighbours.tcl``, 8935d16), and to write its database before the detailed route (``5_2_eco_placed.odb``); the route became a stage of its own (``flow/scripts/eco_route.tcl``, ``make -f flow/Makefile top-eco-route``) that lists any pin of a DRT-1231 stop, takes up that cell's and its neighbours' wires as well and runs again, at most four times.

That route stopped again at the start of its third pass (about 50 minutes in, 32,922 violations after the first pass against 19,325 before, since 6,610 more nets were open), on ``u_dispatch_station3.skid_data[60]$_DFF_P_/SI``, another net that the ECO had not touched.
The row-neighbour theory was wrong: a pin-access pass on the edited database (``pin_access``, then every signal pin's preferred access points read back) found all 173,302 signal pins with an access point.
The router's source raises DRT-1231 when none of a pin's access points lies inside the worker's box; in its repair passes a worker finds a net's pins from the net's existing wires, and an old wire need not end on an access point of the new pin-access pass, so a pin can be taken in by a worker that holds none of its access points.
The stage therefore takes up every signal and clock wire (``ECO_ROUTE_ALL``, as ``signoff help closing`` also reports for ECOs on routed blocks) and routes the whole top again on its global-route guides, which the first route of this build did without such a stop.
The neighbour option stays in the script, unused at the top.

The second run (log ``5_2_routed_eco.log``) took 2 minutes to the edited database: 1,342 cells placed again, 516 hold buffers in 129 chains from the shift lists, wires of 6,610 neighbouring nets taken up, 8,972 nets to route in all.
On sign-off's SPEF of the database before the ECO, its own timing read setup -156.5 ps before the repairs and -125.3 ps after them (slow corner), hold -4.6 ps (slow) and -39.3 ps (fast) before and +13.8 and 0.0 ps after.

Port skew: attempts
-------------------

The port registers late by more than the 50 ps bar all sit behind clock gates that take their clock at the last level of their tap's tree and drive a tree of their own.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Judged on
     - Result
   * - 1. Each late gate takes its clock one buffer level earlier for each 30 ps of excess
     - placement estimates, third build at global route
     - the AXI address registers went from +97.2 to +83.7 ps; the moved gates' clock pins read 105.6 and 111.6 ps of slew on long wires; not used
   * - 2. Each late gate is copied beside groups of at most 8 of its registers, each copy clocked from the nearest net of the free tree that is 25 to 80 ps ahead of the mean
     - sign-off's SPEF for the choice, placement estimates for the result
     - 3 gates, 90 copies, sources a median 23.9 um and up to 61.8 um away; 83 clock pins over 50 ps, worst 382 ps; not used
   * - 3. The AXI read address and length registers (``araddr_line``, ``arlen``) taken off their clock gate onto the free tree, with a load enable in the RTL (branch ``exp-port-regs``, db40444), and the top built again to its clock tree from the same slice views
     - placement estimates at the clock tree, ``build/probe``'s port-skew probe on both ``4_cts.odb``, slow corner
     - port registers beyond 50 ps of the mean: 55 (49 ``araddr_line``, 4 ``arlen``, one ``fill_data`` and one ``read_hold1``, worst +97.2 ps) on the third build, 1 with the change (``u_fill_station.fill_data[57]``, +58.7 ps); register mean 573.0 against 573.6 ps; 6,214 hold buffers against 6,014; 106 more cells after synthesis; clock pins over 50 ps of slew 9 against 12; ``signoff run --only design,bench`` passes on the changed RTL (16 of 16 bench items, the same bench figures). Not yet routed; the change waits for the next build of the top, since the layout judged below is built from the RTL without it

The third attempt's change to ``rtl/mtt_axi_reader.sv`` replaces ``u_address_gate`` and the registers behind it (and the ``address_clk`` declaration) with:

.. code-block:: systemverilog

   always_ff @(posedge clk) begin
     if (issue) begin
       araddr_line <= line;
       arlen <= burst_length[3:0] - 4'd1;
     end
   end

Results after the ECO
---------------------

The ECO's database was routed in full on its guides (``make -f flow/Makefile top-eco-route`` with ``ECO_ROUTE_ALL``, 12 threads): 2 h 7 min, violations 23,440, 3,198, 2,561, 86, 22, 22 and 0 after the stubborn-tile pass, 1,458,375 um of wire.
Fill, the final report and the GDS followed (``flow/scripts/gds_cells.py`` redrew 218 cells shared with the slice's GDS).
Sign-off ran on it whole with ``--record`` (``build/signoff/mtt_top``, 8 threads, started 18:27).

.. list-table::
   :header-rows: 1

   * - Check
     - Before the ECO
     - After the ECO and the full route
   * - slack, func setup (slow)
     - -132.4 ps, 69 endpoints (descriptor bank write data)
     - -258.3 ps, 102 endpoints (``req_data[21]`` into ``u_ingress.out_request[21]``), TNS -7.4 ns
   * - slack, output setup (slow)
     - -201.0 ps, 38 (``axi_arlen``, ``axi_araddr``)
     - -301.7 ps, 58 (``axi_araddr[13]`` from ``araddr_line[7]``)
   * - slack, func hold
     - -54.7 ps slow (309), -31.1 ps fast (405)
     - -101.0 ps slow (512), -64.2 ps fast (557), fill buffer read data into ``read_hold0``
   * - slack, shift hold
     - -124.5 ps slow (427, ``reg_addr`` into ``command_addr``), -85.8 ps fast
     - the same fill-buffer paths as in func (-101.0 ps slow, -64.2 ps fast); the register port's shift misses are gone
   * - clocks
     - port skew 144.4 ps (64 of 3,145); clock-pin slew 168.7 ps on 9 pins
     - port skew 179.6 ps (64 of 3,145, ``araddr_line[49]``); clock-pin slew met
   * - electrical
     - data slew 0.726 ns on 1,746 pins; one pin at 26.8 fF
     - data slew 0.792 ns on 632 pins; 61 pins up to 33.8 fF (``wire34675/Y``)
   * - routing, lvs
     - 2 router violations at the sensor clock pin; ``mtt_slice`` not drawn as in its library
     - pass
   * - equiv, rtl, macros, ir
     - pass
     - pass (static drop VSS 1.31%)
   * - drc
     - 60 M6 bends at the slices' outer straps, ``mtt_slice`` not drawn as in its library
     - (see the sign-off log of this run)

What the ECO gained: the register port's shift-mode hold misses, the sensor clock pin's violations, the clock-pin slew, two thirds of the slew misses, and the GDS that ``lvs`` and ``routing`` accept.
What it lost: the repairs were made on the parasitics of the route before the ECO, and the full route that the DRT-1231 stops forced gave every net new wires.
Setup at the input and output ports got worse, and the hold misses from the fill buffers' read data into ``read_hold0`` doubled.
Sign-off's hold report shows why: ``read_hold0`` sits behind its clock gate, and its clock pin reads 835.3 ps before the ECO and 888.1 ps after it at the slow corner, against 564.5 and 570.2 ps at the fill buffer's clock pin, with the registers' mean at 598.5 and 607.4 ps.
The full route gave the gated branch 53 ps more latency, and the gated branches are the ones already late (port skew 144.4 to 179.6 ps on the AXI address registers, also behind a gate).
An own check with OpenSTA on the final database and sign-off's SPEF (one corner, and slow and fast in one session) reads the same -101.0 ps as sign-off, with clock reconvergence pessimism credited; without that credit it reads -136.5 ps.
The ECO's own figure before its repairs (-4.6 ps on the database before the ECO, where sign-off read -54.7 ps) is still not explained.
The next ECO should keep the clock nets' wires when it routes the rest again, and the gated branches need their latency brought to the registers' mean at the clock-tree step.

Own checks on this layout (``build/own``):

- ``scripts/flat_timing.tcl``: func fails, setup -318.7 ps at the slow corner (``axi_araddr[13]``) and hold -101.0 ps (slow) and -64.2 ps (fast) into ``read_hold0``; shift passes, hold +38.0 ps (slow) and +6.5 ps (fast). Slice copies' registers sit 11.9 to 30.7 ps ahead of the top's mean (slow).
- ``make boundary``: the slice-boundary table of the integration notes; the worst cells are fill setup -54.8 ps at ``u_slice0`` (slow) and segment hold -29.0 ps at ``u_slice3`` (fast).
- ``scripts/check_targets.tcl``: outline, channels, payload stages, SLVT share (8.5%) and the sensor's supply drop (VDD 0.35%, VSS 0.33%) pass; the sensor keep-out fails with 47 shapes of other nets on M1 to M5, which the full route put through the open columns over the sensor's pins.
- ``scripts/check_floorplan.tcl`` on the final database: passes.
- ``scripts/four_state.sh``: passes, control outputs known for 399 cycles after reset.
- ``scripts/scan_shift.sh`` on the top fails twice by its own 20-minute limit on ``vvp`` (the first run while sign-off and CI shared the machine, the second beside sign-off alone, 20 min 16 s of CPU); the same compiled bench run by hand with a 60-minute limit and line-buffered output passed in 18 min 24 s: ``SCAN-SHIFT PASS: 16 chains`` of 1,756 to 1,834 flops. The script's limit leaves too little room for the top and stays a listed miss until it is raised with a reason.

Sign-off again on the seven checks that failed only on their old pending rows, with the renewed ``signoff/pending`` (``signoff run --only equiv,rtl,macros,routing,ir,drc,lvs``, ``build/signoff/mtt_top_recheck``): all seven pass (drc: 258 rules, no marker in the judged rules, on 483 of the die's 2,415 windows).
A whole run with the renewed list has not been made, so the top's last whole verdict stays SIGNOFF FAIL, on pending rows alone.
