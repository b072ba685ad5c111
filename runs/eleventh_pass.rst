Eleventh pass: the top's tree step and Vt ECO for the tenth pass's misses
=========================================================================

The machine that held the tenth pass's databases was replaced, so this pass built both levels again from an empty ``build/``: the slice from its unchanged RTL and flow, the top from synthesis on the slice's final views.
Its flow changes act from the top's clock tree step on, and each answers a miss of the tenth pass's routed top on sign-off's parasitics (``runs/tenth_pass.rst``):

- ``axi_rdata`` into the AXI reader's beat data missed hold by 8.6 ps in func and 6.1 ps in shift at the fast corner, about 24 ps worse than the flow's estimate with its 15 ps margin: those inputs get 15 ps more hold delay in the tree step's hold repair (``MTT_HOLD_EXTRA_INPUTS``, ``flow/mtt_top/cts.mk``; 78f3c8d).
- The slew misses (0.394 ns on 78 pins) lay on long single-load nets of the walker: the tree step's slew repair now also buffers nets over 130 um (``MTT_MAX_WIRE_LENGTH``; 78f3c8d).
- Two of the register port's command registers on a branch net of the tree read 95.7 ps of clock-pin slew: registers on a clock net that also drives the tree and spans over 20 um get a leaf buffer at their centre (``flow/scripts/cts_post.tcl``; 78f3c8d).
- The Vt ECO (``top-vt-eco``) now ends with hold rounds: the logic cells on each fast-corner hold path under 3 ps go to their RVT twins, with no wire change, and a swap on a setup path under 10 ps goes back (``flow/scripts/vt_eco.tcl``; 7340cb4).

The slice
---------

``make -f flow/Makefile slice-final slice-eco slice-eco-repair slice-views`` (8 threads, unchanged RTL and flow) took 2 h 7 min beside the early top below and CI.
``signoff run signoff/mtt_slice.toml -j 3 --record`` (``build/signoff/mtt_slice``, 24 minutes beside the top's placement) reads SIGNOFF PASS, 28 checks passed, with the seventh and ninth passes' figures to the last digit: setup +2.2 ps at the slow corner, hold +8.6 ps at the fast corner, clock-pin slew 32.9 ps, port skew 26.4 ps, cell area 3,659 um2, 388,790 um of wire; ``runs/signoff.csv`` did not change.

The slice's views
-----------------

That command wrote the three views from the placed slice: its make log names ``VIEW_SOURCE=.../3_place.odb``, because make reads a rule's prerequisites, and with them ``SLICE_DB`` (the slice's latest database), when it starts, and at the start of a run from an empty ``build/`` only the fallback ``3_place.odb`` is named.
Those views have an ideal clock: clock-tree paths of 0 and 1,477.3 ps at the slow corner, 332.8 fF on ``clk``, 250.2 ps from ``clk`` to ``disp_ready`` where the routed slice's view has 532.4 ps, and a LEF without the routing's obstructions.
The first top of this pass was placed on them (50,201 cells, 8,040.4 um2) and its tree step read the slices' registers at 1,191.5 ps (pin 452.8 ps, view 738.7 ps) and began to delay the top's registers towards them; it was stopped there, the views were written again from ``6_final.odb`` (clock-tree paths 243.0 and 315.6 ps at the slow corner), and the top was built again from synthesis.
``slice-views`` now runs a make of its own, and ``top-synth`` runs ``slice-views`` (15260af).
Placed again on the rewritten views, the top came out as the tenth pass's to the last cell (50,396 cells, 8,084.3 um2), so the tenth pass's top was built on views of the routed slice.

The top
-------

