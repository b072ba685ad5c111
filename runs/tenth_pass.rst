Tenth pass: the alarm register in the scan chains, and the top's flow on measured estimates
==========================================================================================

This pass changes the sensor interface's RTL, so the top was laid out again from synthesis, on the slice of the ninth pass (unchanged RTL, flow and views; ``runs/ninth_pass.rst``).
Its flow changes come from reading the ninth pass's routed top on sign-off's own slow-corner extraction (``build/signoff/mtt_top.rerun/parasitics``) against the flow's placement estimates on the same database.

The alarm register
------------------

At 952397a the alarm register had an asynchronous clear after 16 cycles of a core reset, only to give ``therm_alarm`` a value at power-up in the four-state simulation; the kit has no scan flop of that kind, so it was left out of the chains.
It now has a synchronous clear only and is a scan flop.
A first version cleared the sensor clock divider once after 16 cycles of reset instead; the four-state simulation of its synthesized top still read ``therm_alarm`` unknown for 5 cycles after the reset, because every register of the reset counter is unknown at power-up, so no one-cycle clear can be known, and it was dropped.
The port is now the alarm register gated by ``alarm_shown``, a ``clk`` register that falls after 16 cycles of a core reset and rises once the sensor-domain reset has ended, both times while the alarm register is 0.
The path from ``clk`` to ``therm_alarm`` is a false path in the func constraints, with its reason; the bench's monitor that ``therm_alarm`` changes only within 4 ns after a ``therm_clk`` rise runs in every test and through every reset.

- ``signoff run signoff/mtt_top.toml --only lock,design,bench``: 16 of 16 bench items pass (``build/signoff/bench29``).
- ``scripts/four_state.sh`` on the synthesized top (``1_2_yosys.v``) with the slice's final netlist: passes, control outputs known for 399 cycles after reset.

The scan check
--------------

``scripts/scan_shift.sh`` now counts the registers of the netlists first (``scripts/scan_census.py``) and fails when a register outside the reset synchronizers is not a scan flop; after the simulation it fails when the chains' lengths do not add up to the netlists' scan flops.

- On the ninth pass's top netlist it fails on ``u_sensor_if.alarm$_DFFE_PN0P_`` (DFFASRHQNx1), the one such register; that netlist has 28,464 scan flops, and its 16 chains, measured by the ninth pass's simulation, hold 28,464.
- ``tests/cases/scan_unscanned.sh`` (one SDFHx1 of the top netlist made a plain DFFHQNx1) fails the census on that register, and ``tests/cases/scan_bypass.sh`` (two flops taken out of a slice chain) fails on the count, 4,085 flops in the chains against 4,087 scan flops; both are in ``make own-cases``.

The top's flow
--------------

Read on the ninth pass's routed top, the flow's placement estimate and sign-off's extraction disagree most on nets of many loads:

- ``u_miss_control.block[1]`` into ``owner_index[3]``: +30.9 ps on the estimate, -96.8 ps on sign-off's parasitics. The path runs through two BUFx5 driving 83 and 90 loads; the OA211 behind them saw 0.616 ns of slew at its input on sign-off's parasitics and 0.209 ns on the estimate. That net is 209 um of routed wire in a 35 x 19 um box, at 66 ohm/um with its vias, twice the estimate's resistance.
- Slew: of the pins over 0.32 ns on sign-off's parasitics, the median read 1.65 times its estimate (90th percentile 2.28); 20 nets of over 64 loads and 16 of 33 to 64 held most of the 1,784 pins, and single-load nets of about 190 um (payload stations, the walker's beat data) read 0.35 to 0.47 ns. Doubling the estimate's resistance only brought the median ratio to 1.34.
- ``test_mode``: the resizer treats a net under case analysis as a constant and left it unbuffered (0.991 ns at sign-off).
- The clock tree step's setup repair stopped at -98.7 ps on the slices' scan inputs, which the flow times in func with ``scan_en`` free and sign-off times only in shift.
- Shift hold missed by up to 151.7 ps on the register port's inputs, which the flow's func constraints time against ``reg_clk``.

