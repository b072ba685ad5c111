# Twite-MTT

Twite-MTT is the memory-region translation subsystem of an RDMA NIC, with its thermal sensor interface, in ASAP7 at 1.0 GHz.
It takes one request per cycle (region key, 48-bit offset, byte length, tag), looks the key up in a 1,024-entry region-descriptor cache and dispatches it to one of four hardened slices, which search up to 2,048 extents each and emit physical segments.
Misses fetch extent lists over an AXI4 read manager.
The top also carries three register stations of the NIC's 1,088-bit receive-payload bus.
The design has 46 SRAMs.

![routed slice](runs/mtt_slice_route.png)

![routed top](runs/mtt_top_route.png)

The specification is in `doc/interface.rst` (ports, registers, translation, ordering, resets), the plan with its floorplan, clocking and budgets in `doc/plan.rst`, the sensor note in `doc/sensor.rst`, the protocol models in `doc/protocol_model.rst`, and the review of the plan in `doc/design_review.rst`.

## Status

The design is not signed off.
Both levels have been built from an empty `build/` on commit b599964 (whose flow is that of 9668f94), with the two fixes of commit 0b4a6c7 for the top's final report and GDS, and both have a routed database, a GDS and a full sign-off run in both modes: the slice SIGNOFF OPEN, every miss listed in `signoff/pending`; the top SIGNOFF FAIL on its first run, its misses since listed in `signoff/pending` as well.
The record of these runs is `runs/full_pass.rst`; figures below come from them unless the last column names another run, and the runs are listed in `runs/runs.rst`.
The top was placed on slice views written from the slice's clock-tree database, so that the two runs overlapped; its clock tree and routing used the views of the final slice (`runs/full_pass.rst`).
Figures that rest on the slice's timing views or on the SRAMs' typical-only views are estimates.

