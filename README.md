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

The figures below are those of the twelfth pass's final layout (its judging finished; README and `signoff/pending` as at 94e21ea), the last top whose sign-off ran.
The thirteenth pass (`runs/thirteenth_pass.rst`) mends that layout's two misses in the flow and builds it again with `make signoff` from an empty `build/`:
- the sensor keep-out: every ECO route now seals the columns over the sensor's pins around the sensor's own nets and fails if another net stands over the sensor or its halo, and a new stage after the first route (`top-keepout`) routes any such net again with the columns sealed (9e51969; `tests/cases/keepout_seal.sh` in `make own-cases`);
- port skew on `fill_index[1]`: the closing ECO feeds a late register's leaf from higher up through a relay clock buffer of its own where the whole next level would take more setup than its registers can give (9e51969).
Its first layout with both mends (4318b5d's flow) had no other net over the sensor after the route of every signal net, and the closing ECO's own reading put port skew at +40.6 ps at most, but the machine was replaced while that layout's sign-off ran, before `clocks` had finished: neither mend is yet shown at sign-off.
Every stage after the flow's own now goes by content (f20a440, `flow/scripts/stage_stamp.sh`), so `make signoff` started again after a stop goes on from the stage that did not finish, and the judging after the build runs in two phases of steps side by side (c8c4443).
The rebuild on c8c4443 was started from an empty `build/` on 2026-12-29 (`runs/thirteenth_pass.rst`). The rebuilt slice signs off in a run of its own (SIGNOFF PASS, 29 checks, `lock` and `record` among them). The top's placement, global route and detailed route (0 violations, 1,476,019 um) equal the eleventh pass's. The rebuild then went through `top-keepout` (no other net over the sensor), the Vt ECO (the eleventh pass's figures) and the closing ECO's edit (port skew +40.6 ps at most in its own reading). When this was written it was in the closing ECO's route of every signal net, and nothing after that had run.
`make ci` fails on any rule that `make signoff` reaches and that is missing (`make build-rules`, 3cbc1a9).

The eleventh pass (`runs/eleventh_pass.rst`) built both levels again from an empty `build/` on a replaced machine, on the RTL of 0716dd2.
The slice is signed off: built with `make -f flow/Makefile slice-final slice-eco slice-eco-repair slice-views` at 8 threads, `signoff run signoff/mtt_slice.toml --record` reads SIGNOFF PASS, 28 checks passed (`build/signoff/mtt_slice`), with the seventh pass's figures to the last digit.
Run as one command from an empty `build/`, that chain wrote the slice's views from the placed slice (make reads the latest database when it starts); the pass's first top was stopped at its tree step, the views were written again from the routed slice, and `slice-views` now runs a make of its own (15260af).

The top is not signed off.
Its layout is the eleventh pass's (flow of 7340cb4: placed at 12 threads, tree step and global route at 12, detailed route at 14, then fill, final report, GDS and the Vt ECO of `top-vt-eco` at 8), taken through the closing ECO and the Vt swaps after it of the twelfth pass (`runs/twelfth_pass.rst`; `top-close-eco` and `top-close-vt`, `flow/scripts/close_eco.tcl` and `flow/scripts/vt_eco.tcl`, dadd2f9, 0df5fa6 and the commit that adds `top-close-vt`), which `top-final` now runs after the Vt ECO.
The tree step of 298bb7f, committed after that layout's tree step had run, was taken out again (273ef84), so `make` builds the tree step that built this layout.
The closing ECO worked on sign-off's parasitics of the eleventh pass's final layout: a far clock buffer moved to two command registers, clock buffers for `rlast` and three early groups of `araddr_line`, the fill station's late leaf and five of the register port's leaves in shift fed from higher up, repeaters and repair on the slew misses, and 363 hold buffers on 224 endpoints (a margin of 14 ps on the paths from the slices, which flat timing read 7.5 ps worse than the top alone); its incremental route stopped twice with DRT-1231 on pins of nets that it had not touched, so every signal net was routed again on the guides (2 h 5 min at 14 threads, 0 violations).
Its sign-off left two hold misses of the register port (-5.3 and -2.8 ps), launched by registers on the clock buffer that it had moved; `top-close-vt` took that buffer to its RVT twin (and 6 input buffers to RVT in the Vt ECO's hold round), with no wire change.
Its whole sign-off (`signoff run signoff/mtt_top.toml -j 13 --record`, started on c2c720c with the changes of 812ad75 to the flow not yet committed and `signoff/pending` as at c2c720c, `build/signoff/mtt_top`) reads SIGNOFF FAIL, 26 checks passed, among them `drc`, `lvs`, `routing`, `equiv`, `rtl`, `crossings`, `macros`, `gatesim`, `bench`, `mutants`, `levels` and `ir` (VDD 0.80%, VSS 1.31%); `slack` failed there only on its row in `signoff/pending`, under which no miss stood any more, and a slack run of its own after the row was taken out (`signoff run signoff/mtt_top.toml --only slack`, `build/signoff/mtt_top.slack`) passes: func setup +6.8 ps (`axi_arready` into `axi_arvalid`), output setup met, hold +2.6 ps in func and +3.6 ps in shift at the fast corner; `clocks` and `electrical` are open under their rows in `signoff/pending`.
Cell area 9,688.6 um2, 33,527 logic cells, 68.6% of the core, 1,472,686 um of wire, 308.8 mW (estimate).
Flat timing passes in all four runs: func slow setup +2.2 ps and hold +21.6 ps, func fast hold +3.4 ps, shift hold +41.9 ps slow and +7.5 ps fast.
On the final layout `scripts/scan_shift.sh` (16 chains, 28,466 scan flops), `scripts/four_state.sh` and the floorplan check pass, and `make boundary` wrote the integration notes' slice-boundary table from its sign-off runs; on the layout before the Vt swaps, which change no connection, `top-targets` fails on the sensor keep-out: 3 wire shapes of `net31110` on M1 to M5 inside it, the first at (268.03, 160.84) um, a net that the closing ECO did not touch and that its route of every signal net took through the keep-out, where the eleventh pass's route had none; the other top targets pass (SLVT 9.4%, sensor supply drop 0.35% and 0.33%).

Against the figures listed before the RTL repairs (the eighth pass after its routed ECO), at sign-off:

| Item | Listed before the repairs | Eleventh pass, final layout | Twelfth pass, after the closing ECO and its Vt swaps |
|---|---|---|---|
| func setup, slow | -24.4 ps on 5 endpoints | met, +3.7 ps | met, +6.8 ps |
| output setup | -3.5 ps on 1 | met | met |
| func hold, fast | -13.3 ps on 12 | -10.7 ps on 54, -0.4 ps on 1 at typical | met, +2.6 ps |
| shift hold | -58.1 ps on 31 (slow) | met slow, -10.7 ps on 54 fast | met, +3.6 ps fast |
| data slew (limit 0.32 ns) | 0.473 ns on 9 pins | 0.418 ns on 119 pins | 0.334 ns on 4 pins |
| port skew, func (limit 50 ps) | 54.1 ps | 82.9 ps on 2 | 57.0 ps on 1 (`fill_index[1]`) |
| port skew, shift (limit 250 ps) | 301.1 ps on 3 (`command_addr[3]`) | 260.4 ps on 3 | met, 249.3 ps |
| clock-pin slew (limit 60 ps) | met | 102.0 ps on 2 pins | met, 38.4 ps |
| flat timing | func setup -86.1 ps, func hold -1.9 ps, shift passes | func hold -18.2 ps, rest passes | passes in all four runs |

Every item is now at least as good as listed, and met, except port skew in func: 57.0 ps on `fill_index[1]` against the 54.1 ps listed, since the closing ECO could feed its leaf only one level higher within the setup of its SI path from `scan_in[13]`.
The earlier passes' tops, their routed ECOs and the ECO targets (`top-eco` and its stages, last run at 6761a2a on the eighth pass's layout, `runs/eighth_pass.rst`) stay in `flow/Makefile` outside the build.
Figures in the table that name earlier passes describe layouts that later passes replace.
Figures that rest on the slice's timing views, on the SRAMs' typical-only views or on estimated currents are estimates.

The top's RTL was repaired at 952397a (failed fills, faults parked on a failed fill, the port handshakes and `therm_alarm` at a core reset, and the sensor interface in test mode), with a bench test for each repair that fails on the RTL before it; the tenth pass (0716dd2) made the alarm register a scan flop again, with `therm_alarm` gated by a `clk` register for power-up, and `scripts/scan_shift.sh` fails on any register outside the reset synchronizers that is not a scan flop.
Every figure below that names `runs/ninth_pass.rst` comes from the ninth pass's build: RTL 952397a, flow of d73d6e2, sign-off configuration of 99dc4e4.

RTL freeze is declared at commit 5b77a8b.
The slice die is 333.83 x 102.60 um (34,250.8 um2), and its cells and macros fill 54.1% of its core after routing (`slice-targets` on the ninth pass's slice).
The top die is 686.34 x 343.98 um (236,087 um2, 1.995:1), and its cells and macros fill 68.3% of its core after routing (sign-off's figure on the ninth pass's top, `runs/ninth_pass.rst`).
Later RTL changes need a reason from a report, a review finding or a failing test, named in the commit.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Hit latency | at most 18 cycles | 16 cycles | bench run workload |
| Request and segment rate | at least 0.99 per cycle | 1.000 and 1.000 | bench run workload |
| Rate during a 256-extent fill | | 0.982 requests per cycle | bench run miss |
| Slice cells | 24,000 estimated | 20,836 synthesized, 3,659 um2 of cells routed (QUEUE_DEPTH 16) | sign-off, `runs/seventh_pass.rst`, the same in `runs/ninth_pass.rst` |
| Top cells | 16,000 estimated, 32,000 planned in the limits | 35,367 synthesized, 33,527 logic cells after routing (sign-off count, limit 48,000), 9,688.6 um2 of cells after the closing ECO (9,644.6 before it); 111,547 cells over both levels on the eleventh pass | sign-off, `runs/twelfth_pass.rst`, `runs/eleventh_pass.rst` |
| Slice utilization (cells and macros over the core) | 53% | 53.3% placed, judged there by the floorplan check; 54.5% routed | `scripts/check_floorplan.tcl`, `runs/seventh_pass.rst` |
| Top outline | 2:1 | 686.34 x 343.98 um, 1.995:1 | `scripts/check_targets.tcl` on the routed top, `runs/ninth_pass.rst` |
| Plain channels between slices | at most 12 um | 10.03 um (mirrored slices 12 nm west) | `scripts/check_targets.tcl` on the routed top, `runs/ninth_pass.rst` |
| Slice setup, slow corner | met | +2.2 ps (`u_search.candidate_offset[15]` into `u_search.result_multi`), after the two routed ECOs of `make` (the flow's own reading -83.6 ps before the first ECO's 408 Vt swaps) | sign-off, `runs/seventh_pass.rst`, the same in `runs/ninth_pass.rst` |
| Slice hold, fast corner | met | +8.6 ps | sign-off, `runs/seventh_pass.rst`, the same in `runs/ninth_pass.rst` |
| Slice clock-pin slew, typical corner | at most 60 ps | 32.9 ps (81.4 ps on 7 pins before the second ECO's leaf move) | sign-off, `runs/seventh_pass.rst`, the same in `runs/ninth_pass.rst` |
| Slice port skew | at most 50 ps | 26.4 ps at the slow corner | sign-off, `runs/seventh_pass.rst`, the same in `runs/ninth_pass.rst` |
| Slice data slew | at most 0.32 ns | 0.299 ns at the fast corner, 0.280 ns at the slow (0.360 ns on 18 pins before the second ECO's slew repair) | sign-off, `runs/seventh_pass.rst`, the same in `runs/ninth_pass.rst` |
| Slice static IR drop | 0.5% (the slice's share of 2%) | VDD 0.37%, VSS 0.27% (estimate: SRAM power from the limits) | sign-off, `runs/seventh_pass.rst`, the same in `runs/ninth_pass.rst` |
| Slice power, typical corner, bench workload | | 58.3 mW (estimate) | sign-off, `runs/seventh_pass.rst`, the same in `runs/ninth_pass.rst` |
| Top power, typical corner, bench workload | | 308.8 mW (estimate: typical-only SRAM views and the slices' Liberty) | sign-off, `runs/twelfth_pass.rst` |
| SLVT share | at most 25% | slice 13.6% (3,511 of 25,803 logic cells), top 9.4% (5,740 of 60,997), both routed | `scripts/check_targets.tcl`, `runs/eleventh_pass.rst` (slice), `runs/twelfth_pass.rst` (top) |
| Top clock tree, second pass | about 450 ps from the clock port to every register (closure target) | flow estimate, slow corner: top registers 563.3 ps, slice registers 567.5 ps (pins 277.5 to 285.3 ps), 6,049 hold buffers; not yet reached | `runs/second_pass.rst` |
| Top clock tree | insertion delay and skew within the slice port budgets | twelfth pass: port skew 57.0 ps on `clk` at the slow corner on 1 register (`fill_index[1]`, limit 50), 249.3 ps in shift (limit 250), clock-pin slew 38.4 ps (limit 60) | sign-off, `runs/twelfth_pass.rst` |
| Top global route | no overflow | eleventh pass: no overflow, 1,584,808 um | `runs/eleventh_pass.rst` |
| Top detailed route | no violations | twelfth pass: 0 router violations (the closing ECO's route of every signal net, 2 h 5 min at 14 threads); sign-off's `routing`, `drc` and `lvs` pass | sign-off, `runs/twelfth_pass.rst` |
| Top static IR drop | at most 1.5% | VDD 0.80%, VSS 1.31% (estimate) | sign-off, `runs/twelfth_pass.rst` |
| Sensor supply drop | at most 1% | VDD 0.35%, VSS 0.33% of 0.700 V | `scripts/check_targets.tcl` on sign-off's IR results, `runs/twelfth_pass.rst` |
| Payload register stages | exactly 3 | 3 on all 1,089 bits | `scripts/check_targets.tcl` on the routed top, `runs/ninth_pass.rst` |
| Sensor keep-out (cells and M1 to M5 wiring) | none inside | twelfth pass: 3 shapes of `net31110` inside (fails); none over 58,742 routed nets on the ninth pass | `scripts/check_targets.tcl` on the routed top, `runs/twelfth_pass.rst` |
| Top setup and hold at the clock tree, second pass | met | func setup -157.2 ps on `scan_in[8]` into a register-port SI pin and 4 endpoints within -19.3 ps, hold met; shift setup met, shift hold -30.7 ps (2 synchronizers), placement parasitics | `scripts/timing_survey.tcl`, `runs/second_pass.rst` |
| Top setup and hold at the clock tree, third build (b96c467) | met | func setup -19.0 ps on a scan input and 3 endpoints within -8.2 ps, func hold met, shift setup met, shift hold -17.3 and -4.2 ps (2 synchronizers), placement parasitics; global route without overflow | `scripts/timing_survey.tcl`, `runs/second_pass.rst` |
| Top setup and hold at global route, fourth build (1a34c5d) | met | func setup -15.3 ps on 16 endpoints, func hold met, shift setup met, shift hold -35.0 and -16.0 ps (2 synchronizers), placement parasitics; global route without overflow | `scripts/timing_survey.tcl`, `runs/fourth_pass.rst` |
| Top netlist against RTL and equivalence | pass | `rtl` and `equiv` pass on the routed top | sign-off, `runs/ninth_pass.rst` |
| Top setup and hold, sign-off | met | twelfth pass after its closing ECO and Vt swaps: met; func setup +6.8 ps, output setup met, hold +2.6 ps in func and +3.6 ps in shift at the fast corner | sign-off (`slack` run of its own), `runs/twelfth_pass.rst` |
| Flat timing, both levels | met | twelfth pass: met in all four runs (func slow setup +2.2 ps, hold +21.6 ps; func fast hold +3.4 ps; shift hold +41.9 and +7.5 ps) | `scripts/flat_timing.tcl`, `runs/twelfth_pass.rst` |
| Top data slew and capacitance | at most 0.32 ns, 23.04 fF (46.08 fF on some cells) | twelfth pass: 0.334 ns on 4 pins at the slow corner, none at typical or fast; no capacitance miss | sign-off, `runs/twelfth_pass.rst` |

## Done and open

Done:

- Twelfth pass (`runs/twelfth_pass.rst`): the closing ECO on the routed top (`top-close-eco`) and the Vt swaps after it (`top-close-vt`), run by `top-final` after the Vt ECO; on the eleventh pass's layout they took func and shift hold from -10.7 ps on 54 endpoints to met, slew from 119 pins to 4, port skew from 82.9 to 57.0 ps on 1 register, shift port skew and clock-pin slew to met, and flat timing to passing in all four runs.
- Eleventh pass (`runs/eleventh_pass.rst`): both levels from an empty `build/` on a replaced machine; the slice signs off again; the slice views made by a make of their own; the top's tree step gives `axi_rdata` hold delay (its hold misses gone), buffers nets over 130 um and gives registers on branch nets a leaf buffer; the Vt ECO ends with hold rounds to RVT; the top's func setup and output setup met at sign-off.
- Ninth pass (`runs/ninth_pass.rst`): five repairs of the top's RTL (952397a), each with a bench test that fails on the RTL before it (`fill_retry`, `fill_status`, `fill_faults`, `reset_ports`, `therm_reset`, `sensor_stop`); the protocol models follow the new miss control (c469b46); the interface and integration notes state the behaviour that now holds and close ten open points of the specification (eb13cea); the slice built again from an empty `build/` signs off with the seventh pass's figures.
- Tenth pass (`runs/tenth_pass.rst`): the alarm register a scan flop again, with `therm_alarm` gated by a `clk` register for power-up (bench, four-state); `scripts/scan_shift.sh` fails on any register outside the reset synchronizers that is not a scan flop, and on chains that hold fewer flops than the netlists (two new own cases); the top's flow repairs on estimates measured against sign-off's extraction of the ninth pass (fanout 32, slew margin 40%, `test_mode` buffered, setup repaired with `scan_en` low, shift hold delay for the register port, a clock buffer for each lockup latch on a long clock net).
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

- Slice signed off (`runs/fifth_pass.rst`): a second routed ECO sized the extent banks' read-data path on sign-off's parasitics (3 cells sized up, 4 to another flavour, 14 nets routed again); SIGNOFF PASS, 28 checks.

- Top's routed ECOs (`runs/fifth_pass.rst`, `runs/sixth_pass.rst`): three ECOs on sign-off's parasitics of the fourth build, the second and third each from the previous one's database with an incremental route, the third with its repairs' new nets estimated from placement and the port paths' repeater chains built again (`flow/scripts/eco_chains.tcl`); hold met in both modes, func setup -16.2 ps on one endpoint, output setup -21.9 ps, 68 slew pins, port skew met, flat timing passing in three of four runs, and `make handoff` passing on the second ECO's layout.

- Fourth build (`runs/fourth_pass.rst`): the top built again from synthesis with the AXI address registers on the free tree, the clock estimate calibrated against sign-off's SPEF (M5), clock gates moved to their registers, the delay cells barred from slew repair and short sensor pin openings; func hold, port skew, the `axi_araddr` output and the sensor keep-out closed, every target check passes, and the top's scan-shift bench passes within its new 60-minute limit.

- Eighth pass (`runs/eighth_pass.rst`): the descriptor unit's read-mux select in eight register copies (bench, coverage and mutants pass), the routed ECO's parasitics merged from sign-off's extraction and placement estimates with repeated repairs, and the top built again on the slice's final views through its ECO's edit.

- Seventh pass (`runs/seventh_pass.rst`): after the machine was replaced, the slice was built from an empty `build/` with `make` at its default 8 threads and signs off (SIGNOFF PASS, 29 checks), once its second ECO moved clock leaves and repaired slew on sign-off's parasitics; the top's sixth build was built again on its views, routed without violations and taken through its ECO's edit.

Open:

- `make signoff` has not yet run to its end from an empty `build/` on ac31179 or later: it takes about 10 hours, longer than a working session; since f20a440 it goes on from the stage that did not finish when started again in the same build folder (`runs/thirteenth_pass.rst` says how far the rebuild got).
- Top electrical: slew 0.334 ns on 4 pins at the slow corner (`u_desc_unit.read_bank[11]/SI`, `u_lookup.start_list_address[26]/D`).
- Top clocks: port skew 57.0 ps in func at the slow corner on `u_walker.u_fill_station.fill_index[1]` on the twelfth pass's layout (listed before the repairs at 54.1 ps), whose leaf could be fed only one level higher within the setup of its SI path from `scan_in[13]`. The relay mend (9e51969) has not yet been judged by sign-off on a layout.
- Sensor keep-out: on the twelfth pass's layout the closing ECO's route of every signal net put 3 wire shapes of `net31110` inside it (`top-targets` fails there). The seal (9e51969) held on the thirteenth pass's lost layout (FLW-982, and `tests/cases/keepout_seal.tcl` on its final database), where `top-targets` was not run.
- The closing ECO's next change: the clock-buffer moves before its readings, so that its hold rounds see them (they were put last while a signal 11 of the timer, which came from `find_timing_paths -from`, was blamed on them); on this layout `top-close-vt` took up the two hold misses that the late move left.
- Top port gates: synthesis merges the port handshakes' reset synchronizer with the core's, so the four gates hang on the core's reset net; the `[[crossing]]` entries name the merged registers, and `crossings` passes.
- The routed ECO (`top-eco`) is outside the build: on the eighth pass it took func setup from -73.5 to -24.4 ps and slew from an unmeasured count to 9 pins, but its edit and route take about 2.5 hours after the route, and its incremental route stops with DRT-1231 on untouched pins (`runs/eighth_pass.rst`). The closing ECO (`top-close-eco`, part of the build) now takes up the last misses on the routed database.
- Hand-off and the release run wait for a signed-off top.

Known weaknesses:

- The slice's mutant draw leaves survivors 24, 94, 97, 98 and 106, and the top's draw 3 (5 as well before the ninth pass's bench tests). The bars are met. Port logs of every bench run matched the unmutated design for each of them, and by reasoning (no formal proof was run) 24 and top 3 change nothing at the ports, 94 and top 5 change only which extent banks the split reads ahead, 97 changes only how long a fill waits behind faulted requests (449 against 509 cycles for a 256-extent fill), 98 shows only after a slice reset of one cycle, which the 32-cycle reset rule forbids, and 106 shows only in a bench of the slice alone, which the project does not have.
- The tenth pass's `flow/mtt_top/config.mk` had its date set back after an edit that only the clock tree step reads (the include of `flow/mtt_top/cts.mk`), so that the date-based stages did not start again from synthesis; `make` from an empty `build/` runs every stage from the committed files.
- The top's shift hold delays (`MTT_SHIFT_HOLD_PINS`, `MTT_SHIFT_HOLD_EXTRA`) are fixed lists and amounts taken from the ninth and tenth passes' surveys, not a repair in shift mode: the flow repairs hold in func only.
- The top's stages run at the thread counts that built its layout (`flow/Makefile`: synthesis to global route at `TOP_PLACE_THREADS` 12, the detailed routes and the stages after them at `TOP_ROUTE_THREADS` 14, the ECO edits, Vt swaps and their slack runs at `TOP_THREADS` 8; ac31179, where before every top stage ran at 8); the slice's stages run at 8 and repeated the seventh pass's slice exactly.
- `misses` in `flow/scripts/eco_procs.tcl` passes its margin to `find_timing_paths -slack_max` in seconds, which takes ps, so the Vt ECO's setup margin (10 ps) and hold target (3 ps) act as 0 ps, on the eleventh pass's layout too; the closing ECO passes ps. It is left so until the top is next built, since `make` must repeat the layout.
- The closing ECO's fresh load keeps the parasitics of every clock net whose connections stand, a moved buffer's output net among them, so its clock-pin slew and the hold into the moved buffer's registers rest on the old wire.
- The incremental route of an ECO's nets at the top stops with DRT-1231 on pins of nets that the ECO did not touch (12 and 80 minutes into the twelfth pass's closing ECO); `top-close-eco` therefore routes every signal net again on the guides, about as long as the first route.
- The routed ECO's estimates of the nets it makes are placement estimates: probes on the seventh pass's ECO read no slew miss where sign-off read 73 pins after the route (repeaters at the sensor keep-out's edge, `runs/eighth_pass.rst`).
- The flow's own stages (ORFS, from synthesis to the first route's fill and GDS) go by file dates, so a change that leaves a script's content as it was (or a comment) reruns the stages after it; the stages after them go by content (f20a440), but their key holds the whole of `flow/`, `scripts/`, `constraints/`, `views/` and the sign-off settings, so any edit there runs every ECO stage again, and a first route run again clears them all even if its result is the same.
- `top-keepout`'s branch that routes an intruding net again has not run on a layout: no first route so far has put another net over the sensor (FLW-983 on the thirteenth pass).
- `make signoff` from an empty `build/` takes longer than a working session: the stage times of the eleventh to thirteenth passes add up to about 10 hours (the slice 2 h 7 min to 2 h 34 min, the top to GDS about 3 h 50 min, its Vt ECO about 10 minutes, the closing ECO about 3.5 hours with its route of every signal net, the Vt swaps after it about 11 minutes, then the judging, which ran step by step for about 1.5 hours before c8c4443). It is shown to its end only by starting it again after a stop. The routed ECO (`top-eco`) stays outside the build.
- About 8,200 of the top's cells are inverters after QN-only flops, which the kit's scan flop forces.
- The top has more cells than the 16,000 estimate, mostly the block-owner table (2,560 flops), the payload stations (3,267 flops) and the channel stations.

## Tools

The project needs the installed tools of the ASAP7 chip machine: OpenROAD and OpenROAD-flow-scripts (platform asap7), Yosys, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off.
Only a `signoff` verdict of SIGNOFF PASS counts as signed off.
`rumur` (Debian package) runs the protocol models with `make model`.

## Test

    make ci

runs `make build-rules` (a dry run, `make -n -B`, of every make that `make signoff` reaches, which fails on a target without a rule or without a recipe) and its bad case `tests/cases/build_rules_missing.sh`, the case of the stages' content records `tests/cases/stage_stamp.sh`, then `signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice through global placement with its constraint, macro and supply checks, `signoff run --early` on both levels, and `scripts/check_floorplan.tcl` on the placed databases.
It ends with `make model` (the protocol models on rumur, which `.ci/run` installs), is what `.ci/run` calls, and passed in 23 min in a clean clone with an empty HOME on c8c4443, at the lowest priority beside the slice's 8-thread build (22 min on 4318b5d), in 24.6 min in a clean clone with an empty HOME on 3cbc1a9, at the lowest priority beside the slice's 8-thread build, in 30.0 min in a clean clone with an empty HOME on dadd2f9, at the lowest priority beside the closing ECO's 12-thread route, in 22.1 min on ea566e1 beside the top's own cases, and earlier in 23.2 min on 0cc8d6a beside the slice's 8-thread build and in 29.7 min in a clean clone with an empty HOME on 99dc4e4, at the lowest priority beside a whole sign-off run of the top and `make own-cases` (23.6 min on c469b46 beside the slice's 8-thread build, 30 min on 9a5de19 beside the top's 13-thread detailed route, 16 min on 6411101 with the machine to itself).

    make signoff

rebuilds both levels from the checkout to GDS (stages after the flow's own are not run again while the content of their inputs stands), runs `signoff run` on both beside the simulations and final checks, and then the project's own scripts that read the sign-off runs: `scripts/scan_shift.sh` (a pattern through every scan chain of the final netlists), `scripts/four_state.sh` (no control output unknown after reset), `scripts/flat_timing.tcl` (both levels flat with sign-off's parasitics, slow and fast corners, both modes, with insertion delay and skew across the levels), `scripts/check_floorplan.tcl` and `scripts/check_targets.tcl` (utilization, outline, channels, SLVT share, payload stages, routed sensor keep-out, sensor supply drop) on the routed databases.
It takes about 10 hours, so it runs outside CI.
`make -f flow/Makefile targets-cases` shows each target check failing on its bad case in `tests/cases/`, and `make own-cases` does the same for the scan-shift, four-state and flat-timing scripts.

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.
