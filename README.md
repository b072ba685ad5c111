# Twite-MTT

Twite-MTT is the memory-region translation subsystem of an RDMA NIC, with its thermal sensor interface, in ASAP7 at 1.0 GHz.
It takes one request per cycle (region key, 48-bit offset, byte length, tag), looks the key up in a 1,024-entry region-descriptor cache and dispatches it to one of four hardened slices, which search up to 2,048 extents each and emit physical segments.
Misses fetch extent lists over an AXI4 read manager.
The top also carries three register stations of the NIC's 1,088-bit receive-payload bus.
The design has 46 SRAMs.

![routed slice](runs/mtt_slice_route.png)

The specification is in `doc/interface.rst` (ports, registers, translation, ordering, resets), the plan with its floorplan, clocking and budgets in `doc/plan.rst`, the sensor note in `doc/sensor.rst`, the protocol models in `doc/protocol_model.rst`, and the review of the plan in `doc/design_review.rst`.

## Status

The design is not signed off.
The slice is routed and judged by a full sign-off run; the top is placed and its clock tree is built, but it is not yet routed.
Figures below are from runs of the flow at commit 5edba1a (the slice's fourth pass and the top's pin access) and at 5b77a8b (the top's clock-tree trials), each named in the last column, with records in `runs/` and the runs listed in `runs/runs.rst`.
Figures that rest on the slice's timing views or on the SRAMs' typical-only views are estimates.

RTL freeze is declared at commit 5b77a8b.
The slice die is 333.83 x 102.60 um (34,250.8 um2), and its cells and macros fill 54.0% of its core after routing.
The top die is 686.34 x 343.98 um (236,087 um2, 1.995:1), and its cells, taps and macros fill 67.8% of its core after placement.
Later RTL changes need a reason from a report, a review finding or a failing test, named in the commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit latency | at most 18 cycles | 16 cycles | bench run workload |
| Request and segment rate | at least 0.99 per cycle | 1.000 and 1.000 | bench run workload |
| Rate during a 256-extent fill | | 0.982 requests per cycle | bench run miss |
| Slice cells | 24,000 estimated | 26,417 routed, 3,653.2 um2 of cells (QUEUE_DEPTH 16) | `runs/slice_route_2.rst` |
| Top cells | 16,000 estimated, 32,000 planned in the limits | 35,433 synthesized, 48,713 placed | `runs/top_clock_tree.rst` |
| Slice utilization (cells and macros over the core) | 53% | 54.0% routed (53.3% placed) | `scripts/check_targets.tcl`, `runs/slice_route_2.rst` |
| Top outline | 2:1 | 686.34 x 343.98 um, 1.995:1 | `scripts/check_targets.tcl` on the placed top |
| Plain channels between slices | at most 12 um | 10.03 um (mirrored slices 12 nm west) | `scripts/check_targets.tcl` on the clock-treed top |
| Slice setup, slow corner | met | -61.8 ps, 152 endpoints, in the search's four-way compare | `runs/slice_route_2.rst` |
| Slice hold, fast corner | met | +11.2 ps | `runs/slice_route_2.rst` |
| Slice clock-pin slew, typical corner | at most 60 ps | 112.5 ps on 26 of 4,087 pins | `runs/slice_route_2.rst` |
| Slice static IR drop | 0.5% (the slice's share of 2%) | 0.32% | `runs/slice_route_2.rst` |
| SLVT share | at most 25% | slice 9.3% routed, top 3.7% after the clock tree | `runs/slice_route_2.rst`, `scripts/check_targets.tcl` |
| Top placed timing, slow corner | | WNS -26.6 ps after placement repair (flow of 9fc8a73, on the slice abstract of its third pass) | `runs/runs.rst` |
| Top clock tree | insertion delay and skew within the slice port budgets | register latency about 950 ps; 5,895 hold endpoints missing, unrepaired | `runs/top_clock_tree.rst` |
| Top IR drop, sensor supply drop, flat timing | 1.5%, 1%, met | not run: the top is not routed | |
| Payload register stages | exactly 3 | 3 on all 1,089 bits (clock-treed top) | `scripts/check_targets.tcl` |

## Done and open

Done:

- RTL of slice and top, frozen at 5b77a8b, with its specification, plan, review table, sensor views and protocol models.
- Testbench: twelve runs pass at both levels; mutants and coverage in CI (slice 100% of lines, 99.1% of branches).
- Slice: every macro address is selected from registered state; the slice is routed to GDS and run through the full sign-off, with every miss listed in `signoff/pending`.
- Slice pins on M5 alone, so that the top reaches them in all four orientations (checked with the top's pin access).
- Top: own trunk and H-tree to twelve register taps, trunks of their own for the slices, SRAMs and the sensor clock gate (`runs/top_clock_tree.rst`).
- Own scripts: scan-shift and four-state simulations, flat timing with insertion delay and skew across the levels, the floorplan and scan check, and the target checks with their bad cases; `make signoff` runs them all.
- Sign-off feed points under the bump pads, and the sensor's current, for the top's IR analysis.

Open:

- Top: global and detailed routing, GDS and the full sign-off run in both modes; then flat timing, IR drop and the sensor supply drop.
- Top clock: gated branches spread by about 280 ps, and 5,895 hold endpoints (port- and macro-facing registers and scan inputs) exceed what the resizer may add, so hold is not repaired at the top.
- Slice: the misses in `signoff/pending`. The routed ECO (`make -f flow/Makefile slice-eco`, `flow/scripts/route_eco.tcl`) repairs them on sign-off's parasitics, but its router did not converge on the whole block, so `make signoff` leaves it out.
- Four-state simulation and scan shift on the final netlists of the top.
- The floorplan check reads the routed slice at 54.5% of its core (cells, taps and macros), outside its placed band of 53% +/- 1 (listed in `signoff/pending`).

Known weaknesses:

- The slice's mutant draw leaves survivors 24, 94, 97, 98 and 106, and the top's draw 3 and 5; 94 and top 5 change only which extent banks the split reads ahead, which no port shows. The bars are met.
- About 8,200 of the top's cells are inverters after QN-only flops, which the kit's scan flop forces.
- The top has more cells than the 16,000 estimate, mostly the block-owner table (2,560 flops), the payload stations (3,267 flops) and the channel stations.

## Tools

The project needs the installed tools of the ASAP7 chip machine: OpenROAD and OpenROAD-flow-scripts (platform asap7), Yosys, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off.
Only a `signoff` verdict of SIGNOFF PASS counts as signed off.
`rumur` (Debian package) runs the protocol models with `make model`.

## Test

    make ci

runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice through global placement with its constraint, macro and supply checks, `signoff run --early` on both levels, and `scripts/check_floorplan.tcl` on the placed databases.
It is what `.ci/run` calls and took 17.5 minutes in a clean clone at 8 threads.

    make signoff

rebuilds both levels from the checkout to GDS, runs `signoff run` on both, and then the project's own scripts: `scripts/scan_shift.sh` (a pattern through every scan chain of the final netlists), `scripts/four_state.sh` (no control output unknown after reset), `scripts/flat_timing.tcl` (both levels flat with sign-off's parasitics, slow and fast corners, both modes, with insertion delay and skew across the levels), `scripts/check_floorplan.tcl` and `scripts/check_targets.tcl` (utilization, outline, channels, SLVT share, payload stages, routed sensor keep-out, sensor supply drop) on the routed databases.
It takes several hours, so it runs outside CI.
`make -f flow/Makefile targets-cases` shows each target check failing on its bad case in `tests/cases/`.

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.