RTL freeze is declared at commit 5b77a8b.
The slice die is 333.83 x 102.60 um (34,250.8 um2), and its cells and macros fill 54.2% of its core after routing.
The top die is 686.34 x 343.98 um (236,087 um2, 1.995:1), and its cells, taps and macros fill 68.1% of its core after placement.
Later RTL changes need a reason from a report, a review finding or a failing test, named in the commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit latency | at most 18 cycles | 16 cycles | bench run workload |
| Request and segment rate | at least 0.99 per cycle | 1.000 and 1.000 | bench run workload |
| Rate during a 256-extent fill | | 0.982 requests per cycle | bench run miss |
| Slice cells | 24,000 estimated | 26,614 routed, 3,695.1 um2 of cells (QUEUE_DEPTH 16) | `runs/slice_route_3.rst` |
| Top cells | 16,000 estimated, 32,000 planned in the limits | 35,433 synthesized, 47,616 placed, 8,527.6 um2 | `runs/top_route.rst` |
| Slice utilization (cells and macros over the core) | 53% | 54.2% routed (53.3% placed) | `scripts/check_targets.tcl`, `runs/slice_route_3.rst` |
| Top outline | 2:1 | 686.34 x 343.98 um, 1.995:1 | `scripts/check_targets.tcl` on the globally routed top |
| Plain channels between slices | at most 12 um | 10.03 um (mirrored slices 12 nm west) | `scripts/check_targets.tcl` on the globally routed top |
| Slice setup, slow corner | met | -68.9 ps, 173 endpoints, in the split stage's recurrence | `runs/slice_route_3.rst` |
| Slice hold, fast corner | met | +2.3 ps | `runs/slice_route_3.rst` |
| Slice clock-pin slew, typical corner | at most 60 ps | 82.8 ps on 16 of 4,087 pins | `runs/slice_route_3.rst` |
| Slice port skew | at most 50 ps | 25.8 ps at the slow corner | `runs/slice_route_3.rst` |
| Slice data slew | at most 0.32 ns | 0.357 ns on 20 pins at the slow corner | `runs/slice_route_3.rst` |
| Slice static IR drop | 0.5% (the slice's share of 2%) | 0.34% | `runs/slice_route_3.rst` |
| Slice power, typical corner, bench workload | | 57.8 mW, 56.3 mW of it in the SRAMs (estimate) | `runs/slice_route_3.rst` |
| SLVT share | at most 25% | slice 8.4% routed, top 5.9% after global routing | `scripts/check_targets.tcl` |
| Top clock tree | insertion delay and skew within the slice port budgets | register latency 913 ps (flow estimate, slow corner); hold repaired up to the resizer's limit (2,495 buffers), 6,864 endpoints missed before | `runs/top_route.rst` |
| Top global route | no overflow | 0 gcells over capacity after 8 iterations (476 after 20 with the banks at the spine centre) | `runs/top_route.rst` |
| Top detailed route | no violations | not routed: stopped on the banks' off-track pins (`DRT-0255`) at d771b85; at cba15b8 past them, first pass unfinished (18,158 violations at 90%) | `runs/top_route.rst` |
| Top IR drop, sensor supply drop, flat timing | 1.5%, 1%, met | not run: the top is not yet routed in detail | |
| Payload register stages | exactly 3 | 3 on all 1,089 bits | `scripts/check_targets.tcl` on the globally routed top |

## Done and open

Done:

- RTL of slice and top, frozen at 5b77a8b, with its specification, plan, review table, sensor views and protocol models.
- Testbench: twelve runs pass at both levels, among them a core reset while a fill writes into a slice; mutants and coverage in CI (slice 100% of lines, 99.1% of branches).
- Slice: every macro address is selected from registered state; the slice is routed to GDS five times and run through the full sign-off, with every miss listed in `signoff/pending`.
- Slice pins on M5 alone, so that the top reaches them in all four orientations (checked with the top's pin access).
- Clock trees: at the top an own trunk and H-tree to the register taps, trunks of their own for the slices, SRAMs and the sensor clock gate (`runs/top_clock_tree.rst`); at both levels the tree builder's leaves are split and early leaves delayed to the registers' mean (`flow/scripts/clock_leaves.tcl`, `runs/slice_route_3.rst`).
- Top floorplan: the descriptor banks stand west of the sensor, clear of the slices' pin groups, and the top's global route has no overflow (`runs/top_route.rst`).
- Own scripts: scan-shift and four-state simulations, flat timing with insertion delay and skew across the levels, the floorplan and scan check, and the target checks with their bad cases; `make signoff` runs them all.
- Sign-off feed points under the bump pads, and the sensor's current, for the top's IR analysis.

Open:

- Top: detailed routing with the banks on the M4 pitch, GDS and the full sign-off run in both modes; then flat timing, IR drop, the sensor supply drop and the routed sensor keep-out, four-state simulation and scan shift on the final netlists.
- Top timing after global routing, flow estimate on placement parasitics with both corners in one session: setup -494 ps on 121 endpoints, hold -544 ps on 4,603 endpoints at the fast corner. Part of it is the flow's own reading (scan inputs against port budgets with `scan_en` free, and the sensor's generated clock whose latency mixes the corners); sign-off, one corner at a time, has not judged it yet.
- Slice: the misses in `signoff/pending` (setup in the split recurrence, clock-pin slew on split leaves in `u_split`, data slew on 20 pins). The routed ECO (`make -f flow/Makefile slice-eco`, `flow/scripts/route_eco.tcl`) repairs such misses on sign-off's parasitics, but its router did not converge on the whole block, so `make signoff` leaves it out.
- The floorplan check reads the routed slice at 54.6% of its core (cells, taps and macros), outside its placed band of 53% +/- 1 (listed in `signoff/pending`).

Known weaknesses:

- The slice's mutant draw leaves survivors 24, 94, 97, 98 and 106, and the top's draw 3 and 5. The bars are met. Port logs of every bench run matched the unmutated design for each of them, and by reasoning (no formal proof was run) 24 and top 3 change nothing at the ports, 94 and top 5 change only which extent banks the split reads ahead, 97 changes only how long a fill waits behind faulted requests (449 against 509 cycles for a 256-extent fill), 98 shows only after a slice reset of one cycle, which the 32-cycle reset rule forbids, and 106 shows only in a bench of the slice alone, which the project does not have.
- About 8,200 of the top's cells are inverters after QN-only flops, which the kit's scan flop forces.
- The top has more cells than the 16,000 estimate, mostly the block-owner table (2,560 flops), the payload stations (3,267 flops) and the channel stations.

## Tools

The project needs the installed tools of the ASAP7 chip machine: OpenROAD and OpenROAD-flow-scripts (platform asap7), Yosys, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off.
Only a `signoff` verdict of SIGNOFF PASS counts as signed off.
`rumur` (Debian package) runs the protocol models with `make model`.

## Test

    make ci

runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice through global placement with its constraint, macro and supply checks, `signoff run --early` on both levels, and `scripts/check_floorplan.tcl` on the placed databases.
It is what `.ci/run` calls and took 14 minutes in a clean clone at 8 threads on cba15b8.

    make signoff

rebuilds both levels from the checkout to GDS, runs `signoff run` on both, and then the project's own scripts: `scripts/scan_shift.sh` (a pattern through every scan chain of the final netlists), `scripts/four_state.sh` (no control output unknown after reset), `scripts/flat_timing.tcl` (both levels flat with sign-off's parasitics, slow and fast corners, both modes, with insertion delay and skew across the levels), `scripts/check_floorplan.tcl` and `scripts/check_targets.tcl` (utilization, outline, channels, SLVT share, payload stages, routed sensor keep-out, sensor supply drop) on the routed databases.
It takes several hours, so it runs outside CI.
`make -f flow/Makefile targets-cases` shows each target check failing on its bad case in `tests/cases/`.

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.
