Eighth pass: the top built again on the slice's final views
==========================================================

The seventh pass (``runs/seventh_pass.rst``) left the slice signed off and the top open on four rows: setup through the descriptor unit's read-mux select, hold and slew after its routed ECO, and ``macros``, because the top had been synthesized and placed on the LEF of the slice's first ECO.
This pass keeps the seventh pass's slice (its databases and views were still in ``build/``, written from the slice's final database, one corner a session) and builds the top again from synthesis on those views, with two changes made first:

- the descriptor unit's read-mux select in eight register copies (f02b428, the RTL change below);
- the routed ECO's timer (9a5de19, below).

Runs used the thread counts named at each step.

The RTL change
--------------

Sign-off of the seventh pass read the top's worst setup path from ``u_desc_unit.read_bank[0]``, the one register that steers the descriptor unit's read mux (``read_row = read_data[read_bank]``, four banks of 128 bits), through a placement buffer tree of 15, 19, 84 and 29 loads (0.52 ns to the last buffer) into the banks' write data: -139.7 ps before the ECO, -86.1 ps after it.
``rtl/mtt_top_desc_unit.sv`` now holds the select in eight copies, one for each 16-bit lane of the row, each loaded like the one register before; ``(* keep *)`` on each copy's process stops Yosys from merging the equal registers (in a trial synthesis, a small test module's equal registers were merged with ``keep`` on their wires only and kept with it on their processes; the unit alone, synthesized the same way, kept all 16 bits, and the top's synthesized netlist holds ``u_desc_unit.read_bank[0]`` to ``[15]``).
``signoff run signoff/mtt_top.toml --only lock,design,bench,coverage,mutants`` passed on the change (bench 16 of 16 items, mutants 2 of 2).

The ECO's timer
---------------

The seventh pass's ECO read +0.2 ps after its setup repair where sign-off read -86.1 ps after the route.
OpenSTA probes in OpenROAD on the seventh pass's databases (not committed; 2 to 4 threads) found two causes:

- ``read_spef`` drops every parasitic that a session holds, estimates included. A session that estimates from placement and then reads sign-off's extraction leaves every net that the extraction lacks with no wire: on a fresh load of the ECO's written database, the net from ``req_data[8]`` to its new hold buffer read 0 fF of wire (9.8 fF once estimated), and the buffer's output net 0 fF (13.8 fF). The comment in ``routed_eco.tcl`` that said the extraction replaced the estimates only on the nets that it held was wrong and is corrected.
- The repairs estimate each net that they touch from placement. A placement estimate of the top's nets, net by net against sign-off's extraction of the routed database (1,330 sampled nets), reads the load pins' slew within a few percent at the median (ratio 1.02 to 1.07 by slew band) but up to 2.8 times low on some two- and three-pin nets; the worst path's repaired nets read lighter in the session than on their routed wires.

``flow/scripts/spef_merge.py`` now writes one SPEF a corner with sign-off's parasitics on each net whose connections still stand and the placement estimate (in sign-off's units) on every other net, and the ECO reads it again after its repairs and repairs again while it misses (``ECO_SPEF_MERGE``, ``ECO_REPAIR_ROUNDS``); a judge session reads the written database the same way (``ECO_JUDGE_ONLY``, ``5_2_eco_judge.log``).

On the seventh pass's routed database and pre-ECO parasitics, with the seventh pass's settings and four readings: the merged readings went -78.3, -47.9, -28.1 and -9.5 ps, and a fresh load of the written database read -23.6 ps on 8 endpoints (hold +11.6 ps slow, -1.2 ps fast), against -78.3 ps on a fresh load of the seventh pass's own ECO result. The loss between the last reading and the written database comes from the new cells' legalization and the hold buffers from lists, which follow the rounds; the top's ECO therefore repeats until setup reads +12 ps and hold +3 ps (up to 8 readings).
The same probes found no sign of slew misses on either reading (0 pins over the limit) where sign-off read 73 after the route: the ECO's repeaters on the payload bus stand at the sensor keep-out's edge (``wire34812``, a BUFx12f at (276.2, 165.0) um driving a load 75 um east), and their routed wires are not what the placement estimate sees.

