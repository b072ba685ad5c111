Ninth pass: the top built again after five RTL repairs
=====================================================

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
