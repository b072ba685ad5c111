Twelfth pass: the closing ECO on the eleventh pass's routed top
===============================================================

The eleventh pass's databases survived on this machine (``build/`` at ``/var/cache``), so this pass did not build the slice or the top again.
It adds one stage after the top's Vt ECO, the closing ECO (``make -f flow/Makefile top-close-eco``, ``flow/scripts/close_eco.tcl``; dadd2f9), which works on the routed database and sign-off's own parasitics, and took it through the eleventh pass's final layout.
The tree step of 298bb7f, which had been committed after that layout's tree step had run and was never laid out, was taken out again (273ef84): ``make`` at this commit builds the tree step that built the layout, and the closing ECO takes up the two command registers that 298bb7f answered.

Causes read on the eleventh pass's final layout
------------------------------------------------

Probes on the routed database with sign-off's parasitics (slow and fast corners, func constraints, the port registers found as the paths from the inputs and to the outputs, 3,366 of them, against sign-off's 3,165) gave sign-off's figures to the digit: the registers' mean 579.0 ps at the slow corner, ``rlast`` -82.9 ps and -39.0 ps fast, ``fill_index[1]`` +80.1 ps and +67.9 ps fast.

- ``rlast`` is the only register on ``clone_1_u_walker.u_axi_reader.u_rdata_gate``, which stands beside it with no buffer below it; its clock pin is reached at 527.4 ps where the gate's other registers are reached through the tree's buffers.
- ``fill_index[1]`` takes its clock through four levels of buffers below the fill station's data gate, the last a leaf buffer at the far end of a 94 ps-slew wire; its SI input captures ``scan_in[13]`` through two HB4xp67 hold cells with 65.8 ps of setup to spare in func.
- ``command_addr[7]`` and ``[9]`` hang on ``wire35375``, a BUFx6f of the tree builder's long-wire repair 101.7 um (Manhattan) from them: 107.9 ps of slew at their clock pins at the slow corner.
- In shift the test clock mux puts the register port's host clock behind the tree of ``clk`` (``_50471_``, an AO21), so the host side's registers reach their pins 200 to 260 ps after the mean: ``command_addr[8]``, ``[10]`` and ``[11]`` at 843.8 ps against a mean of 583.5 ps, behind a leaf buffer of the tree step's branch repair (``branch_clock_leaf_5``).
- ``place25037/A`` (0.418 ns) is the input of a BUFx2 64 um from the INVx1 that drives it; the other slew misses are long single-load nets of the same kind and the AXI reader's beat-data scan nets.
- Flat timing of both levels (``scripts/flat_timing.tcl``, func, fast corner) read the worst hold path, ``u_slice0/seg_data[100]`` into ``u_return_station0.skid_data[100]``, at -18.2 ps, where the top's sign-off on the slice's views reads -10.7 ps.

The closing ECO's edit
----------------------

``flow/scripts/close_eco.tcl`` (8 threads, about 20 minutes) read the Vt ECO's result (``5_2_route.odb``, copied to ``5_2_route_pre_close.odb``) with the parasitics of the eleventh pass's final sign-off run (``build/signoff/mtt_top/parasitics``, the same nets, since fill adds none) and sign-off's shift arrivals from that run; ``top-close-eco`` makes a slack run of its own for both.
Its first reading: setup +6.6 ps at the slow corner (``axi_arready`` into ``axi_arvalid``), hold -10.7 ps at the fast corner in func and +10.6 ps in shift, 119 pins over the slew limit, clock-pin slew up to 107.9 ps at the slow corner, port skew up to -82.9 ps (``rlast``).
Its edits:

- ``wire35375`` to be moved 101.7 um to ``command_addr[7]`` and ``[9]`` (moved last, before legalization);
- ``rlast``: 3 of the tree's BUFx12 at its clock pin, -82.9 to -20.6 ps at the slow corner; three leaf nets of ``araddr_line`` registers at -47.5 to -49.9 ps: 2 each, to -10.7 to -11.8 ps, with 58.9 ps and more left on the paths that they launch;
- ``fill_index[1]``: its leaf buffer fed one level up (31.6 ps of buffers, where 55.1 were asked), since its SI path from ``scan_in[13]`` had 65.8 ps of setup: +45.8 ps at the slow corner in the edit's reading;
- in shift, the leaf buffers of ``command_addr[8]``, ``[10]``, ``[11]`` (41.1 ps), ``[3]`` (28.2 ps) and ``[7]`` and ``[9]`` (29.3 ps) fed one level up;
- repeaters on 48 single-load nets over the slew limit, then repair_design: 16 cells resized, 18 buffers on 50 nets;
- hold: 224 endpoints under their margin (4 ps, 14 ps for paths from a slice or an SRAM) took 363 BUFx2 buffers at their inputs in one round.

