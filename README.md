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
The slice was rebuilt from an empty `build/`, taken through its routed ECO and run through sign-off on commit 35543db: SIGNOFF OPEN, 28 checks passed, `slack` open at -17.7 ps on two endpoints of the split stage's recurrence (`runs/second_pass.rst`).
The top's third build (placed on the slice's final views, b96c467) was routed, judged by sign-off, taken through a routed ECO on sign-off's own parasitics and routed again in full, and judged by a whole sign-off run on the result (`build/signoff/mtt_top`, flow of commit 13830c3, record `runs/third_pass.rst`).
On that layout `routing`, `lvs`, `macros`, `equiv`, `rtl` and `ir` pass for the first time on a finished top, and the sensor's supply drop and clock-pin slew are met; `slack`, `clocks`, `electrical` and `drc` stay open (see the table and `signoff/pending`), as do the sensor keep-out and flat timing in `func`; flat timing in `shift` passes.
The whole run's verdict was SIGNOFF FAIL, only on pending rows that nothing failed under any more; with those rows removed the seven checks pass in a rerun (`--only`, `build/signoff/mtt_top_recheck`), and no whole run with the renewed list has been made.
A change that takes the AXI read address registers off their clock gate brought the port registers beyond the 50 ps port-skew bar from 55 to 1 at the clock tree (placement estimates); it waits for the next build (`runs/third_pass.rst`).
Figures in the table that name `runs/full_pass.rst` are from the first full pass (commit b599964) and describe layouts that later passes replace.
Figures that rest on the slice's timing views, on the SRAMs' typical-only views or on estimated currents are estimates.

