# Twite-MTT

Twite-MTT is the memory-region translation subsystem of an RDMA NIC, with its thermal sensor interface, in ASAP7 at 1.0 GHz.
It takes one request per cycle (region key, 48-bit offset, byte length, tag), looks the key up in a 1,024-entry region-descriptor cache and dispatches it to one of four hardened slices, which search up to 2,048 extents each and emit physical segments.
Misses fetch extent lists over an AXI4 read manager.
The top also carries three register stations of the NIC's 1,088-bit receive-payload bus.
The design has 46 SRAMs.

![placed top](runs/mtt_top_place.png)

The specification is in `doc/interface.rst` (ports, registers, translation, ordering, resets), the plan with its floorplan, clocking and budgets in `doc/plan.rst`, the sensor note in `doc/sensor.rst`, the protocol models in `doc/protocol_model.rst`, and the review of the plan in `doc/design_review.rst`.

## Status

The design is not signed off.
Figures below are from runs of the flow and testbench of commit dc1886e, each named in the last column, with records in `runs/`.
Runs are listed in `runs/runs.rst`.
Figures that rest on the slice's placed abstract or on the SRAMs' typical-only views are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit latency | at most 18 cycles | 16 cycles | bench run workload |
| Request and segment rate | at least 0.99 per cycle | 1.000 and 1.000 | bench run workload |
| Rate during a 256-extent fill | | 0.982 requests per cycle | bench run miss |
| Slice cells | 24,000 estimated | 20,381 synthesized, 22,337 placed, 26,738 routed with hold buffers (QUEUE_DEPTH 16) | `runs/slice_queue_depth.rst`, `runs/slice_route.rst` |
| Top cells | 16,000 estimated, 32,000 planned in the limits | 35,433 synthesized, 47,455 placed | `runs/top_place.rst` |
| Slice utilization | 53% | 53.2% placed | `runs/slice_clock_tree.rst` (make flow) |
| Slice placed timing, slow corner | WNS no worse than -50 ps | -3.4 ps after placement repair | `runs/runs.rst` |
| Top placed timing, slow corner | WNS no worse than -50 ps | -24.6 ps, on scan_out ports only (estimate, slice views) | `runs/top_place.rst` |
| SLVT share | at most 25% | slice 8.3% routed, top 2.9% placed | `runs/slice_route.rst`, `runs/top_place.rst` |
| Static IR drop | 1.5% top, 0.5% slice, 1% at the sensor | not measured | |
| Slice routed timing, 1.0 GHz | setup and hold met | setup -143.0 ps slow, hold +1.2 ps fast (flow extraction) | `runs/slice_route.rst` |
| Slice routing | no violation | 0 router violations, GDS streamed | `runs/slice_route.rst` |

| Item | State |
|---|---|
| Specification, plan, review table, sensor note, protocol models | landed |
| RTL of slice and top, sensor views | landed |
| Testbench | twelve runs pass at both levels, with mutants in CI |
| Constraints and flow | both levels placed at full size; the slice routed to GDS; the top's clock tree not yet run |
| Scan | four chains in each slice, sixteen at the top with lockup latches, stitched in the placed top; `scripts/scan_shift.sh` passes on the stitched netlists |
| Sign-off runs | lock, design, bench and mutants, then the slice through global placement with its checks, `signoff --early` on both levels and the floorplan and scan check, in CI; one full run of the slice on its routed database passed 16 checks, DRC, LVS, routing, power grid, macros and coverage among them, and every miss is in `signoff/pending` |

Known weaknesses:

- The slice's mutant draw leaves four survivors (22, 97, 98 and 105) that change nothing visible at the top's ports, and the top's draw leaves survivor 3. The bars are met.
- About 8,200 of the top's cells are inverters after QN-only flops, which the kit's scan flop forces.
- The routed slice misses setup by 143 ps on the extent banks' address pins (`runs/slice_route.rst`).
- The slice's clock tree needs about 3,600 hold buffers, which the chain order by clock branch should cut; that order is not yet in a routed run.
- The top has more cells than the 16,000 estimate, mostly the block-owner table (2,560 flops), the payload stations (3,267 flops) and the channel stations.

## Tools

The project needs the installed tools of the ASAP7 chip machine: OpenROAD and OpenROAD-flow-scripts (platform asap7), Yosys, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off.
Only a `signoff` verdict of SIGNOFF PASS counts as signed off.
`rumur` (Debian package) runs the protocol models with `make model`.

## Test

    make ci

runs `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice through global placement with its constraint, macro and supply checks, `signoff run --early` on both levels, and `scripts/check_floorplan.tcl` on the placed databases.
It is what `.ci/run` calls and takes about 15 minutes at 8 threads.

Own scripts outside CI: `scripts/scan_shift.sh` (scan-shift simulation), `scripts/four_state.sh` (four-state simulation of the netlists after reset) and `scripts/flat_timing.tcl` (flat timing of both levels from sign-off's netlists and parasitics, not yet run).

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.
