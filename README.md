# Twite-MTT

Twite-MTT is the memory-region translation subsystem of an RDMA NIC, with its thermal sensor interface, in ASAP7 at 1.0 GHz.
It takes one request per cycle (region key, 48-bit offset, byte length, tag), looks the key up in a 1,024-entry region-descriptor cache and dispatches it to one of four hardened slices, which search up to 2,048 extents each and emit 128-bit physical segments.
Misses fetch extent lists over an AXI4 read manager.
The top also carries three register stations of the NIC's 1,088-bit receive-payload bus.
The design has 46 SRAMs and is planned at about 112,000 cells.

The specification is in `doc/interface.rst` (ports, registers, translation, ordering, resets), the plan with its floorplan, clocking and budgets in `doc/plan.rst`, and the review of the plan in `doc/design_review.rst`.

No layout exists yet, so there is no layout picture.

## Status

The design is not signed off.
The specification, plan and review table, the RTL of both levels, the sensor views, the constraints of both levels in both modes, the slice and top flow scripts, the two Murphi models and a testbench in progress have landed.
Unit benches run outside the repository during development gave a hit latency of 16 cycles and a request and segment rate of 1.0 per cycle, but those benches are not part of the project, so no figure below is measured yet.
The testbench does not build yet, and this is listed in `signoff/pending`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock | 1.0 GHz | not measured | none |
| Hit latency | at most 18 cycles | not measured (16 planned) | none |
| Request and segment rate | at least 0.99 per cycle | not measured | none |
| Slice cells | 24,000 planned, ceiling 48,000 | not measured | none |
| Top cells | 16,000 planned, ceiling 32,000 | not measured | none |
| Slice utilization | 53% | not measured | none |
| Static IR drop | 1.5% top, 0.5% slice, 1% at the sensor | not measured | none |
| SLVT share | at most 25% | not measured | none |

No figure in this table comes from a recorded run yet.

| Item | State |
|---|---|
| Specification, plan, review table, sensor note | landed |
| RTL of slice and top, sensor views | landed, not yet run in the project testbench |
| Murphi models | landed, not run to completion, `make model` target not wired |
| Testbench and reference model | landed in progress, does not build |
| Constraints and flow | landed; slice placed once, top not run; no run record yet |
| Sign-off runs | lock, design and bench checks only; every miss is listed in `signoff/pending` |

## Tools

The project needs the installed tools of the ASAP7 chip machine: OpenROAD and OpenROAD-flow-scripts (platform asap7), Yosys, Verilator, Icarus Verilog, KLayout, and the `signoff` command, which is the project's sign-off.
Only a `signoff` verdict of SIGNOFF PASS counts as signed off.
`rumur` (Debian package) runs the protocol models.

## Test

    make ci

runs `signoff run --only lock,design,bench` on both levels, and is what `.ci/run` calls.
The global placement of the slice and `signoff run --early` are not yet part of it, because the flow has not landed.

`build/` is a link to a folder under `/var/cache`, made by hand and not committed.