So the top's flow now keeps nets to 32 loads (``flow/mtt_top/estimates.tcl``), aims slew repair 40% below the limits and setup repair 20 ps above them (``flow/mtt_top/config.mk``), lifts ``test_mode``'s case analysis for one slew repair at detailed placement (``flow/scripts/place_repair.tcl``), repairs setup with ``scan_en`` held low (``place_repair.tcl``, ``cts_post.tcl``), and gives the register port's inputs 170 ps more hold in the clock tree step (``flow/mtt_top/cts.mk``).

Placement (``make -f flow/Makefile top-place``, 12 threads) took about 41 minutes from synthesis, 34.8 of them in global placement: 50,396 cells placed, 8,084.3 um2, 67.9% of the core, SLVT 4.4%; ``test_mode``'s port now drives one buffer.

The clock tree step (12 threads, about 9 minutes) repaired setup with ``scan_en`` held low from -62.2 ps (``axi_arvalid``) to -2.4 ps, and to +21.5 ps in its second pass after the slew repair; its hold repair put in 5,277 buffers, then 45 (the ninth pass 6,101 and 6).
On that first tree, global route (12 threads, 4 minutes) had no overflow (1,576,506 um), and ``scripts/timing_survey.tcl`` on placement parasitics read no func setup or hold miss at either corner (the ninth pass -15.7 ps on one endpoint), and in shift only two hold misses, the register port's ``ready`` and ``ack`` synchronizers fed from the core side (-43.0 and -24.4 ps at the fast corner); the register port's inputs, which missed by up to 151.7 ps at sign-off before, no longer showed.
That tree had a scan lockup latch on a branch net of five loads across 94 um, as on the ninth pass's latch that read 160.1 ps of clock-pin slew.
The clock tree step was therefore run again with two more changes in ``flow/scripts/cts_post.tcl``: a clock buffer of its own beside each lockup latch whose clock net spans more than 20 um (10 latches), and two delay cells ahead of each of the two synchronizer inputs (``MTT_SHIFT_HOLD_PINS`` in ``flow/mtt_top/cts.mk``).
A first attempt stopped with EST-0104 at the first buffer insertion; the parasitics are now estimated again ahead of it.
On that second tree a shift survey with ``scan_en`` and ``test_mode`` free (as the routed ECO's survey reads them, so that the clock gates pass clk) also read -58.5 ps on 23 of the register port's read data registers, fed from the core side; OpenSTA passes no edge through a clock gate whose test enable is held at 1, so the first survey had left them untimed, while sign-off times them.
The detailed route was stopped 5 minutes in, the read data inputs joined the list, and the tree step ran a third time (a mistake in the name lookup cost one more start).
On the third tree, global route had no overflow (1,587,081 um), and the free shift survey at the fast corner read hold misses only on paths from ``scan_en`` and ``test_mode``, which sign-off holds constant, and from ``clk`` to ``therm_clk``, which it stops at the sensor clock gate in shift.
The detailed route started at 14 threads.

``flow/mtt_top/config.mk`` now includes ``flow/mtt_top/cts.mk`` and lists it among the tree step's inputs; that edit was made after synthesis, and the file's date was set back to that of the content synthesis had read, so that the flow's date-based stages did not start again from synthesis for a change that only the tree step reads.

The route and its sign-off
--------------------------

The detailed route (14 threads) took 2 h 8 min, 27.4 GB at its peak: violations 23,259, 3,693, 2,890, 62, then 5 and 0; fill, the final report and the GDS followed in 4 minutes (the ninth pass 1 h 37 min).

``signoff run signoff/mtt_top.toml -j 11 --record`` on it (e09cc80, 40 minutes; the folder is ``build/signoff/mtt_top.route``) reads SIGNOFF FAIL, 25 checks passed, among them ``routing``, ``drc``, ``lvs``, ``equiv``, ``rtl``, ``crossings``, ``exceptions``, ``macros``, ``ir`` (VDD 0.80%, VSS 1.31%), ``gatesim``, ``bench`` and ``mutants``.
``levels`` fails: the slice's sign-off report says PASS but predates the change of ``rtl/mtt_sensor_if.sv``, a top file, so the slice's sign-off was run again.

.. list-table::
   :header-rows: 1

   * - Check
     - Listed before the RTL repairs (eighth pass after its ECO)
     - Ninth pass (no ECO)
     - Tenth pass, routed, before its Vt ECO
   * - func setup (slow)
     - -24.4 ps, 5 endpoints
     - -96.8 ps, 50
     - -55.4 ps, 4 (``u_desc_unit.select_miss`` into the descriptor banks' write data), TNS -165.3 ps
   * - output setup (slow)
     - -3.5 ps, 1
     - -17.7 ps, 2
     - met
   * - func hold (fast)
     - -13.3 ps, 12
     - -15.4 ps, 168
     - -8.6 ps, 91 (``axi_rdata`` into the AXI reader's beat data)
   * - shift hold
     - -58.1 ps, 31 (slow)
     - -151.7 ps, 163 (slow)
     - met at the slow corner, -6.1 ps on 53 at the fast (``axi_rdata`` again)
   * - data slew (limit 0.32 ns)
     - 0.473 ns, 9 pins
     - 0.991 ns, 1,784 pins, and 23.44 fF on one pin
     - 0.394 ns, 78 pins (slow), 0.335 ns on one (typical); no capacitance miss
   * - port skew, func (limit 50 ps)
     - 54.1 ps
     - 82.5 ps
     - 82.4 ps on 2 of 3,165 (``u_walker.u_fill_station.fill_index[1]``)
   * - clock-pin slew (limit 60 ps)
     - met
     - 160.1 ps, 3 lockup latches
     - 95.7 ps, 2 pins (``u_reg_port.u_host_side.command_addr[7]`` and ``[9]``)
   * - flat timing
     - func setup -86.1 ps, hold -1.9 ps, shift passes
     - all four fail
     - func setup -55.4 ps, func hold -6.3 ps, shift passes at both corners

The worst setup path runs from ``select_miss`` through an INVx1 (148 ps of slew into a BUFx5) and three placement buffers of 23 to 28 loads each, to an R-flavour OR3x1 that drives 19.1 fF at 306 ps of slew and an AOI21x1, into the SRAM's ``wd_in``; the flow's estimate had it met.
The slew pins lie mostly on the AXI reader's beat data registers' outputs and their inverters, long single-load nets of the walker.
The late port register ``fill_index[1]`` and the two command registers with slow clock pins hang on branch nets of the tree, the kind that the lockup latches' buffers now cover; the clock tree step does not yet give registers such a buffer.

Own scripts on this route:

- ``scripts/scan_shift.sh``: passes, 16 chains, holding all 28,466 scan flops of the netlists (28,476 registers, 10 of them the reset synchronizers' flops).
- ``scripts/four_state.sh``: passes, control outputs known for 399 cycles after reset.
- ``make -f flow/Makefile top-final-check``: floorplan and scan checks pass.

The Vt ECO
----------

``top-vt-eco`` (``flow/Makefile``, ``flow/scripts/vt_eco.tcl``) runs sign-off's ``slack`` on the routed database for its parasitics (``build/signoff/mtt_top.pre_vt``), then swaps to SLVT the logic cells on each func setup path under 10 ps at the slow corner, with ``scan_en`` held low for the judgement, and takes back any swap that makes a fast-corner hold path miss (judged with ``scan_en`` free); flops and clock cells keep their masters, so the scan paths do not change, and SLVT twins have the same footprints, so no wire changes.
On this route it read setup -55.4 ps before, exactly sign-off's figure, swapped 13 cells in one round and read +3.7 ps after, with hold at -8.0 ps as before and no swap taken back (``5_2_vt_eco.log``, ``5_2_vt_swaps.txt``).
Fill, the final report and the GDS followed; ``top-final`` now ends with this stage.
