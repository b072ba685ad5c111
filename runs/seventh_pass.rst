Seventh pass: both levels built again from an empty build folder
================================================================

The machine that held the earlier builds was replaced, and every build result went with it: the slice's signed-off database, the fourth build of the top after its three routed ECOs, and the sixth build's routed database with its ECO edit.
This pass builds both levels again from an empty ``build/`` with ``make -f flow/Makefile`` targets on the flow of 57ebe02 (branch ``exp-sixth``: the sixth build's scan order and ``rresp`` change, and its one routed ECO), with one change to the slice's second ECO made during the pass (below).
Runs used 8 threads where a target's default gives them, except where a step names its count.

The slice
---------

``slice-final`` (synthesis to GDS, 8 threads) took 54 minutes, 41 of them in detailed routing (15,303 violations after the first iteration, 0 after the last).
``slice-eco`` (8 threads, 28 minutes) moved one clock leaf (``clkbuf_3_7__f_u_split.state_clk``, 10 sinks, 43 um), routed its two nets, and swapped 408 cells to SLVT on the flow's own extraction, which read setup -83.6 ps before the swaps and +1.7 ps after them.
``slice-eco-repair`` with its settings of 57ebe02 (setup repair only) found nothing to do: sign-off's ``slack`` on the first ECO's database read setup +1.7 ps at the slow corner and hold +8.6 ps at the fast corner.

The whole sign-off of that database (``signoff run signoff/mtt_slice.toml -j 4``, 15 minutes) read SIGNOFF FAIL with 27 checks passed and two failed:

- ``clocks``: clock-pin slew 81.4 ps at the typical corner (limit 60) on 7 of the 8 pins of the leaf ``clkbuf_3_6__f_u_split.state_clk``, which stood at (198.1, 58.3) um, about 35 um from its registers (``u_split.next_extent[4]`` to ``[10]``); 83.5 ps on sign-off's slow parasitics.
- ``electrical``: data slew 0.360 ns (limit 0.32) on 18 pins, all on ``net6290``, which the placement buffer ``place6291`` (BUFx5) drives to 49 loads.

Both were read with an OpenSTA probe (not committed) on the final database and sign-off's SPEF.
The first ECO judges its clock leaves on the flow's own extraction, on which this leaf read under its 50 ps bar; sign-off's parasitics read it at 83.5 ps.
So the second ECO now judges the leaves on sign-off's parasitics and repairs slew there as well (flow/Makefile, ``SLICE_REPAIR_SETTINGS``): leaves whose pins read over 50 ps are moved to their sinks (``ECO_CLOCK_SLEW=50``), ``repair_design`` runs before the setup repair and ``repair_timing -hold`` after it (``ECO_REPAIR="design setup hold"``), and the nets that it makes or moves are estimated from placement (``ECO_ESTIMATE_NEW=1``).

The second ECO with these settings, from the first ECO's database (8 threads; the steps of ``slice-eco-repair`` after its ``slack`` run, run one by one on that run's parasitics, after a start at 3 threads was stopped because its route and the top's would not both fit in memory): the leaf moved 48 um to (223.7, 80.5) um; ``repair_design`` found 13 slew violations and put 18 buffers in 13 nets; setup and hold repair found nothing within their margins (setup +1.7 ps and hold +8.6 ps on the ECO's own reading).