``make -f flow/Makefile top-place`` at 12 threads ran from synthesis on the rewritten views in 40 minutes: 50,396 cells placed, 8,084.3 um2, 67.9% of the core, SLVT 4.4%, the tenth pass's placement to the last figure.
The clock tree step (``make`` of the flow's ``cts`` at 12 threads, 8 minutes 49 seconds) put the slices' registers at 593.0 ps (pins 313.7 ps, view 279.3 ps) and the top's at 556.4 ps, then 580.8 ps after one delay buffer; it gave 10 lockup latches and 22 registers on 8 branch nets (the register port's host and command clocks, the lookup's second stage, a park queue entry and two early leaves) 9 leaf buffers of their own.
Its first setup repair, with ``scan_en`` low, reached -2.4 ps (``u_walker.u_axi_reader.rlast``); the hold repair put in 5,252 buffers and ended at -6.0 ps against its target on ``u_walker.u_axi_reader.beat_data[283]``, whose ``axi_rdata`` now counts 15 ps earlier; the slew repair found 346 nets over 130 um and put in 763 buffers on 377 nets, and resized 77 cells for 167 slew misses; the second setup repair ended at +21.5 ps and the last hold repair put in 48 buffers and ended at -7.6 ps against its target on ``beat_data[361]``, that is about +7.4 ps against the ports' own budget in the flow's estimate.
Global route (12 threads, 4 minutes) had no overflow: 1,584,808 um (the tenth pass 1,587,081 um).

``flow/scripts/port_skew_probe.tcl`` on the global-route database (slow corner, clock wires estimated on M5) read two port registers beyond 50 ps of the registers' mean of 587.0 ps, the same two that the tenth pass's sign-off listed, and two clock pins over 60 ps:

- ``u_walker.u_fill_station.fill_index[1]``, +87.1 ps: its leaf buffer stands at the far end of a branch net of the fill station's data clock that spans 117.9 um, about 100 um from the branch's driver, where the rest of that gate's registers lie.
- ``u_walker.u_axi_reader.rlast``, -85.3 ps: it is the only register on a copy of the AXI reader's read-data clock gate, which stands beside it with no tree behind it, while the gate's other 512 registers (the beat data) lie about 230 um east behind the tree's buffers.
- ``u_reg_port.u_host_side.command_addr[7]`` and ``[9]``, 92.8 and 92.2 ps of clock-pin slew: the tree builder's repair of long clock wires hung them on a BUFx6f 76 um away from them.

The route had started by then. The third cause is mended for the next pass (298bb7f: a clock buffer that drives only registers and stands over 25 um from them is moved to them); the tree step run again at one thread on a copy of this pass's placement moved five such buffers and left no register clock pin over 50 ps in the estimate, with the same repairs and the same two port registers. The first two have no mend yet.

The route and the Vt ECO
------------------------

The detailed route (the flow's ``5_2_route.odb`` at 14 threads) took 2 h 12 min, 27.1 GB at its peak: violations 23,139, 3,916, 2,801, 120, 11, 6, 6 and 0; 1,476,019 um of wire.
The flow's ``finish`` was then started, but 298bb7f had changed ``flow/scripts/cts_post.tcl`` in the meantime, and the flow's date-based stages began the tree step again; that run was stopped before it wrote anything, and fill, final report and GDS were made by the flow's ``do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds`` (the stages that ``top-vt-eco`` runs too), then ``flow/scripts/gds_cells.py``.
So this layout's tree step is that of 7340cb4; ``make`` at a later commit builds the tree step of 298bb7f.

``make -f flow/Makefile top-vt-eco TOP_THREADS=8`` read sign-off's ``slack`` on the routed database first (``build/signoff/mtt_top.pre_vt``, which fails there):

- func setup -20.9 ps on 3 endpoints (``u_desc_unit.read_bank[2]`` into ``u_desc_unit.u_desc_bank0.u_macro/wd_in[30]``), output setup -7.9 ps on ``axi_rready`` (from ``u_port_reset_sync.sync_rst_n``);
- func hold -10.7 ps on 57 endpoints at the fast corner and -0.4 ps on one at typical, shift hold -10.7 ps on 54 at the fast corner, all led by ``u_slice0/seg_data[100]`` into ``u_return_station0.skid_data[100]``; ``axi_rdata`` no longer among them.

The ECO then swapped 12 cells to SLVT in one round (setup +0.4 ps slow in its reading), and its hold round 229 cells to RVT (its fast-corner hold with ``scan_en`` free went from -15.1 ps, 283 endpoints under 0 ps, to -12.9 ps); no swap was taken back (``5_2_vt_eco.log``, ``5_2_vt_swaps.txt``, 241 lines). Fill, the final report and the GDS followed.

Probes on an early top
----------------------

Beside the slice's build, a top was built in a folder of its own on views of the slice at global placement (``make -f flow/Makefile ci-top`` with its own ``CI_BUILD``, then the flow's ``place`` and ``cts`` at 6 threads); it is not a layout of the project, and its timing means nothing, since those views have an ideal clock.
Its tree served three probes: registers on branch nets of the tree (36, 17 of them on nets over 20 um, which the new step then gave 4 leaf buffers), the length limit's count (1,741 nets over 100 um, 201 over 130 um) and a run of ``flow/scripts/vt_eco.tcl`` with hold rounds on its estimated parasitics (written by ``estimate_parasitics -spef_file``), which swapped 1,452 cells to RVT and took 427 back.

Own scripts
-----------

On the slice's final netlist and database (beside the top's route at 14 threads, each at one thread):

