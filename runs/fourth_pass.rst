Fourth pass: the top built again from synthesis
===============================================

The top was built again from synthesis on 1a34c5d, with the slice kept from the second pass (sign-off on 35543db) and its views unchanged.
The changes answer causes read off the third build's sign-off (``runs/third_pass.rst``).

Causes found on the third build
-------------------------------

Clock estimate
  ``flow/scripts/clock_calibration.tcl`` on the third build's final database, slow corner, func mode, 12,445 clock pins:

  .. list-table::
     :header-rows: 1

     * - Clock wires
       - Registers' mean arrival
       - Each gate's registers against the estimate
     * - estimate on M6 (the third build's setting)
       - 604.0 ps
       - 15 to 118 ps later in the SPEF
     * - estimate on M5
       - 640.7 ps
       - -18 to +46 ps
     * - estimate on M4
       - 667.2 ps
       - (not tabulated)
     * - sign-off's SPEF (``build/signoff/mtt_top``)
       - 636.4 ps
       -

  The router put the clock wires on M4 and M5 (13.0 mm), M2 and M3 (21.5 mm, mostly the last microns to the pins) and hardly on M6 and M7 (0.7 mm), although global routing offers the clock M4 to M7.
  The tree's estimate now takes M5.
  The latest gated branches on the M5 estimate were the fill writer's two hold banks and the fill station's data (806.6, 782.9 and 780.1 ps against the mean's 640.7): the gates stood up to 38 um from their registers, and the branch above them ran 170 um from its tap's tree.

Wire repeaters
  346 of the third build's wire repeaters were HB1xp67 delay cells. The clock-tree step frees them for hold repair and runs its slew repair after that, and the routed ECO's slew repair ran on libraries read again; which of the two placed which repeater was not traced, and both now bar them.
  One drove 27.5 fF at 0.636 ns of slew on ``req_data[21]`` (the worst input setup path, -258.3 ps); 229 of the 632 slew misses are on ``wire`` cells' pins and 167 on the inputs of placement buffers that they drive.

Sensor keep-out
  The 47 shapes were M5 jogs and their vias of 15 other nets changing M6 tracks inside the M5 columns above the sensor's pins, which ran up to the keep-out's north edge.
  The sensor's own nets leave their pins by a via to M5 and another to M6 within about 0.3 um.

Changes (1a34c5d)
-----------------

- ``rtl/mtt_axi_reader.sv``: the AXI address and length registers on the free tree with a load enable (third attempt of ``runs/third_pass.rst``).
- ``flow/mtt_top/config.mk``: ``MTT_CLOCK_RC_LAYER = M5``.
- ``flow/scripts/cts_pre.tcl``: clock gates moved to the centre of their registers before the tree is built (``MTT_GATES_TO_REGISTERS``).
- ``flow/scripts/cts_post.tcl`` and ``flow/scripts/routed_eco.tcl``: the delay cells barred from slew repair.
- ``flow/mtt_top/floorplan.tcl``: M5 columns over the sensor's pins 0.35 um tall.
- The top's ECO keeps the clock wires (``ECO_ROUTE_KEEP_CLOCK``); ``scripts/scan_shift.sh`` allows the bench 60 minutes. 22e090b then let the ECO split leaves again, but only true leaves (registers, latches and dummy loads), and made the clock-tree step split leaves that carry a dummy load; neither was used on this build.

Build to global route
---------------------

``make -f flow/Makefile top-place``, then the flow's ``do-cts`` and ``do-5_1_grt`` at 8 threads (logs under ``build/flow/mtt_top/logs``), on 1a34c5d:

- Synthesis to detailed placement: 40 minutes. 46,187 cells placed, 7,509.1 um2 of cells, 67.7% of the core with taps and macros, SLVT 2.4%.
- Clock tree: 326 clock gates moved to their registers (3,425 um in all), 58 leaves split, 266 and 57 leaves delayed in two rounds, 30 late leaves moved one level up; the registers' mean at 548.5 ps after the leaf steps and 578.4 ps once the slices were balanced (slice registers 597.3 ps, pins 311.7 to 314.5 ps), slow corner, M5 estimate. Hold repair: 5,351 buffers, then 63 after the slew repair (third build: 6,014). Setup after the tree -80.5 ps on a scan path into the sensor interface.
- Global route: no overflow, 1,562,645 um, 6 minutes.

``flow/scripts/clock_calibration.tcl`` on ``4_cts.odb`` (M5 estimate): the registers' mean 614.5 ps; the latest gated branch is the lookup's second gate at 690.2 ps (+76 ps), the fill station's data gate at 668.1 ps (+54 ps); on the third build's database the latest were 140 to 165 ps after the mean.
``flow/scripts/port_skew_probe.tcl`` (estimates, M5): no port register beyond 50 ps of the mean (-26.0 to +21.6 ps; 55 on the third build); clock pins over 50 ps of slew: the register port's ``command_addr[7:9]``, ``[3]``, ``[10:11]`` and a lockup latch (108 to 144 ps) on leaves up to 68 by 100 um that the leaf split passed over because the tree builder had hung a dummy load on them (fixed in 22e090b for later builds; the routed ECO splits such leaves), and two pins at 60 to 62 ps.

``scripts/timing_survey.tcl`` on ``5_1_grt.odb`` (placement parasitics, one corner a session):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - 16 endpoints, worst -15.3 ps (slice scan outputs), -7.6 ps (``axi_rdata``), -8.0 ps (a scan input)
     - met
   * - func, fast
     - met
     - met
   * - shift, slow
     - met
     - 2 endpoints: -35.0 ps and -16.0 ps into the register port's ready and acknowledge synchronizers
   * - shift, fast
     - met
     - the same two, -29.2 and -17.8 ps

Detailed route and finish
-------------------------

The flow's ``do-5_2_route`` at 12 threads (not the 8 that ``flow/Makefile`` pins, to fit the session), then fill, the final report and the GDS (``do-5_3_fillcell`` to ``do-gds``) and ``flow/scripts/gds_cells.py``: 2 h 1 min, violations 22,358 after the first pass, then 3,205, 2,271, 99, 15, 10, 10 and 0; 1,455,910 um of wire.
No routed ECO followed: the top's ECO routes the whole block again (about two hours), which did not fit the session after the route.

Sign-off
--------

A whole run on the finished top (``signoff run signoff/mtt_top.toml -j 8 --record``, ``build/signoff/mtt_top``, 45 minutes, with the pending list of 2ada7fe): SIGNOFF FAIL, 25 checks passed; ``levels`` failed; ``slack``, ``clocks`` and ``electrical`` open.

.. list-table::
   :header-rows: 1

   * - Check
     - Third pass (after its routed ECO and full route)
     - Fourth build, no routed ECO
   * - slack, func setup (slow)
     - -258.3 ps, 102 endpoints, TNS -7.4 ns (``req_data[21]``)
     - -123.5 ps, 62 endpoints, TNS -2.39 ns: ``rresp[0]`` through the read issue's load enable into ``araddr_line[29]``; typical +73.1 ps, fast +132.0 ps
   * - slack, output setup (slow)
     - -301.7 ps, 58 (``axi_araddr``)
     - -46.2 ps, 7 (``u_slice0/scan_out[2]`` to ``scan_out[2]``)
   * - slack, func hold
     - -101.0 ps slow (512), -64.2 ps fast (557), fill buffer read data into ``read_hold0``
     - met: +9.9 ps slow, +7.3 ps typical, +1.2 ps fast
   * - slack, shift hold
     - the same fill-buffer paths as in func
     - -147.3 ps slow (146 endpoints), -106.6 ps typical, -99.7 ps fast: ``reg_addr`` into the register port's command registers
   * - clocks
     - port skew 179.6 ps on 64 port registers; clock-pin slew met
     - port skew met; clock-pin slew 164.1 ps at typical on 8 pins (``command_addr[7]``), the leaf named above
   * - electrical
     - slew 0.792 ns on 632 pins, 61 pins up to 33.8 fF
     - slew 0.761 ns on 1,349 pins (slow), one pin at 23.5 fF (``_45405_/Y``)
   * - routing, drc, lvs, macros, equiv, rtl, ir
     - pass
     - pass (drc on 483 of 2,415 windows; static drop 1.31% on the worse rail)
   * - levels
     - slice OPEN
     - fail: the slice's report predates the change to ``rtl/mtt_axi_reader.sv``; once the slice's sign-off ran again on its unchanged layout (``signoff run signoff/mtt_slice.toml -j 8 --record``: SIGNOFF OPEN, 27 checks passed, setup -17.7 ps on the same two endpoints), ``--only levels`` on the top (``build/signoff/top_levels4``) reads OPEN, on the slice

Figures of the run (``runs/signoff.csv``): 55,063 cells placed, 33,688 logic cells, 12,099 registers, 8,778.1 um2 of cells, 68.2% of the core, 1,455,910 um of wire, 304.5 mW at the typical corner (an estimate: typical-only SRAM views and the slices' Liberty), 111,708 cells over both levels.

What the changes gained and what is left:

- Hold in func closed at every corner: the clock estimate on M5 and the gates at their registers put the latest gated branch 76 ps after the mean, where the third build's read_hold0 branch was 281 ps after it on sign-off's SPEF. Flat timing sees the same (below).
- The AXI address registers on the free tree closed port skew and the ``axi_araddr`` output miss. They now capture the read issue's load enable, whose cone starts at ``rresp`` behind the gated rdata branch (launched at 595 ps, captured at 481 ps): the new worst setup path.
- Barring the delay cells from slew repair removed the 0.6 ns wire repeaters from the request inputs, whose setup passes.
- Without the third build's routed ECO on sign-off's SPEF, the slew misses are those of the flow's placement buffers: the scan enable's tree (a chain of BUFx3 and BUFx5 stages from ``input1865``) and select lines of the owner table and the descriptor unit with 50 to 130 loads each (a listing of the 1,349 pins' drivers by an OpenROAD probe on the final database, not committed).
- An OpenSTA probe (not committed) on the final database read those nets at the slow corner with the flow's placement estimate and with sign-off's SPEF: the scan enable's branch ``place26041`` (a BUFx10 driving 116 loads, 105 to 133 fF, almost all of it pin capacitance) reaches 192 ps of slew estimated and 426 ps in the SPEF; five other such nets read 185 to 250 ps estimated and 393 to 530 ps in the SPEF, and the estimate on M2's or M3's resistance changes that little (194 to 310 ps). The wire capacitance differs less than the slew (21.8 against 21.9 fF on ``place26041``, 14.8 against 26.3 fF on ``place25914``), so most of the gap lies in the routed wires' resistance over nets of 50 to 130 loads. The repair at the clock tree cannot see these misses on estimates; the placement's buffering needs a fanout limit (a few tens of loads a buffer), or its slew repair a margin of about half the limit, before the next build.
- The register port's shift hold misses (``reg_addr`` against the test clock mux's late branch) are the ones the third build's ECO repaired from its shift list; without the ECO they return.
- The sensor keep-out is met: no shape of another net within it.

Own checks on this layout (``build/own``)
-----------------------------------------

- ``scripts/flat_timing.tcl``: func fast passes (setup +107.1 ps, hold +1.2 ps); func slow fails on setup (-123.5 ps, TNS -3.53 ns; hold +28.7 ps); shift fails on hold (-31.6 ps slow, -29.7 ps fast; setup passes). Top registers' mean 569.7 ps (slow; 639.3 ps on the third pass, max 661.4 against 888.1 ps); the slice copies' registers are 43.6 to 55.9 ps after it.
- ``make boundary``: the table of ``doc/integration.rst``; the worst cells are the reset and test inputs' func setup (-20.0 ps) and the dispatch hold at ``u_slice0`` fast (+6.2 ps); fill setup is +190.4 ps (-54.8 ps on the third pass), segment hold +14.3 ps (-29.0 ps).
- ``scripts/check_targets.tcl`` (``make -f flow/Makefile top-targets``): all pass, the sensor keep-out among them (0 shapes on M1 to M5 over 57,625 routed nets), sensor drop VDD 0.35% and VSS 0.33%, SLVT 7.4%, outline 1.995:1, channels 10.03 um, 3 payload stages.
- ``scripts/scan_shift.sh``: ``SCAN-SHIFT PASS: 16 chains`` (1,756 to 1,762 flops) in 20 minutes beside sign-off, within the new 60-minute limit.
- ``scripts/four_state.sh``: passes, control outputs known for 399 cycles after reset.

The slice
---------

An OpenSTA probe (not committed) on the slice's final database and sign-off's SPEF (slow and fast corners, func) read, for each SRAM, the worst setup slack into its inputs and out of its read data.
The two extent banks on the failing pair read 4.5 and 24.5 ps into, -11.5 and -17.7 ps out of: bank 0's two sum to -7.0 ps, so no shift of that pair's clock closes it, and the path from the read data (an AO21x1 driving 15.4 fF at 127 ps of slew, then 12 stages) has to become faster. That is the slice's next step; it has not been run.

Next steps
----------

1. A routed ECO on this database with sign-off's SPEF: slew repair with the delay cells barred, the shift list (register port), the command_addr leaf split, and setup on the load-enable cone; its route keeps the clock wires.
2. At the cause, for the next build: a fanout limit on the placement's buffering (the slew of nets with 50 to 130 loads reads about half of sign-off's on estimates), and the read issue's enable computed a cycle ahead or the AXI address registers' data path shortened.
3. The slice's read-data path above, then the slice's views, sign-off, and the top again.

Hand-off on this layout
-----------------------

``make handoff`` on the fourth build and the slice's rerun sign-off first failed its own check: ``mtt_slice/mtt_slice.lef: older than its database``.
The slice's views after its routed ECO had been written by a session script outside ``make``, with the LEF written to another file and found identical, so ``build/``'s LEF kept its earlier date.
Written again from the slice's final database by ``flow/scripts/write_views.tcl`` (slow corner), the LEF and the slow Liberty were identical in content to those in ``build/``; with the new LEF in place ``make handoff`` passed: 37 files, ``HANDOFF PASS`` against the manifest of 4f2348a.
This layout is not signed off, so this is not the release hand-off.
