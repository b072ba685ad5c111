Ninth pass: the top built again after five RTL repairs
======================================================

The machine that held the eighth pass's databases was replaced, so this pass built both levels again from an empty ``build/``: the slice from its unchanged RTL and flow, the top from synthesis on the slice's final views, after five repairs of the top's RTL (952397a).
The top was routed once and finished without a routed ECO: the ECO and its route take longer than the rest of a working session, so ``top-final`` now ends with the flow's own fill, final report and GDS, and the ECO targets (``top-eco`` and its stages in ``flow/Makefile``) stay in the tree outside the build.
They last ran at 6761a2a, on the eighth pass's layout (``runs/eighth_pass.rst``).

The RTL repairs
---------------

Each repair has a bench test that fails on the RTL of 6761a2a and passes on 952397a (``signoff run signoff/mtt_top.toml --only lock,design,bench``, 16 of 16 items; ``coverage`` and ``mutants`` pass).

.. list-table::
   :header-rows: 1

   * - Test
     - Before the repair
     - Repair
   * - ``fill_retry``
     - 27 requests taken after the failed fill's last beat got ``FILL`` instead of a new fill, the latest 30 edges after it
     - the fill counts as failed from its first error beat, and no request parks on a failed fill
   * - ``fill_status``
     - ``STATUS`` read 0x0 49 cycles after the failing beat, and ``FILL_ERROR`` held the error again after a clear
     - ``FILL_ERROR`` and ``STATUS[2]`` are set when the fetch ends, at the edge where ``STATUS[0]`` falls (the third edge after the last beat)
   * - ``fill_faults``
     - a parked request with length 0 got ``FILL``, expected ``LENGTH``
     - the replay of a failed fill turns only ``OK`` entries into ``FILL``
   * - ``reset_ports``
     - a request was taken at the first edge after ``rst_n`` fell, in every trial
     - the four handshake outputs are gated by ``u_port_reset_sync``
   * - ``therm_reset``
     - ``therm_alarm`` changed 5.0 ns after a ``therm_clk`` rise
     - the alarm register drives the port and clears at the first sensor clock edge of a reset, and after 16 cycles of reset also asynchronously (for power-up)
   * - ``sensor_stop``
     - ``therm_alarm`` rose 261 cycles after a power-up in test mode
     - no sensor output is taken while ``test_mode`` is 1

With the lookup drain skipped on a failed fill, the first version of the repair sent a hit in lookup stage 2 to its dispatch station twice during the replay (7 of 35 ``fill_retry`` rounds); lookup dispatches are now held off the stations during any replay.
The protocol models follow the new miss control (c469b46): ``make model`` passes, with new checks and two new negative runs for the failed fill.
The four-state simulation passes on the top's synthesized netlist (``scripts/four_state.sh`` on ``1_2_yosys.v`` with the slice's final netlist, 399 cycles after reset), where the alarm register's asynchronous clear gives it a value while the sensor clock divider has none.

The slice
---------