The whole sign-off of the result (``signoff run signoff/mtt_slice.toml -j 2``, ``build/signoff/mtt_slice``, 25 minutes beside the top's route) reads SIGNOFF PASS, 29 checks passed:

.. list-table::
   :header-rows: 1

   * - Check
     - After the first ECO
     - After the second ECO with the new settings
   * - slack: setup, slow corner
     - +1.7 ps
     - +2.2 ps (``u_search.candidate_offset[15]`` into ``u_search.result_multi``)
   * - slack: hold, fast corner
     - +8.6 ps
     - +8.6 ps
   * - clocks: clock-pin slew, typical corner (limit 60 ps)
     - 81.4 ps on 7 pins
     - 32.9 ps
   * - clocks: port skew, slow corner (limit 50 ps)
     - met
     - 26.4 ps
   * - electrical: data slew (limit 0.32 ns)
     - 0.360 ns on 18 pins
     - 0.299 ns (fast corner), 0.280 ns (slow)
   * - ir (limit 0.5%, estimate)
     - met
     - VDD 0.37%, VSS 0.27%
   * - cells, wire, power (typical, estimate)
     -
     - 3,659 um2, 388,790 um, 58.3 mW

The project's own checks on it pass: ``scripts/scan_shift.sh`` (4 chains), ``make -f flow/Makefile slice-final-check`` (floorplan and scan checks; utilization 53.3% placed, 54.5% routed) and ``slice-targets`` (SLVT 13.6%, 3,511 of 25,803 logic cells, limit 25%).
The slice signed off in the fifth pass was a different layout (routed on an older flow, with ECOs run at other thread counts); this one is what ``make`` gives from an empty ``build/`` at 8 threads, through ``slice-final``, ``slice-eco`` and ``slice-eco-repair`` as they stand at this pass's commit.

The top
-------

The first ``top-place`` ran beside ``slice-eco``, on views written from the slice's first routed database.
When the slice's views were written again from its final database, the flow's stage dependencies (by file date, on the slice's LEF and Liberty) started the top again from synthesis, so the top's synthesis, placement, clock tree and global route all ran on the views of the slice's first ECO (8 threads): 45 minutes from synthesis to global route, 28 of them in global placement; the clock tree's hold repair put in 5,322 buffers, then 56.

At global route: no overflow, 1,564,859 um of wire (the sixth build 1,554,366 um).
``scripts/timing_survey.tcl`` on ``5_1_grt.odb`` (placement parasitics, one corner a session): func setup -24.2 ps on 12 endpoints (``u_walker.u_fill_writer.staged_extent`` into ``u_walker.u_fill_station.fill_data``, 3 endpoints; AXI read data into ``beat_data``, 9 endpoints within -3.1 ps), func hold met, shift setup met, shift hold on the register port's two synchronizers (-21.4 and -8.5 ps slow, -22.5 and -14.0 ps fast).
The sixth build read -11.7 ps on 8 endpoints there, with the same synchronizers in shift.

The detailed route started once the slice's second ECO had routed, since two routes do not fit in memory together; it ran at 14 threads and took 1 h 19 min (27.4 GB at its peak): violations 22,806, 3,563, 2,486, 147, 18 and 0; 1,456,556 um of wire (the sixth build 1,451,537 um).
The slice's views were written again from its final database while the top's route ran, so sign-off and the ECO below read the signed-off slice's views.

Sign-off's ``slack`` alone on the routed database (``make -f flow/Makefile top-eco TOP_THREADS=14``, its first stage, ``build/signoff/mtt_top.pre_eco``), against the sixth build's first route (``runs/sixth_pass.rst``):

.. list-table::
   :header-rows: 1

   * - Check
     - Sixth build, no ECO
     - Seventh pass, no ECO
   * - func setup (slow)
     - -80.5 ps, 135 endpoints
     - -139.7 ps, 332 endpoints (``u_desc_unit.read_bank[0]`` into the descriptor bank's write data ``u_desc_bank0.u_macro/wd_in[79]``)
   * - output setup (slow)
     - -69.9 ps, 3
     - -42.0 ps, 2 (``araddr_line`` into ``axi_araddr``)
   * - func hold
     - -18.6 ps fast, 113 endpoints
     - -9.6 ps fast on 5 endpoints, -1.1 ps slow on 1 (``req_data[8]``)
   * - shift hold
     - -143.7 ps slow, 127
     - -133.0 ps slow on 87 (the register port's ``reg_addr`` into ``command_addr``)

The worst path, read in sign-off's report: ``u_desc_unit.read_bank[0]`` (SDFHx4) steers the descriptor unit's one read mux (``read_row = read_data[read_bank]``, four banks of 128 bits) through a tree of placement buffers (fanouts 3, 15, 19, 84 and 29, 0.52 ns from the register's clock pin to the last buffer's output); the mux's row then passes the row's modification into the write data of banks 0 and 1 (``wd_in[79]``), three gates later, and the bank's clock arrives 31 ps before the register's, after the SRAM tree's delay chain.
The one select bit loads every bit of the 128-bit mux; the fix at its cause (copies of the select register, or the write data registered before the banks) is an RTL change, not made in this pass.

The ECO's edit (``top-eco-edit``, 14 threads), as its own timer reads it (sign-off's SPEF on untouched nets, placement estimates on the nets that the repairs make or change), with ``scan_en`` held low for setup:

- before repair: setup -139.7 ps on 334 endpoints, hold -1.8 ps slow and -9.6 ps fast; one clock leaf of the register port's command clock moved to its 5 sinks (about 66 um);
- ``ports``: ``test_mode`` buffered, 7 repeater lines;
- ``slew``: repeaters on 363 single-load nets (setup -139.7 ps on 310 endpoints);
- ``repair_design`` at a 30% slew margin: 1,580 violations, 1,515 buffers in 1,287 nets, 389 cells resized; setup -138.5 ps on 206 endpoints;
- ``repair_timing -setup`` at a 15 ps margin: 45 cells swapped to a faster flavour; setup +0.2 ps on the estimates;
- ``chains``: no port path within the margin;
- ``repair_timing -hold``: 12 buffers, hold +11.6 ps slow and +0.4 ps fast; the shift lists (87 endpoints slow, 81 fast): 403 hold buffers, up to 12 before one register-port flop;
- 2,107 cells added, 395 resized, 2,906 cells placed again, 18,820 nets to route again.

The route of the touched nets (``top-eco-route``, 14 threads, incremental, no DRT-1231 stop) took 1 h 29 min: violations 52,536, 4,022, 2,939, 111, 7, 1, 1 and 0; 1,483,847 um of wire.
Fill, the final report, the GDS and ``flow/scripts/gds_cells.py`` (217 cells redrawn as in the slice's GDS) followed in 3 minutes (``top-eco-finish``).

The whole sign-off of this layout (``signoff run signoff/mtt_top.toml -j 14``, ``build/signoff/mtt_top``, 23 minutes) reads SIGNOFF FAIL, 25 checks passed, among them ``routing``, ``drc``, ``lvs``, ``equiv``, ``rtl``, ``ir``, ``levels`` and ``goals``; ``slack`` and ``electrical`` open under their pending rows; ``macros``, ``clocks`` and ``record`` failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Before the ECO (``mtt_top.pre_eco``)
     - After the ECO
   * - func setup (slow)
     - -139.7 ps, 332 endpoints
     - -86.1 ps, 145 endpoints (``read_bank[0]`` into ``u_desc_bank0.u_macro/wd_in[82]``), TNS -4.44 ns
   * - output setup (slow)
     - -42.0 ps, 2
     - met, +32.3 ps (``axi_rready``)
   * - func hold
     - -9.6 ps fast, 5 endpoints
     - -5.5 ps slow on 1 (``req_data[77]`` into ``u_ingress.skid_request[77]``), -1.9 ps fast on 3
   * - shift hold
     - -133.0 ps slow, 87
     - -31.0 ps slow on 32 (``reg_wdata`` into the register port's staging values)
   * - clocks
     - not run
     - clock-pin slew 32.1 ps at the typical corner (limit 60), port skew 31.4 ps on ``clk`` at the slow corner (limit 50); the check fails only because its pending row has nothing left under it
   * - electrical: data slew (limit 0.32 ns)
     - not run
     - 0.473 ns on 73 pins at the slow corner (``wire34812/A``, a repeater that ``repair_design`` placed, and the inputs of one net's loads near 0.386 ns)
   * - macros
     - not run
     - the slice's LEF differs from the one the top was built on (below)
   * - ir (limit 1.5%, estimate)
     - not run
     - VDD 0.82%, VSS 1.31%
   * - cells, wire, power (typical, estimate)
     -
     - 9,351.2 um2 (33,551 logic cells; 111,571 over both levels), 68.5% of the core, 1,483,848 um, 307.2 mW

The project's own scripts on this layout (``build/own``):

- flat timing (``scripts/flat_timing.tcl``, both levels with each slice copy's parasitics): func slow fails on setup (-86.1 ps, TNS -4.46 ns, the same select tree) with hold -0.1 ps; func fast fails on hold (-1.9 ps) with setup +173.3 ps; shift passes at both corners (hold +38.6 ps slow, +0.6 ps fast); mean register clock arrival 601.1 ps at the slow corner (191.0 to 721.8 ps);
- ``make boundary`` (the slice-boundary table of the integration notes, written again): the worst cells are the segment outputs' hold at the fast corner in ``u_slice3`` (R180, -0.3 ps) and ``u_slice2`` (MX, -0.0 ps); every other cell is met, the reset and test group in func at +32.7 ps or more;
- ``scripts/four_state.sh``: FOUR-STATE PASS, control outputs known for 399 cycles after reset;
- ``scripts/scan_shift.sh`` on the final netlists of both levels: SCAN-SHIFT PASS, 16 chains (20 minutes);
- ``make -f flow/Makefile top-final-check top-targets``: floorplan and scan checks pass; SLVT 8.4% (4,861 of 57,929 logic cells), outline 1.995:1, plain channels 10.03 um, 3 payload stages on 1,089 bits, no shape inside the sensor keep-out over 60,420 routed nets, sensor supply drop VDD 0.35% and VSS 0.34%: all pass.

What the misses show:

- The ECO's last timer reading was no forecast of the routed result. Its session read +0.2 ps after ``repair_timing -setup`` (45 flavour swaps); sign-off reads -86.1 ps after the route, through the same buffer tree (``place25904`` BUFx5 to 15 loads, 151 ps; ``place25900`` BUFx10 to 84 loads; a BUFx2 to 29 loads, 112 ps), with the data path 55 ps faster than before the ECO and the two clock pins each about 25 ps later. Three probes (OpenSTA in OpenROAD, not committed, 14 threads) narrowed the cause:

  - the ECO's edit run again as a dry run (``ECO_DRY_RUN=1``, with a reading added after its placement step) repeats every reading of the edit and still reads +0.2 ps after its 2,906 cells are placed again, so the placement moves are not the gap;
  - the ECO's placed database (``5_2_eco_placed.odb``), loaded fresh the way the ECO loads a database (placement estimates, then sign-off's pre-ECO SPEF on every net it lists), reads -78.3 ps on the same path (``read_bank[0]`` into ``wd_in[82]``), near sign-off's -86.1 ps after the route;
  - ``repair_timing -setup`` alone on the routed database before the ECO took the worst path from -139.7 to +0.1 ps with 109 cells resized, and reading sign-off's SPEF again afterwards left +0.1 ps; whether that second reading replaced the parasitics that the session had already estimated again for the resized cells' nets was not checked, so this probe settles nothing.

  So the gap lies in the parasitics that the session holds for the nets its repairs touched, which read this path about 80 ps lighter than the routed wires. The ECO should judge its result on a fresh load of the database it writes, and its setup repair should keep the routed parasitics of nets whose wires it does not change.
- The slew misses are on nets that ``repair_design`` made or changed, judged on its own estimates once touched, as in the fourth build's ECOs.
- ``macros``: the top was synthesized and placed on the LEF written from the slice's first ECO; the slice's second ECO added 18 buffers, and its route took the slice's occupied area 18 nm higher (the obstruction on M1 to M6 and on the Vt layers now ends at y = 102.533 um, against 102.515 um), so the abstract in the top's database is no longer the slice's. ``drc`` on the merged GDS passes. A build of the top after the slice's final views, the order that the integration notes give and that ``make signoff`` follows, closes it; in this pass the slice's second ECO was changed and run again after the top had started.
- ``record``: ``runs/signoff.csv`` held the fourth build's figures. A second whole run with ``--record`` (``build/signoff/mtt_top.record``, 10 jobs, 31 minutes, started before the pending rows above were changed) wrote this layout's figures into it; it read the same checks, with ``macros`` and ``clocks`` failed for want of those rows.