The top
-------

``make -f flow/Makefile top-place`` (8 threads) ran from synthesis on the slice's final views: 33 minutes, 30 of them in global placement; 46,763 cells placed (7,630.4 um2, SLVT 2.7%), the same 67.7% of the core as in the seventh pass.
The top's synthesized netlist holds the sixteen ``read_bank`` bits.
The clock tree (8 threads, 7 minutes 39 seconds) put the top's registers at 583.4 ps and the slices' at 595.2 ps in the flow's estimate at the slow corner; its hold repair put in 6,421 buffers, then 39.
Global route (8 threads, 5 minutes 22 seconds): no overflow, 1,563,452 um (the seventh pass 1,564,859 um).
An OpenSTA reading of the globally routed database on placement parasitics (``scan_en`` held low, not committed) read func setup -18.3 ps on one endpoint (a payload station's clock-gate enable) and every other group met; the descriptor unit's select no longer appears among the worst paths.

The detailed route ran at 13 threads beside the ECO probes above and took 1 h 26 min (26.5 GB at its peak): violations 21,360, 3,030, 2,433, 101, 5 and 0; 1,456,758 um of wire (the seventh pass 1,456,556 um).

Sign-off's ``slack`` alone on the routed database (``make -f flow/Makefile top-eco-inputs TOP_THREADS=14``, ``build/signoff/mtt_top.pre_eco``), against the seventh pass's:

.. list-table::
   :header-rows: 1

   * - Check, before the ECO
     - Seventh pass
     - Eighth pass
   * - func setup (slow)
     - -139.7 ps, 332 endpoints (``read_bank[0]`` into the banks' write data)
     - -73.5 ps, 25 endpoints (``u_miss_control.block[1]`` into ``u_miss_control.owner_index[9]``)
   * - output setup (slow)
     - -42.0 ps
     - -23.7 ps on 4 (``araddr_line[53]`` to ``axi_araddr[59]``)
   * - func hold (fast)
     - -9.6 ps
     - -8.3 ps on 12 (AXI beat data into a fill buffer's write data)
   * - shift hold (slow)
     - -133.0 ps
     - -178.7 ps on 147 (``reg_write`` and ``reg_addr`` into the register port's command registers)

The routed ECO (``top-eco-edit``, 14 threads, about 16 minutes) moved one register's clock pin from a branch net to a leaf and one leaf buffer, then stopped with EST-0104 at its first repair; with the parasitics read again after those moves (19dd2d8) it ran through.
Its readings on sign-off's parasitics: setup -73.5 ps before the repairs; after ``design`` -55.1 ps; after ``setup`` +2.6 ps; after ``hold`` hold +0.1 ps fast.
On merged parasitics the readings then went -32.3, -17.2 and +2.8 ps, and stayed at +2.8 ps (hold +5.4 ps slow, +0.1 ps fast) through the eighth reading: the repairs found nothing more to do within their margins, so the rounds' bars of +12 ps and +3 ps were not reached.
In all it added 2,164 cells, resized 382 and put 850 hold buffers from the shift lists; 3,397 cells were placed again and 19,233 nets were left to route.
The judge session on the written database (``5_2_eco_judge.log``) read setup +2.8 ps on no missing endpoint, hold +10.7 ps slow and -2.8 ps fast, and no pin over its slew limit.

The ECO's detailed route (``top-eco-route``, 14 threads) reached 50,655 and 3,834 violations in its first two iterations and then stopped after 66 minutes with DRT-1231 (no access point) on ``u_merge.skid_data[109]$_DFF_P_/D``, a pin on a net that the ECO had not touched; the stage listed the pin, took up the wires of that cell's nets and its row neighbours' (12 nets) and started the route again at 03:59, as it does up to four times.
The second start stopped the same way after 67 minutes (50,693 and 3,843 violations), on ``u_payload_station1.out_data[733]$_DFF_P_/SE``, again a pin on a net that the ECO had not touched, and the stage started a third time at 05:06; that start was stopped after 8 minutes, and the route was started again at 05:14 as a full route on the ECO's guides (``make -f flow/Makefile top-eco-route TOP_THREADS=14 TOP_ECO_ROUTE_ALL=1``: every signal wire taken up, the clock nets' wires kept), which starts every net from the new access points.
Each start costs over an hour before the router reaches the iteration where it finds such a pin, so listing the pins one at a time does not serve the top: the incremental route of 19,233 nets needs its untouched pins' access settled before it starts (or the full route on the guides that ``ECO_ROUTE_ALL`` gives, about as long as the first route), and that is the next change to the ECO's route stage.
The full route ended at 07:14 with 0 violations (23,493, 3,640, 2,761, 76, 13, 11, 11 and 0; 2 h at 14 threads), and ``top-eco-finish`` wrote the fill, final database and GDS.
Sign-off's ``slack``, ``electrical`` and ``macros`` on the result (``signoff run signoff/mtt_top.toml -j 14 --only slack,electrical,clocks,macros``, ``build/signoff/mtt_top.eco``, 18 minutes for ``clocks``), against the seventh pass after its ECO:

.. list-table::
   :header-rows: 1

   * - Check, after the ECO
     - Seventh pass
     - Eighth pass
   * - func setup (slow)
     - -86.1 ps, 145 endpoints
     - -24.4 ps, 5 endpoints (``u_walker.u_fill_writer.staged_extent`` into ``u_walker.u_fill_station.fill_data[217]``)
   * - output setup (slow)
     - met
     - -3.5 ps on 1 (``axi_arvalid``)
   * - func hold (fast)
     - -1.9 ps on 3
     - -13.3 ps on 12 (``araddr_line[56]`` into ``u_walker.u_fill_writer.read_hold0[253]``'s scan input)
   * - shift hold (slow)
     - -31.0 ps on 32
     - -58.1 ps on 31 (``reg_wdata[18]`` into ``g_staging[0].value[18]``)
   * - data slew (slow; limit 0.32 ns)
     - 0.473 ns on 73 pins
     - 0.473 ns on 9 pins (``eco_slew_1736409/A``, ``hold34383/Y``); 0.334 ns on 25 at the fast corner
   * - macros
     - open (the slice's first-ECO LEF)
     - all 20 items pass; its pending row is removed
   * - clocks: port skew (slow; limit 50 ps func, 250 ps shift)
     - met (31.4 ps)
     - 54.1 ps on 1 of 3,162 port registers in func (``u_miss_control.walker_extent_count[5]``), 301.1 ps on 3 in shift (``u_reg_port.u_host_side.command_addr[3]``); a new pending row; the other 14 items pass

The ECO's judge read setup +2.8 ps and hold -2.8 ps fast on its written database; sign-off after the full route reads -24.4 ps and -13.3 ps. The full route rerouted every signal net, not only the ECO's 19,233, so part of the gap is the route itself; the shift hold misses are on the register port's inputs, where the hold buffers from the shift lists were counted at 18 ps a step.
The whole sign-off of this layout (drc, lvs, equiv, rtl, ir and the rest), flat timing and the project's own scripts on it were not run in this session.

Where this pass stands
----------------------

- The top has no whole sign-off verdict from this pass: ``slack`` and ``electrical`` stay open with the eighth pass's figures, ``macros`` passes and its row is removed; ``flat_timing`` keeps the seventh pass's figures.
- The RTL change took the worst path before the ECO from -139.7 ps on 332 endpoints to -73.5 ps on 25, on a different path (``u_miss_control``).
- The ECO's merged parasitics made its readings agree with a fresh load of what it writes (setup +2.8 ps both); after the full route sign-off read setup 27 ps and hold 10 ps worse than the judge.
- The ECO's route stage: the incremental route's DRT-1231 stops on untouched pins cost two starts of over an hour each; the full route on guides is the fallback used here.

The layout picture ``runs/mtt_top_route.png`` is this layout after its ECO (``make -f flow/Makefile top-route-image``).