``make -f flow/Makefile slice-final slice-eco slice-eco-repair slice-views`` (8 threads, unchanged RTL and flow) took 2 h 14 min beside CI and the bench runs: 66 minutes to GDS, 34 for the first ECO, 33 for the second (whose ``slack`` run on the first ECO's database already passed, 36 of 36 items) and one for the three views.
``signoff run signoff/mtt_slice.toml -j 3 --record`` (``build/signoff/mtt_slice``, 23 minutes beside the top's placement) reads SIGNOFF PASS, 28 checks passed, with the seventh pass's figures to the last digit: setup +2.2 ps at the slow corner, hold +8.6 ps at the fast corner, clock-pin slew 32.9 ps, port skew 26.4 ps, cell area 3,659.0 um2, 388,788 um of wire.

The top
-------

``make -f flow/Makefile top-place`` at 12 threads ran from synthesis on the slice's new views in 47 minutes, 38.6 of them in global placement (the eighth pass 30 at 8 threads); 46,297 cells placed (the eighth pass 46,763).
The clock tree (12 threads, 8 minutes) put the top's registers at 601.8 ps and the sensor clock's at 594.5 ps in the flow's estimate at the slow corner; its hold repair put in 6,101 buffers, then 6.
Global route (12 threads, 5 minutes): no overflow, 1,573,038 um (the eighth pass 1,563,452 um).
An OpenSTA reading of the globally routed database on placement parasitics (``scripts/timing_survey.tcl``, ``scan_en`` held low) read func setup -15.7 ps on one endpoint (``pld_in_valid`` into a payload station's clock-gate enable; the eighth pass -18.3 ps on the same kind of endpoint) and func hold met at the fast corner, so the detailed route was started.

The detailed route ran at 14 threads and took 1 h 37 min (violations 23,968, 4,155, 2,834, 56, 13, 8, 8 and 0); fill, the final report and the GDS followed in 3 minutes.

Sign-off
--------

``signoff run signoff/mtt_top.toml -j 12 --record`` (``build/signoff/mtt_top``, 952397a with the flow of d73d6e2, 32 minutes) reads SIGNOFF FAIL, 25 checks passed, among them ``routing``, ``drc``, ``lvs``, ``equiv``, ``rtl``, ``macros``, ``ir``, ``gatesim``, ``bench`` and ``mutants``; ``slack``, ``electrical`` and ``clocks`` are open under their pending rows, and ``crossings`` failed (5 of 8 items):

.. code-block:: text

   fail unlisted/func: 2 crossings with no [[crossing]] entry: u_port_reset_sync.sync_rst_n (clk) to u_reg_port.u_host_core_reset_sync.sync_rst_n (reg_clk)
   fail reset/rst_n: u_core_reset_sync.first_stage, u_core_reset_sync.sync_rst_n: matches no crossing that an earlier entry has not taken

Synthesis merged the core's reset synchronizer with the port handshakes' new one (equal registers, same clock and reset) and kept the name ``u_port_reset_sync``, so the netlist has one synchronizer where the RTL has two, and the four port gates hang on the core's reset net.
The ``[[crossing]]`` entries now name the merged registers, and ``signoff run --only crossings`` passes with them (8 of 8 items, ``build/signoff/mtt_top.crossings``).
A second whole run with them (``signoff run signoff/mtt_top.toml -j 10``, ``build/signoff/mtt_top.rerun``, 99dc4e4, 40 minutes beside CI) reads SIGNOFF OPEN, 27 checks passed, with ``slack``, ``electrical`` and ``clocks`` open under their pending rows at the same figures, and ``record`` passing against ``runs/signoff.csv``.
The gates' release path met the port budgets on that net (no output miss on the four ports).

.. list-table::
   :header-rows: 1

   * - Check
     - Eighth pass, before its ECO
     - Eighth pass, after its ECO
     - Ninth pass (no ECO)
   * - func setup (slow)
     - -73.5 ps, 25 endpoints
     - -24.4 ps, 5 endpoints
     - -96.8 ps, 50 endpoints (``u_miss_control.block[1]`` into ``u_miss_control.owner_index[3]``), TNS -2.22 ns
   * - output setup (slow)
     - -23.7 ps
     - -3.5 ps
     - -17.7 ps on 2 (``axi_araddr[51]``)
   * - func hold (fast)
     - -8.3 ps
     - -13.3 ps
     - -15.4 ps on 168 (``axi_rdata`` into the AXI reader's beat data)
   * - shift hold (slow)
     - -178.7 ps on 147
     - -58.1 ps on 31
     - -151.7 ps on 163 (``reg_wdata`` and ``reg_addr`` into the register port's command registers)
   * - data slew (slow; limit 0.32 ns)
     - not run
     - 0.473 ns on 9 pins
     - 0.991 ns on 1,784 pins
   * - port skew (slow; limit 50 ps func, 250 ps shift)
     - not run
     - 54.1 ps, 301.1 ps
     - 82.5 ps (``u_walker.u_fill_station.select[2]``), 278.6 ps
   * - clock-pin slew (typical; limit 60 ps)
     - not run
     - met
     - 160.1 ps on 3 pins (``scan_lockup_8_1/CLK``)

The worst slew pins lie on ``test_mode``'s net, which the flow leaves unbuffered because its SDC holds the port by case analysis: the repairs made ``test_mode`` a load of the sensor interface's alarm clear and capture logic (``_50447_/A`` at 0.977 ns), where before it reached only the test clock muxes.
The other 1,780 pins read up to 0.62 ns on placement buffers' loads (``place25558`` drives 110 pins), the kind of miss that the routed ECO's slew step took from 1,349 pins to 68 on the fourth build; the eighth pass did not measure slew before its ECO.
Static drop reads VDD 0.86% and VSS 1.31% (limit 1.5%); 33,507 logic cells, 9,001.5 um2 of cells, 68.3% of the core, 1,463,117 um of wire, 111,527 cells over both levels.

Own scripts
-----------

On the ninth pass's final netlists and sign-off runs:

- ``scripts/scan_shift.sh``: the slice passes (4 chains) and the top passes (16 chains, the longest 1,759).
- ``scripts/four_state.sh``: passes, control outputs known for 399 cycles after reset.
- ``scripts/flat_timing.tcl``: all four runs fail. func slow: setup -96.8 ps (TNS -2.24 ns), hold +16.1 ps. func fast: setup +141.2 ps, hold -13.4 ps. shift slow: hold -53.6 ps. shift fast: hold -41.6 ps. Skew across the levels 516.2 ps at the slow corner in func, from the registers' spread (209.4 to 725.6 ps at the top).
- ``make -f flow/Makefile slice-final-check slice-targets``: pass (utilization 54.1%, SLVT 13.6%).
- ``make -f flow/Makefile top-final-check top-targets``: pass (outline 686.34 x 343.98 um, plain channels 10.03 um, payload 3 stages on 1,089 bits, no shape in the sensor keep-out over 58,742 routed nets, SLVT 8.4%, sensor supply drop VDD 0.35% and VSS 0.33%).
- ``make boundary``: the slice-boundary table of the integration notes is written again from these runs.
- ``make own-cases``: every own script fails on its bad input (scan shift on a cut chain at both levels, four-state on a floating ``axi_arvalid``, flat timing without the slice's parasitics, the hand-off check, the boundary table writer).

Where this pass stands
----------------------

- The five RTL repairs are in the layout, and every functional check on it passes: bench, gate-level simulation, ``equiv``, ``rtl``, scan shift, four-state.
- Without a routed ECO the top is further from closure than the eighth pass after its ECO: setup -96.8 ps against -24.4 ps, and slew on 1,784 pins against 9. Setup, hold and the slew on placement buffers' loads are the kinds of miss that the ECO repaired before. The worst slew is on ``test_mode``'s net, to which the RTL repair added loads in the sensor interface.
- Next: a routed ECO on this layout's sign-off parasitics, with ``test_mode``'s net buffered; in the RTL, ``(* keep *)`` on the port handshakes' synchronizer if the ports are to keep a reset net of their own.

The layout picture ``runs/mtt_top_route.png`` is this pass's top (``make -f flow/Makefile top-route-image``).

CI (``.ci/run`` in a clean clone with an empty HOME) passed on c469b46 in 23.6 minutes and on 99dc4e4 in 29.7 minutes, both at the lowest priority beside other runs.