RTL freeze is declared at commit 5b77a8b.
The slice die is 333.83 x 102.60 um (34,250.8 um2), and its cells and macros fill 54.2% of its core after routing.
The top die is 686.34 x 343.98 um (236,087 um2, 1.995:1), and its cells and macros fill 68.3% of its core after routing (sign-off's figure on the third pass, `runs/third_pass.rst`; 67.7% with taps after placement in the first pass).
Later RTL changes need a reason from a report, a review finding or a failing test, named in the commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit latency | at most 18 cycles | 16 cycles | bench run workload |
| Request and segment rate | at least 0.99 per cycle | 1.000 and 1.000 | bench run workload |
| Rate during a 256-extent fill | | 0.982 requests per cycle | bench run miss |
| Slice cells | 24,000 estimated | 20,836 synthesized, 3,608.7 um2 of cells routed (QUEUE_DEPTH 16) | sign-off, `runs/second_pass.rst` |
| Top cells | 16,000 estimated, 32,000 planned in the limits | 35,422 synthesized, 33,565 logic cells after routing (sign-off count, limit 48,000), 56,739 placed with the hold buffers, 8,956.2 um2; about 111,000 cells over both levels | sign-off, `runs/third_pass.rst` |
| Slice utilization (cells and macros over the core) | 53% | 53.3% placed, judged there by the floorplan check; 54.3% routed | `scripts/check_floorplan.tcl`, `runs/second_pass.rst` |
| Top outline | 2:1 | 686.34 x 343.98 um, 1.995:1 | `scripts/check_targets.tcl` on the routed top, `runs/third_pass.rst` |
| Plain channels between slices | at most 12 um | 10.03 um (mirrored slices 12 nm west) | `scripts/check_targets.tcl` on the routed top, `runs/third_pass.rst` |
| Slice setup, slow corner | met | -17.7 ps, 2 endpoints (TNS -25.1 ps), in the split stage's recurrence, after the routed ECO (first pass -68.9 ps, 173 endpoints) | sign-off, `runs/second_pass.rst` |
| Slice hold, fast corner | met | +10.3 ps | sign-off, `runs/second_pass.rst` |
| Slice clock-pin slew, typical corner | at most 60 ps | 53.2 ps (first pass 82.8 ps on 16 pins) | sign-off, `runs/second_pass.rst` |
| Slice port skew | at most 50 ps | 29.1 ps at the slow corner | sign-off, `runs/second_pass.rst` |
| Slice data slew | at most 0.32 ns | 0.312 ns at the slow corner (first pass 0.357 ns on 20 pins) | sign-off, `runs/second_pass.rst` |
| Slice static IR drop | 0.5% (the slice's share of 2%) | VDD 0.37%, VSS 0.28% (estimate: SRAM power from the limits) | sign-off, `runs/second_pass.rst` |
| Slice power, typical corner, bench workload | | 58.2 mW (estimate) | sign-off, `runs/second_pass.rst` |
| Top power, typical corner, bench workload | | 304.1 mW (estimate: typical-only SRAM views and the slices' Liberty) | sign-off, `runs/third_pass.rst` |
| SLVT share | at most 25% | slice 8.4% (`runs/full_pass.rst`), top 8.5%, both routed | `scripts/check_targets.tcl`, `runs/third_pass.rst` |
| Top clock tree, second pass | about 450 ps from the clock port to every register (closure target) | flow estimate, slow corner: top registers 563.3 ps, slice registers 567.5 ps (pins 277.5 to 285.3 ps), 6,049 hold buffers; not yet reached | `runs/second_pass.rst` |
| Top clock tree | insertion delay and skew within the slice port budgets | flat, slow corner: top registers 639.3 ps mean, slice copies 11.9 to 30.7 ps ahead of it (plan: 160 ps); sign-off port skew 179.6 ps on 64 of 3,145 port registers (limit 50), clock-pin slew met | `scripts/flat_timing.tcl`, sign-off, `runs/third_pass.rst` |
| Top global route | no overflow | second pass: 0 gcells over capacity after 5 extra iterations, 1,555,161 um | `runs/second_pass.rst` |
| Top detailed route | no violations | 0 router violations after the ECO's full route (2 h 7 min at 12 threads); sign-off's `routing`, `drc` and `lvs` pass | sign-off, `runs/third_pass.rst` |
| Top static IR drop | at most 1.5% | VDD 0.91%, VSS 1.31% (worst inside `u_slice2`) | sign-off, `runs/third_pass.rst` |
| Sensor supply drop | at most 1% | VDD 0.35%, VSS 0.33% of 0.700 V | `scripts/check_targets.tcl` on sign-off's IR results, `runs/third_pass.rst` |
| Payload register stages | exactly 3 | 3 on all 1,089 bits | `scripts/check_targets.tcl` on the routed top, `runs/third_pass.rst` |
| Sensor keep-out (cells and M1 to M5 wiring) | none inside | 47 wire shapes of other nets on M1 to M5 inside, through the open columns over the sensor's pins | `scripts/check_targets.tcl` on the routed top, `runs/third_pass.rst` |
| Top setup and hold at the clock tree, second pass | met | func setup -157.2 ps on `scan_in[8]` into a register-port SI pin and 4 endpoints within -19.3 ps, hold met; shift setup met, shift hold -30.7 ps (2 synchronizers), placement parasitics | `scripts/timing_survey.tcl`, `runs/second_pass.rst` |
| Top setup and hold at the clock tree, third build (b96c467) | met | func setup -19.0 ps on a scan input and 3 endpoints within -8.2 ps, func hold met, shift setup met, shift hold -17.3 and -4.2 ps (2 synchronizers), placement parasitics; global route without overflow | `scripts/timing_survey.tcl`, `runs/second_pass.rst` |
| Top netlist against RTL and equivalence | pass | `rtl` and `equiv` pass on the routed top | sign-off, `runs/third_pass.rst` |
| Top setup and hold, sign-off | met | func setup -258.3 ps (102 endpoints, input `req_data[21]`), output setup -301.7 ps (`axi_araddr`, 58), hold -101.0 ps slow and -64.2 ps fast (fill buffer read data into `read_hold0`), the same hold misses in shift | sign-off, `runs/third_pass.rst` |
| Flat timing, both levels | met | func setup -318.7 ps, hold -101.0 ps (slow) and -64.2 ps (fast); shift passes (hold +38.0 and +6.5 ps) | `scripts/flat_timing.tcl`, `runs/third_pass.rst` |
| Top data slew and capacitance | at most 0.32 ns, 23.04 fF | 0.792 ns on 632 pins, 33.8 fF on 61 pins, slow corner | sign-off, `runs/third_pass.rst` |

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
- Second pass: clock trees on SLVT buffers with long trunk stages (top registers 563 ps against 913 ps), slices' scan inputs gated by `scan_en` so that `rtl` and `equiv` pass on the top's clock-tree database, scan input buffers, shift constraints for the resets, a new supply grid, a routed slice ECO (Vt swaps and clock leaf moves), the die-area goals in the limits, `make handoff` with its check, `doc/integration.rst` and the one-page sensor note (`runs/second_pass.rst`).
- First full pass of both levels from an empty `build/`: routed databases, GDS, full sign-off runs in func and shift, flat timing, scan shift (4 and 16 chains), four-state simulation and the target checks on the routed top, each own script also seen failing on a bad input (`make own-cases`); the top's crossings, latches, constant outputs and unread inputs listed in its sign-off configuration.

- Third pass (`runs/third_pass.rst`): the top routed on the slice's final views, a routed ECO on sign-off's own parasitics run as stages (`flow/scripts/routed_eco.tcl`, `eco_route.tcl`), the GDS merge fixed so that the slice is drawn as in its own GDS (`flow/scripts/gds_cells.py`); on that layout `routing`, `drc`, `lvs`, `macros`, `equiv`, `rtl` and `ir` pass, the sensor's supply drop and the clock-pin slew are met, and flat timing passes in `shift`. The slice-boundary table of `doc/integration.rst` is generated by `make boundary`.

Open:

- Top timing (`signoff/pending`): func setup -258.3 ps at the request inputs, output setup -301.7 ps at `axi_araddr`, hold -101.0 ps (slow) and -64.2 ps (fast) from the fill buffers' read data into `read_hold0`; the capturing registers sit behind a clock gate whose branch reads 888 ps against 570 ps at the fill buffer, 53 ps later than before the ECO's full route, so the next ECO keeps the clock wires and the gated branches need balancing at the clock-tree step. Flat timing in `func` fails on the same paths.
- Top clocks: port skew 179.6 ps on the AXI address registers behind their clock gate; the change that puts them on the free tree (55 to 1 port registers over the bar at the clock tree) waits for the next build of the top. The aim of about 450 ps of insertion delay is not reached (639 ps mean in flat timing, slow corner).
- Top electrical: data slew 0.792 ns on 632 pins and 61 pins over the capacitance limit, on the ECO's repair buffers, not yet traced.
- Sensor keep-out: 47 shapes of other nets pass through the open columns over the sensor's pins; those columns need closing to other nets.
- `scripts/scan_shift.sh` on the third pass's top fails by its own 20-minute simulation limit; the same bench run by hand passed in 18 min 24 s (16 chains), so the limit needs raising (`runs/third_pass.rst`).
- Slice: setup -17.7 ps on two endpoints of the split recurrence (three attempts in `runs/second_pass.rst`).
- Hand-off and release: `make handoff` has not been run on a signed-off layout; the release run.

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
It ends with `make model` (the protocol models on rumur, which `.ci/run` installs), is what `.ci/run` calls, and passed in 22 min 29 s in a clean clone with an empty HOME on 4276a8b, while a sign-off run of the top shared the machine.

    make signoff

rebuilds both levels from the checkout to GDS, runs `signoff run` on both, and then the project's own scripts: `scripts/scan_shift.sh` (a pattern through every scan chain of the final netlists), `scripts/four_state.sh` (no control output unknown after reset), `scripts/flat_timing.tcl` (both levels flat with sign-off's parasitics, slow and fast corners, both modes, with insertion delay and skew across the levels), `scripts/check_floorplan.tcl` and `scripts/check_targets.tcl` (utilization, outline, channels, SLVT share, payload stages, routed sensor keep-out, sensor supply drop) on the routed databases.
It takes several hours, so it runs outside CI.
`make -f flow/Makefile targets-cases` shows each target check failing on its bad case in `tests/cases/`, and `make own-cases` does the same for the scan-shift, four-state and flat-timing scripts.

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.
