Second pass: clock insertion delay, scan wiring, supply feed
===========================================================

Both levels were built again from an empty ``build/`` with ``make`` targets on this session's commits: the slice from synthesis to GDS with the commits up to 2b5bf9c, its routed ECO (c422edb and the extraction order of the commit that adds this record), its views from the final database, and the top on those views (commits c5c2b97 to 994d805, global route with the clock layers of the commit that adds this record).
Runs used 8 threads; the slice's detailed route took 36 minutes, the top's placement 31 minutes and its clock tree 14 minutes.

Clock insertion delay
---------------------

The first pass had the top's registers at about 975 ps at the slow corner, and each port path lost about 10% of that to the 5% derates (``runs/top_clock_tree_2.rst``).
Three changes went in:

- Both trees use ``BUFx12_ASAP7_75t_SL`` (``CTS_BUF_LIST``) for the tree builder's buffers and for the project's own trunks.
- The top's trunk and H-tree take 150 to 180 um stages in place of 45 to 60 um, and the tree's wire estimate takes M6 (about 12 ohm/um) in place of M5 (19 ohm/um).
- Clock nets were held to M6 and M7 at first. Global routing then met up to 184 tracks over capacity in single gcells on the 256 gated nets of the owner table's entries (``congestion-25.rpt``), so the clock nets route on M4 to M7 as before, and only the estimate takes M6.