Its last reading on merged parasitics: setup +6.6 ps, hold +4.1 ps at the fast corner in func (``fence_row[111]`` into ``fill_data[111]``) and +8.4 ps in shift, no slew miss, port skew up to +45.8 ps (``fill_index[1]``).
461 cells were legalized (610.3 um of displacement in all, 20.0 um at most); the wires of 333 nets and of 2,122 nets of the new cells' row neighbours within 3 um were taken up.

Ten earlier starts of the edit did not serve: six stopped with a signal 11 of the timer, each after ``find_timing_paths -from`` on the clock pins of the early port registers (the setup of the paths that they launch is now read from their output pins' slack); one stopped on a bracket error; two were stopped by hand on readings that showed faults of the script (the clock-pin slews keyed by the timer's names, which matched no database name, so no buffer was moved; port registers of every clock judged against their own clock's mean, which sign-off does not do); and one ran through with hold margins passed in seconds to ``find_timing_paths -slack_max``, which takes ps, so that only the 80 endpoints below 0 ps took buffers (185), and with ``fill_index[1]``'s leaf fed two levels up, which left its SI path from ``scan_in[13]`` at -13.3 ps of setup; the lift now stops where the captured paths would fall under 20 ps.
The same fault stands in ``misses`` of ``flow/scripts/eco_procs.tcl``, which the Vt ECO uses: its setup margin of 10 ps and hold target of 3 ps have acted as 0 ps, on the eleventh pass's layout too.

The judge session (``CLOSE_ECO_JUDGE=1``, a fresh load of ``5_2_eco_placed.odb``, 2,669 signal nets without wires estimated, the rest on sign-off's parasitics) read setup +6.6 ps, hold -8.0 ps at the fast corner in func on ``command_addr[3]`` into ``command_addr[7]/SI``, +8.5 ps in shift, no slew miss, clock-pin slew up to 108.9 ps and port skew up to +45.8 ps.
Its clock nets keep their old parasitics where their connections stand, the moved buffer's output net among them, so its clock-pin slew and the hold into ``command_addr[7]`` rest on the wire from the buffer's old place.
Its first two starts stopped in the merge, on port nets and an H-tree clock net without wires and without a placement estimate; the judge now estimates signal nets without wires alone.

The route
---------

``make -f flow/Makefile top-eco-route TOP_THREADS=12`` routed the ECO's nets and their row neighbours' incrementally from ``5_2_eco_placed.odb``.
The first start stopped after 12 minutes, at 30% of the router's first pass, with DRT-1231 (no access point) on ``u_miss_control.u_owner_table.g_entry[90].stored[2]$_DFF_P_/D``, a pin of a net that the ECO had not touched; the stage listed it, took up that cell's nets and its row neighbours' and started again.
The second start went through the first pass (6,392 violations) and the second (about 3,400 at 80%), and stopped after 80 minutes in the third with DRT-1231 on ``g_entry[185].stored[1]$_DFF_P_/D``, another untouched pin; neither cell has any of the ECO's new cells within 5 um across or 2 um up or down.
The third start was stopped after 15 minutes, and the route was started again at 15:42 as a route of every signal net on the global route's guides with the clock nets' wires kept (``TOP_ECO_ROUTE_ALL=1``, 14 threads: 57,275 nets' wires taken up), the fallback that routed the eighth pass's ECO; ``top-close-eco`` now routes so.
That route ended at 17:53 with 0 violations (25,752, 4,222, 3,389, 115 and 0 after its five passes; 2 h 5 min at 14 threads, 25.9 GB at its peak), 1,472,686 um of wire (the eleventh pass's route 1,476,019 um).
``make -f flow/Makefile top-eco-finish TOP_THREADS=14`` then wrote fill, the final database and the GDS (``eco_apply.tcl`` swapped no cell; ``flow/scripts/gds_cells.py`` drew 217 cells as in the slice's GDS).

The closing ECO's sign-off
--------------------------

``signoff run signoff/mtt_top.toml -j 13 --record`` on this layout (0df5fa6, 27 minutes; ``build/signoff/mtt_top.pre_close_vt``, written as ``build/signoff/mtt_top``; the eleventh pass's run kept as ``build/signoff/mtt_top.eleventh``) reads SIGNOFF OPEN, 26 checks passed, among them ``drc``, ``lvs``, ``routing``, ``equiv``, ``rtl``, ``crossings``, ``macros``, ``gatesim``, ``bench``, ``mutants``, ``levels`` and ``ir`` (VDD 0.80%, VSS 1.31%); cell area 9,688.6 um2, 60,997 placed cells, 33,527 logic cells, 68.6% of the core, 308.8 mW (estimate).
Against the eleventh pass's final layout:

.. list-table::
   :header-rows: 1

   * - Item
     - Eleventh pass, final layout
     - Twelfth pass, after the closing ECO
   * - func setup, slow
     - +3.7 ps
     - +6.8 ps
   * - output setup
     - met
     - met
   * - func hold, fast
     - -10.7 ps on 54 (slice outputs into the return stations), -0.4 ps on 1 at typical
     - -5.3 ps on 2 (``command_addr[7]`` into ``scan_lockup_8_1/D``, and ``command_addr[8]/SI`` at -2.8 ps); typical met (+8.4 ps)
   * - shift hold, fast
     - -10.7 ps on 54
     - -5.3 ps on 2 (the same paths); slow met (+26.4 ps)
   * - data slew (limit 0.32 ns)
     - 0.418 ns on 119 pins, slow
     - 0.334 ns on 4 pins, slow (``u_desc_unit.read_bank[11]/SI``, ``u_lookup.start_list_address[26]/D``)
   * - port skew, func (limit 50 ps)
     - 82.9 ps on 2 (``rlast`` early, ``fill_index[1]`` late)
     - 57.0 ps slow, 55.7 typical, 53.6 fast, on 1 (``fill_index[1]``); ``rlast`` within the limit
   * - port skew, shift (limit 250 ps)
     - 260.4 ps on 3 (``command_addr[10]``)
     - met, 249.3 ps (``command_addr[10]``)
   * - clock-pin slew (limit 60 ps)
     - 102.0 ps on 2 (``command_addr[7]``, ``[9]``)
     - met, 38.4 ps
   * - flat timing
     - func fast hold -18.2 ps
     - func fast hold -5.3 ps; func slow and shift pass


Flat timing (``scripts/flat_timing.tcl``, the four runs side by side on ``build/signoff/mtt_slice`` and that run): func slow passes (setup +2.2 ps, hold +21.6 ps), func fast fails on hold (-5.3 ps on ``scan_lockup_8_1/D`` and -2.8 ps on ``command_addr[8]/SI``, the top's own two misses; the slice outputs into the return stations, -18.2 ps on the eleventh pass, now pass; setup +154.3 ps), shift passes at both corners (hold +41.9 ps slow, +7.5 ps fast).

Own scripts on that layout: ``scripts/scan_shift.sh mtt_top`` passes (16 chains holding all 28,466 scan flops), ``scripts/four_state.sh`` passes (control outputs known for 399 cycles after reset), ``make -f flow/Makefile top-final-check`` passes (floorplan and scan checks), and ``make -f flow/Makefile top-targets`` fails on the sensor keep-out: 3 wire shapes of ``net31110`` (from ``wire31111``, a BUFx12f, to ``_29441_``, a net that the closing ECO did not touch) on M1 to M5 inside it, the first at (268.03, 160.84) um, where the eleventh pass's route had none; the route of every signal net took it there; SLVT 9.4% (5,740 of 60,997), outline, channels, payload stages and sensor supply drop (0.35% and 0.33%) pass.

The two hold misses come from the order of the edit: ``wire35375`` was moved after the edit's last reading, and the move, with the lift of the command registers' leaves, made ``command_addr[7]`` launch earlier than the hold buffer that the edit had counted for ``scan_lockup_8_1/D``; the judge session's reading had pointed at the same registers (-8.0 ps into ``command_addr[7]/SI``), with the moved buffer's nets on their old parasitics.
The move was put last because of the signal 11 that later proved to come from ``find_timing_paths -from``; with that call gone, the move can stand before the readings, so that the hold rounds see it, and that is the next change to the closing ECO, to be laid out with its next run.
``fill_index[1]`` kept 57.0 ps of port skew, since its lift was held to one level by the setup of its SI path from ``scan_in[13]``.

Vt swaps after the closing ECO
------------------------------

Both hold misses are launched by registers on ``wire35375``, the buffer that the closing ECO moved, and neither path has a logic cell left to slow (``command_addr[7]/QN`` into ``scan_lockup_8_1/D`` through the ECO's own BUFx2_R, ``command_addr[9]/QN`` straight into ``command_addr[8]/SI``).
A probe on this layout with sign-off's parasitics read them at -5.3 and -2.8 ps, as sign-off does, then +3.9 and +6.4 ps with ``wire35375`` as BUFx6f_ASAP7_75t_R (-2.9 and -0.4 ps with the L flavour), with the hold into ``command_addr[7]`` and ``[9]`` at +25.5 ps or more and the reg_clk setup from them near 400 ps.
``flow/scripts/vt_eco.tcl`` takes a new round for this (``VT_ECO_LAUNCH_CLOCK``): each launching register of a hold miss in sign-off's own hold report of the fast corner in func (the session keeps the flow's tree-step constraints, whose port budgets and ``scan_en`` differ from sign-off's: its first start, which took the misses from its own reading, found none of the two) has the buffer that clocks it go to RVT if it drives only registers, and back if the hold into its registers or the setup from them would fall under 0 or 10 ps.
``make -f flow/Makefile top-close-vt`` runs it after the closing ECO, with the Vt ECO's setup and hold rounds before it as in ``top-vt-eco``, and ``top-final`` runs it last; here it ran with the parasitics and hold report of the sign-off run above (its database is the one that ``top-close-vt`` copies to ``5_2_route_pre_close_vt.odb``; the run is kept as ``build/signoff/mtt_top.pre_close_vt``).
It swapped no cell for setup, 6 input buffers to RVT in its hold round (``input342`` and five others, BUFx2 L to R) and ``wire35375`` to BUFx6f_ASAP7_75t_R; fill, the final report and the GDS followed.

The final layout's sign-off
---------------------------

``signoff run signoff/mtt_top.toml -j 13 --record`` on the final layout (started on c2c720c, with the flow changes of 812ad75 not yet committed and ``signoff/pending`` as at c2c720c; 38 minutes beside the own scripts; ``build/signoff/mtt_top``) reads SIGNOFF FAIL, 26 checks passed (``drc``, ``lvs`` and ``ir`` among them, VDD 0.80%, VSS 1.31%; cell area 9,688.6 um2, 308.8 mW, estimate), ``clocks`` open on ``fill_index[1]`` (57.0 ps) and ``electrical`` on 4 slew pins (0.334 ns), as before the swaps; it failed ``slack`` only on its row in ``signoff/pending``, under which no miss stood any more; with the row taken out, ``signoff run signoff/mtt_top.toml --only slack`` (``build/signoff/mtt_top.slack``) passes, 48 of 48 items: func setup +6.8 ps at the slow corner (``axi_arready`` into ``axi_arvalid``), output setup +18.7 ps, hold +2.6 ps in func at the fast corner (``axi_rdata[420]`` into ``beat_data[420]``), +3.6 ps in shift, +15.0 ps at typical; ``electrical`` reads the same 4 slew pins (0.334 ns).
Flat timing on that run passes in all four runs: func slow setup +2.2 ps and hold +21.6 ps, func fast setup +154.3 ps and hold +3.4 ps, shift hold +41.9 ps slow and +7.5 ps fast; its ``flat_timing`` row in ``signoff/pending`` is taken out.

Own scripts on the final layout: ``scripts/scan_shift.sh mtt_top`` passes (16 chains holding all 28,466 scan flops), ``scripts/four_state.sh`` passes, ``make -f flow/Makefile top-final-check`` passes, and ``make boundary`` wrote the integration notes' slice-boundary table from ``build/signoff/mtt_slice`` and this run. ``top-targets`` was not run again on the final layout: the swaps change no wire, and the keep-out miss above stands.
The layout picture ``runs/mtt_top_route.png`` is the closing ECO's layout (``make -f flow/Makefile top-route-image``), which the swaps do not change.