- ``make -f flow/Makefile slice-final-check slice-targets``: pass (utilization 53.3% placed, 54.5% routed; SLVT 13.6%).
- ``scripts/scan_shift.sh mtt_slice``: passes, 4 chains holding all 4,087 scan flops.
- ``tests/cases/scan_cut.sh mtt_slice``, ``scan_bypass.sh``, ``handoff_bad_views.sh`` and ``boundary_table_partial.sh``: each fails on its bad input as it must.

The final layout's sign-off
---------------------------

``signoff run signoff/mtt_top.toml -j 13 --record`` on the final layout (748f55a, 35 minutes; ``build/signoff/mtt_top``) reads SIGNOFF OPEN, 26 checks passed, among them ``drc``, ``lvs``, ``routing``, ``equiv``, ``rtl``, ``crossings``, ``macros``, ``gatesim``, ``bench``, ``mutants``, ``levels`` and ``ir`` (VDD 0.80%, VSS 1.31%); cell area 9,644.6 um2, 33,527 logic cells, 68.6% of the core, 308.7 mW (estimate).
Open:

- ``slack``: func setup +3.7 ps and output setup met; func hold -10.7 ps at the fast corner on 54 endpoints and -0.4 ps at typical on 1, shift hold the same, all slice outputs into the return stations' skid registers (``u_slice0/seg_data[100]`` into ``u_return_station0.skid_data[100]``: 241 ps from the slice's clock pin in its fast view, then a wire; the capturing register is clocked 243 ps after the slice's pin).
- ``clocks``: port skew in func 82.9 ps at the slow corner (``rlast`` at 496.1 ps against a mean of 579.0 ps), 72.8 ps typical and 67.9 ps fast (``fill_index[1]``); port skew in shift 260.4 ps at the slow corner on 3 of 3,352 (``u_reg_port.u_host_side.command_addr[10]``, limit 250); clock-pin slew 102.0 ps at typical on ``command_addr[7]`` and ``[9]``.
- ``electrical``: slew up to 0.418 ns on 119 pins at the slow corner (``place25037/A``; the AXI reader's beat-data scan nets from QN to SI); none at typical or fast; no capacitance miss.

Flat timing (``scripts/flat_timing.tcl``, the four runs side by side on ``build/signoff/mtt_slice`` and ``build/signoff/mtt_top``): func slow passes (setup +2.2 ps, hold +3.4 ps), func fast fails on hold (-18.2 ps; setup +144.1 ps), shift passes at both corners (hold +52.9 ps slow, +14.1 ps fast).

Own scripts on the final layout: ``scripts/scan_shift.sh mtt_top`` passes (16 chains), ``scripts/four_state.sh`` passes, ``make -f flow/Makefile top-final-check`` and ``top-targets`` pass (SLVT 9.4%, outline 1.995:1, channels 10.03 um, 3 payload stages, no keep-out intrusion, sensor supply drop 0.35% and 0.33%).
After that: ``make boundary`` wrote the integration notes' slice-boundary table from these sign-off runs, and the top's own cases of ``make own-cases`` (``scan_cut.sh``, ``scan_unscanned.sh``, ``four_state_undriven.sh``, ``flat_timing_missing.sh``) each fail on their bad input as they must; with the slice's cases above, every case of ``make own-cases`` was run on this layout, one by one.

Against the figures listed before the RTL repairs, setup, output setup, shift hold, the worst func hold and the worst slew are better; func hold and slew have more failing endpoints (54 against 12, 119 pins against 9), and port skew (82.9 against 54.1 ps), clock-pin slew (102.0 ps against met) and flat func hold (-18.2 against -1.9 ps) are worse.
The next mends that these readings point to: hold delay for the slice outputs into the return stations in the tree step, as for ``axi_rdata``; a clock buffer for a register left alone on a copy of a clock gate; a repeater or an earlier tap for a leaf at the far end of a long branch; and 298bb7f laid out.