.. list-table::
   :header-rows: 1

   * - Figure (flow estimate, slow corner)
     - First pass (b599964)
     - This pass
   * - Slice registers behind the clock pin
     - 455.6 ps
     - 367.9 ps after the tree (the slice's view: 251.7 to 315.4 ps from the pin)
   * - Slice clock pins at the top
     - 521.2 to 524.8 ps
     - 277.5 to 285.3 ps
   * - Top registers, balanced to the slice registers
     - 913.1 ps
     - 563.3 ps (523.9 ps before the leaf steps)
   * - Hold buffers at the top's clock tree step
     - 8,793
     - 6,049
   * - Hold endpoints before repair, slice
     - about 2,600
     - 816

The aim of about 450 ps from the top's clock port to every register is not reached.
On the top's clock-tree database the register path runs through the port's own net (29 ps), two trunk stages (91 ps), the centre, three H-tree levels and a tap (215 ps), three levels of the tree builder below the tap (108 ps), a clock gate and two more levels (95 ps); the trunk's second stage alone takes 60 ps over 150 um.
The hold cells that ``flow/mtt_top/hold_at_registers.tcl`` would move off the input ports' nets were none: with the shorter tree, hold repair put no delay cell behind a port buffer.

Top timing at the clock tree
----------------------------

``scripts/timing_survey.tcl`` on the top's ``4_cts.odb`` (one corner a session, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - 5 endpoints: ``scan_in[8]`` into a register-port SI pin -157.2 ps, ``scan_in`` into a payload station -19.3 ps, three others within -1.1 ps
     - none
   * - func, fast
     - none
     - none
   * - shift, slow
     - none (after the reset change below)
     - the ready and ack synchronizers' first stages -30.7 and -14.1 ps, a scan input -0.3 ps

The first pass read func setup -554.4 ps on 576 endpoints and shift hold -394.6 ps.
The remaining ``scan_in[8]`` path starts at clk and ends on a reg_clk flop within the 1 ns bound between the clocks, because chain 8 began with the register-port group.
Commit e8bfa48 starts every chain on its core share; it was tried on this build's ``3_2_place_iop.odb`` and is not yet in a built database.
Shift mode first gave the resets the func bound of 1 ns on top of the tester's 2.5 ns input budget, which read -2,247 ps; the resets now have no input budget in shift.

Netlist against RTL
-------------------

``signoff run`` with a copy of ``signoff/mtt_top.toml`` whose ``odb`` names the top's ``4_cts.odb``, ``--only rtl,equiv``: both pass, compared with ``scan_en`` and ``test_mode`` at 0.
The slices' scan inputs are tied low in the RTL and reach the chains through ``scan_gate_*`` (AND with ``scan_en``), so equiv now compares like with like.
A trace on a separate synthesis of the top (the RTL of this session) found the names kept by synthesis, and reproduced the first pass's 1,144 unmatched registers only on a database whose slice clock pins were still held back from the clock, as ``flow/scripts/cts_pre.tcl`` leaves them before its own trunk is built; that is an inference, since the first pass's database was not kept.

Global route
------------

No overflow after 5 extra iterations, 1,555,161 um of wire; M2 33.2%, M4 22.1%, M6 20.3% and M7 0.9% of their tracks.

Supply feed
-----------

OpenROAD's own analysis on the top's floorplan (``analyze_power_grid`` with the kit's RC setup, M8 and M9 at 0.01 ohm a square, sign-off's feed points, and currents set per instance: 83 mA a slice rail, the SRAMs and the sensor at the limits' figures, the top's own 34 mW spread over the tap cells) is an estimate:

.. list-table::
   :header-rows: 1

   * - Grid
     - VSS worst
     - VDD worst
     - Sensor VSS, VDD
   * - First pass (sign-off read 3.88% and 2.54%)
     - 3.85% in ``u_slice2``
     - not run
     - 0.51%, not run
   * - M7 pairs on 5.12 um over slices and sensor, M8 2.0 um on 6.25 um, M9 2.5 um on 7.14 um
     - 1.30% in ``u_slice2``
     - 0.77% in ``u_slice3``
     - 0.17%, 0.20%

The drop built up in the slices' M6 straps between their pin's middle and the nearest M7 strap, and in M8 (2.0% and 1.0% of the 3.63% at 0.8 times each layer's resistance).
VSS read worse than VDD because its nearest M7 strap stood 2.9 um from the middle of slices 0 and 2 against 1.2 um for VDD, and because the VSS bumps, half a pitch off, give 78 pads against 98.
The M7 straps now end at the core's edge, clear of the north and south M7 pins.
The sign-off feed points were written again from the new grid (``make -f flow/Makefile top-bumps``).

Slice routed ECO
----------------

The slice routed with no violations in 36 minutes, and sign-off of the routed database (commit 2b5bf9c, before any ECO) was not run; the ECO's own reading of sign-off's parasitics gave setup -48.1 ps at the slow corner and hold +9.6 ps at the fast corner.
Each step below was judged by a whole sign-off run of the slice on its result, except where the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Attempt
     - What changed
     - Setup, slow
     - Clock-pin slew, typical
     - Data slew
     - Kept
   * - First pass, broad routed ECO on a copy (b599964)
     - leaf splits, repair_design, setup and hold repair, 2,382 nets routed again
     - -343.4 ps
     - 62.8 ps on 7 pins
     - not read
     - no
   * - Vt swaps only (``flow/scripts/vt_eco.tcl`` of 2b5bf9c)
     - 356 cells on failing setup paths to SLVT, on sign-off's parasitics; no routing
     - -3.4 ps, 1 endpoint
     - 81.2 ps on 9 pins of ``clknet_3_3__leaf_u_split.state_clk``
     - met
     - replaced
   * - Vt swaps, then three clock leaves moved to their sinks (c422edb)
     - leaf buffers up to 45 um from their sinks moved and their 6 nets routed again, to 0 violations
     - -18.5 ps, 2 endpoints (``u_split.remaining_pages[18]``)
     - met
     - met
     - replaced
   * - Leaves first, then Vt swaps on parasitics extracted in the session, then larger drives
     - the sizing trial took the ECO's estimate from -17.7 to -12.3 ps on three cells, but its detailed route after the extraction began at 6,610 violations
     - not judged
     - not judged
     - not judged
     - no
   * - Leaves first, then Vt swaps on parasitics extracted in the session, database written after the extraction
     - sign-off found 1,548 open nets: the extraction left the wires in a state that the written database did not keep
     - -
     - -
     - -
     - no
   * - Leaves first (2 moved), database written before the extraction, 376 Vt swaps applied to it (``flow/scripts/eco_apply.tcl``, 387e132)
     - the ECO's reading -55.1 to -17.7 ps; routed to 0 violations
     - -17.7 ps, 2 endpoints, TNS -25.1 ps
     - met
     - met
     - yes

The leaf that carried the slew miss, ``clkbuf_3_3__f_u_split.state_clk``, stood at (189.2, 56.2) um while its ten sinks lie along the slice's south edge near y = 6 um, 50 um away, after the legalizer.
Moving it to the sinks puts their clock about 15 ps earlier, and the split stage's recurrence (``u_split.remaining_pages``) then misses setup from the SRAM read data by that amount; the setup miss and the slew miss share this leaf.

The kept slice (``signoff run signoff/mtt_slice.toml`` on 35543db: SIGNOFF OPEN, 28 checks passed; its figures are in ``runs/signoff.csv``) passes every check but ``slack``, which stays open on setup -17.7 ps at ``u_split.remaining_pages[18]`` (2 of 9,842 endpoints); hold +10.3 ps at the fast corner, clock-pin slew 53.2 ps, port skew 29.1 ps, data slew 0.312 ns, static drop VDD 0.37% and VSS 0.28%, 3,608.7 um2 of cells, 58.2 mW at the typical corner (power and drop are estimates).
The floorplan check passes on the placed slice (53.3%) and reports 54.3% routed.
Its LEF abstract is the one the top was placed on; its Liberty moved by the ECO (clock-tree path at the slow corner 217.9 to 305.1 ps against 251.7 to 315.4 ps when the top's tree was balanced).

Top detailed route
------------------

The top's detailed route (8 threads) fell from 21,765 violations after its first pass to 59 after its ninth, and then held at 59 for three more passes; it was stopped at the eleventh, after 3 hours, and the top was not finished in this pass.
Every remaining violation was a wire or via of a sensor pin's net against the routing blockages of the sensor keep-out (``5_route_drc.rpt-10.rpt``): 21 shorts where the V4 via's M5 enclosure on a pin reached 11 nm below the pin into the blockage, 32 spacings and 6 end-of-line keep-outs against the walls of openings exactly a pin wide.
``flow/mtt_top/floorplan.tcl`` now opens each pin's column 0.1 um clear of the pin all round; that change needs a new top floorplan and has not been routed.

Top, third build to global route
--------------------------------

The top was built again with ``make -f flow/Makefile top-place`` and the clock-tree and global-route stages on commit b96c467 (chains starting on clk, widened sensor pin openings, shift reset constraints), on the slice views of its kept ECO.
Placement took 39 minutes beside other runs, the clock tree 7 and global routing 5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Second build (c5c2b97 to 994d805)
     - Third build (b96c467)
   * - Top registers, flow estimate, slow corner
     - 563.3 ps
     - 541.7 ps (slice registers 563.1 ps)
   * - Hold buffers at the clock tree
     - 6,049
     - 6,014
   * - func setup, slow (survey, placement parasitics)
     - 5 endpoints, -157.2 ps on ``scan_in[8]``
     - 4 endpoints, -19.0 ps on a scan input into a payload station, -8.2 ps on ``axi_rdata`` into the AXI reader
   * - func hold, slow and fast; func setup, fast
     - met
     - met
   * - shift setup, slow
     - met
     - met
   * - shift hold, slow
     - -30.7 ps (ready and ack synchronizers)
     - -17.3 and -4.2 ps (the same two)
   * - Global route
     - no overflow, 1,555,161 um
     - no overflow after 8 extra iterations, 1,565,523 um

Detailed routing of this build was started at the end of the session and is not part of this record.
