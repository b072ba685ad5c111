Thirteenth pass: ``make signoff`` from an empty ``build/``, with the sensor keep-out sealed and the late port register's leaf relayed
=================================================================================================================================

Run from a clean checkout of b5b9555, ``make signoff`` stopped in ``top-final`` with ``No rule to make target 'top-close-eco'``, before any sign-off: c3520fb, which folded ``top-vt-eco`` and ``top-close-vt`` into one recipe, had deleted that rule with them.
ac31179 puts the rule back as it stood at 812ad75, the recipe that made the twelfth pass's closing ECO, and pins the top's stages at the thread counts that built the landed layout (``TOP_PLACE_THREADS`` 12 from synthesis to global route, ``TOP_ROUTE_THREADS`` 14 for the detailed routes and the stages after them, ``TOP_THREADS`` 8 for the ECO edits, the Vt swaps and their slack runs); before, every top stage ran at 8.
3cbc1a9 adds ``make build-rules`` to ``make ci``: a dry run (``make -n -B``) of every make that ``make signoff`` reaches, which fails on a target without a rule or with a ``.PHONY`` entry and no recipe.
On b5b9555's ``flow/Makefile`` it fails in under a second with the message of the full build; ``tests/cases/build_rules_missing.sh`` sees it pass the committed makefiles and fail five copies, each with one rule taken away.

CI (``.ci/run`` in a clean clone with an empty HOME, at the lowest priority beside the slice's build) passed on 3cbc1a9 in 24.6 minutes.

The rebuild
-----------

The machine had been replaced and ``build/`` was empty.
``make signoff`` was started at 10:18 in a clean clone of ac31179 (``build/`` under ``/var/cache``), at the thread counts that ``flow/Makefile`` pins.

- The slice (``slice-final``, ``slice-eco``, ``slice-eco-repair``, ``slice-views`` at 8 threads) took 2 h 34 min, the detailed route 59 minutes of it beside CI; the views were written at 12:52 from the slice's final database.
- The top's synthesis and floorplan took 2 minutes and its placement (12 threads) 48: 50,396 cells placed, 8,084.3 um2, SLVT 4.4%, 67.9% of the core, the eleventh pass's placement to the last figure.
- The tree step (12 threads, 14 minutes) put the top's registers at 580.8 ps after one delay buffer and gave 10 scan lockup latches a clock buffer of their own, as in the eleventh pass.
- Global route (12 threads, 6 minutes): 1,584,808 um, the eleventh pass's figure to the micron.
- The detailed route (14 threads, 14:02 to 16:43, 2 h 41 min beside the slice's sign-off run) left 23,139, 3,916, 2,801, 120, 11, 6, 6 and 0 violations and 1,476,019 um of wire: the eleventh pass's route to the last figure. Fill and the final report followed at 16:46.

The session ended there, and the run with it.
The next session found the build folder as it was left, and ran the rest of the chain in it, stage by stage, as ``make signoff`` orders them (``make signoff`` started again would run every stage again: its targets are phony, and the slice's and the top's ECO stages start from their kept databases):

- ``make -f flow/Makefile top-vt-eco`` on ac31179 (18:05 to 18:14): sign-off's slack run on the routed top (``build/signoff/mtt_top.pre_vt``), then the Vt ECO: before it func setup -20.9 ps at the slow corner and hold -15.1 ps at the fast corner (283 endpoints under 0 ps); 12 cells to SLVT (setup +0.4 ps in its reading) and 229 to RVT (hold -12.9 ps), no swap taken back; fill, final report and GDS. These are the eleventh pass's Vt ECO figures to the last digit.
- The two mends below were then committed (e8576b2), and the checkout of the build folder moved to that commit; the stages before the closing ECO are the same on both commits, apart from the new ``top-keepout``.
- ``make -f flow/Makefile top-keepout`` on e8576b2, on the Vt ECO's database (the Vt ECO changes no wire, so it holds the first route's wires): no other net's shape over the sensor or its halo, so nothing was written.
- ``make -f flow/Makefile top-close-eco`` on e8576b2 (18:24 onwards): its slack run, the edit, the judge session and the route of every signal net, below.

The slice's sign-off
--------------------

``make signoff`` signs off only after both levels are built, so the rebuilt slice was judged beside the top's placement and route by a run of its own (``signoff run signoff/mtt_slice.toml -j 2``, at the lowest priority, ``build/signoff/mtt_slice.rebuild``, 14:20 to 15:49): SIGNOFF PASS, 28 checks passed, ``record`` among them against ``runs/signoff.csv``; setup +2.2 ps at the slow corner, hold +8.6 ps at the fast corner, port skew 26.4 ps, cell area 3,659.0 um2, 388,788 um of wire, the seventh, ninth and eleventh passes' figures to the last digit.

The two mends
-------------

Both mend what the twelfth pass's final layout left: port skew in func of 57.0 ps on ``u_walker.u_fill_station.fill_index[1]``, where 54.1 ps was listed before the RTL repairs, and 3 wire shapes of ``net31110`` inside the sensor keep-out.

Port skew (``flow/scripts/close_eco.tcl``, e8576b2).
``fill_index[1]`` takes its clock from the fill station's data gate through ``clkbuf_0`` (458.9, 125.3 um), ``clkbuf_1_0_0`` (490.9, 128.5), ``clkbuf_2_1__f`` (485.6, 133.9) and the leaf ``clkbuf_leaf_28`` (384.2, 131.5), all BUFx12 SLVT; on sign-off's parasitics of the Vt ECO's database the leaf's input sits 101 um from ``clkbuf_2_1__f`` at 94.0 ps of slew, 29.5 ps after that buffer's output, and the register's clock arrives at 702.5 ps (slow corner, no derates), with ``clkbuf_leaf_0`` and ``clkbuf_leaf_1`` beside it on the same far wire.
On placement estimates (clock wires as M5), moving the leaf halfway to its driver gained 8.7 ps at its input and lost 12 ps on its new output wire: the 100 um have to be crossed either way, so a move does not serve.
The twelfth pass fed the leaf one level up, which hung 107 um of wire on ``clkbuf_1_0_0``'s net of ten loads and gained 23.1 ps at sign-off of the 31.6 ps that the buffer's delay counted; the next level up (31.2 ps) would have left the register's SI path from ``scan_in[13]`` (65.8 ps of setup) under the lift's 20 ps keep.
The lift now ends, where the whole next level would take too much setup, by feeding the leaf from that level's input through a clock buffer of its own (``close_clock_relay_0``, the tree's BUFx12 SLVT) at that level's place, counted at ``CLOSE_CLOCK_STEP`` (20 ps): the far wire then has a driver of its own, one buffer stage above the leaf, in place of two.

Sensor keep-out (``flow/scripts/keepout_seal.tcl``, ``eco_route.tcl``, ``keepout_route.tcl``, e8576b2).
The floorplan closes M1 to M5 over the sensor and its halo with obstructions, with a column over each of the 20 signal pins on M4 and M5 for the sensor's own nets; nothing in an obstruction names a net, and the route of every signal net took ``net31110`` through the M5 column over ``threshold[1]`` (an M6 track change by an M5 jog).
Once the sensor's nets are routed, each M5 column is now sealed for a route: obstructions cover it except a window 0.075 um around its own net's M5 shapes.
The technology sets ``USEMINSPACING OBS OFF``, so the router holds a wire 0.072 um from an obstruction 0.025 um wide or more; another net's wire beside the sensor's would need 0.024 + 0.024 + 0.072 um, and the sensor net's shapes keep their 0.072 um.
Every ECO route keeps the sensor's nets' wires (in the route of every signal net too, as it keeps the clock nets'), seals the columns, routes, takes the seals away and fails if another net's shape stands over the sensor or its halo (FLW-981).
After the first detailed route, ``top-keepout`` (run by ``top-final``) takes up any such net's wires and routes it again with the columns sealed; on this pass it found none.
``tests/cases/keepout_seal.sh`` (in ``make own-cases``) passes the seal on the Vt ECO's database (20 columns, no place on any M5 track where a via's M5 plate keeps the router's spacings), and sees it fail on a new net's M5 jog beside ``threshold[1]``'s wire, at (267.984, 160.884) um, and on a window of 0.2 um (56 tracks with a free place).

A first trial of the seal (the router run over the whole routed database with the columns sealed, 6 threads) was stopped after 40 minutes in its first pass, with 879 violations counted at 20% of it: it checked every net of the routed block again, and its report, written only at the end, was not reached, so it showed nothing about the seal.

The closing ECO
---------------

``make -f flow/Makefile top-close-eco`` on e8576b2: sign-off's slack run on the Vt ECO's result (``build/signoff/mtt_top.pre_close``; func setup +3.7 ps at the slow corner, hold -10.7 ps at the fast corner), then the edit (8 threads, 18:26 to 18:46).
Its first reading equals the twelfth pass's: setup +6.6 ps, hold -10.7 ps fast in func and +10.6 ps in shift, 119 slew pins, clock-pin slew up to 107.9 ps, port skew up to -82.9 ps (``rlast``).
Its edits were the twelfth pass's (``wire35375`` moved 101.7 um to its two registers, 9 clock buffers for early port registers, the leaves of ``command_addr[3]``, ``[7]`` and ``[10]`` fed one level up in shift, repeaters on 48 single-load nets and repair_design, 69 cells added and 16 resized for slew) but one: ``fill_index[1]``'s leaf was fed two levels up, from ``clknet_0_u_walker.u_fill_station.data_clk``, the last through ``close_clock_relay_0`` at ``clkbuf_1_0_0`` (42.9 ps counted of the 55.1 ps asked, its registers' setup slack 65.8 ps).
One hold round put 378 BUFx2 buffers on 238 endpoints (363 on 224 in the twelfth pass).
Its last reading on merged parasitics: setup +6.6 ps, hold +4.2 ps fast in func and +8.4 ps in shift, no slew miss, port skew up to +40.6 ps (``beat_data[115]``; ``fill_index[1]`` under it).
477 cells were placed again; the wires of 347 nets and of 2,198 row neighbours' nets were taken up.
The judge session (a fresh load, 2,763 nets estimated) read hold -8.0 ps fast in func on ``command_addr[3]`` into ``command_addr[7]/SI``, as in the twelfth pass.

The route of every signal net (``top-eco-route`` with ``TOP_ECO_ROUTE_ALL=1``, 14 threads, 18:52 to 22:05, 3 h 12 min, CI beside it for its first hour) took up the wires of 57,177 nets and kept the clock nets' and the sensor's 20 nets', sealed the 20 columns (80 obstructions), and left 25,345, 4,035, 3,220, 157, 25, 2, 2 and 0 violations and 1,472,689 um of wire; FLW-982: no other net's shape on M1 to M5 over the sensor or its halo.
``tests/cases/keepout_seal.tcl`` on its final database: no intruder, and no free place in any sealed column.

``make -f flow/Makefile top-close-vt`` (22:09 to 22:20): sign-off's slack run on that result (``build/signoff/mtt_top.pre_close_vt``) read func setup +6.7 ps at the slow corner and hold -5.5 ps at the fast corner on 2 endpoints in func and shift (``command_addr[7]`` into ``scan_lockup_8_1/D``), as in the twelfth pass; the Vt ECO swapped no cell in its setup and hold rounds, and took the clock buffer ``wire35375`` of the launching register to its RVT twin (BUFx6f_ASAP7_75t_R), as in the twelfth pass; fill, final report and GDS followed.

The judging runs on that layout, and their loss
-----------------------------------------------

After ``top-close-vt`` the slice's run of its own (``build/signoff/mtt_slice.rebuild``, whose 51 inputs were unchanged) was copied to ``build/signoff/mtt_slice``, and the top's whole sign-off (``signoff run signoff/mtt_top.toml -j 12``) was started beside the scan-shift benches, the four-state bench and the final checks.
``scripts/scan_shift.sh mtt_slice`` passed (4,087 scan flops).
Forty minutes into the top's sign-off, these of its checks had passed: ``size``, ``placement``, ``structure``, ``bench``, ``crossings``, ``design``, ``coverage``, ``grid``, ``equiv``, ``parasitics``, ``corners``, ``slack`` (48 of 48 items), ``gatesim``, ``macros``, ``power``, ``mutants``, ``lvs``, ``ir``, ``rtl``, ``routing``, ``exceptions``, ``constrained`` and ``sdc``; ``lock``, ``antenna``, ``frozen`` and ``rebuilt`` read N/A, the first since that run's checkout stood outside the project's folder; ``clocks``, ``electrical``, ``drc``, ``levels``, ``goals``, ``faults`` and ``record`` had not finished.
The session ended there, and the machine was replaced before the next one: the build folder, that layout and every report of its judging are gone, and none of the figures of ``clocks`` (port skew) or ``electrical`` on it were read.
So the thirteenth pass's layout carries both mends, but its port skew at sign-off is not known, and nothing after ``top-close-vt`` counts as run.

The rebuild on c8c4443
----------------------

Run again, ``make signoff`` would have run both levels' ECO stages again in full: they were phony targets that start from their kept databases, and a slice ECO run again writes the slice's views again, after which the whole top is built again by date.
f20a440 makes every stage after the flow's own go by content: each records a key of its inputs when it finishes (``flow/scripts/stage_stamp.sh``) and is not run again while the key stands, so that ``make signoff`` started again after a stop goes on from the stage that did not finish; ``tests/cases/stage_stamp.sh`` (in ``make ci``) sees a record stand on dates and fall on content, and fail a copy that keys files by their size.
c8c4443 runs the judging after ``build-all`` in two phases of steps side by side: both levels' sign-off beside the simulations and final checks, then flat timing, the boundary table, the top's targets and the own cases.

CI (``.ci/run`` in a clean clone with an empty HOME, at the lowest priority beside the slice's build) passed on 4318b5d in 22 minutes.

``make signoff`` was started at 14:43 in a clean clone of 4318b5d in an empty build folder under ``/var/cache``; when the slice's flow stages had ended and the first ECO stage began, it was stopped and started again in the same folder on c8c4443, whose changes touch none of the flow's own stages.

- The slice's flow stages on 4318b5d (8 threads) ended at 15:47, its detailed route taking 49 minutes; on c8c4443 the flow found them up to date (only the GDS merge ran again, 7 s), recorded the route, and ran ``slice-eco`` and ``slice-eco-repair`` (15:47 to 16:57) and the views (16:58).
- The slice was judged beside the top's placement by a sign-off run of its own (``signoff run signoff/mtt_slice.toml -j 2``, at the lowest priority, ``build/signoff/mtt_slice.rebuild``, 17:03 to 17:39): SIGNOFF PASS, 29 checks passed, ``lock`` and ``record`` among them; setup +2.2 ps at the slow corner, hold +8.6 ps at the fast corner, cell area 3,659 um2, 388,790 um of wire, 58.3 mW (estimate): the recorded figures.
- The top's placement (12 threads, from 16:59): 50,396 cells placed, 8,084.3 um2, SLVT 4.4%, as on the eleventh pass; global route (12 threads, ended 17:54): 1,584,808 um, the same to the micron. Its detailed route (14 threads, 17:54 to 19:55, 2 h 1 min with the machine to itself) left 23,139, 3,916, 2,801, 120, 11, 6, 6 and 0 violations and 1,476,019 um of wire, the eleventh pass's route to the last figure; fill, final report and GDS followed, and the route was recorded.
- ``top-keepout`` (19:58): FLW-983, no other net's shape over the sensor or its halo after the first route; nothing written, the kept copy equal to ``5_2_route.odb``.
- ``top-vt-eco`` (19:59 to 20:07, with its slack run and the finish): before it func setup -20.9 ps at the slow corner and hold -15.1 ps at the fast corner (283 endpoints under 0 ps); 12 cells to SLVT (setup +0.4 ps in its reading), 229 to RVT (hold -12.9 ps): the eleventh pass's figures to the last digit.
- ``top-close-eco`` (from 20:07; slack run to 20:09, edit to 20:23): the edit's readings and edits equal those of the lost layout above, ``fill_index[1]``'s leaf fed two levels up through ``close_clock_relay_0``, 378 hold buffers, the last reading setup +6.6 ps, hold +4.2 ps fast in func and +8.4 ps in shift, no slew miss, port skew up to +40.6 ps; 477 cells placed again. Its route of every signal net followed the judge session; it took 3 h 12 min on the lost layout, beside CI for an hour, and 2 h 5 min on the twelfth pass.
  The judge session (to 20:26) read hold -8.0 ps fast in func, as before; the route of every signal net (``top-eco-route``, ``TOP_ECO_ROUTE_ALL=1``, 14 threads) started at 20:26, with 57,177 nets taken up and the 20 columns sealed (80 obstructions). It was running when this record was written; started again in the same build folder, ``make signoff`` goes on from ``top-close-eco``.
