Slice routed, second pass
=========================

The slice was taken from synthesis to GDS with ``make -f flow/Makefile slice-final`` at 8 threads on commit 5b77a8b, whose RTL selects every extent bank's row from registered state, with three flow changes later committed beside it: leaf clusters of at most 10 sinks within 20 um in the clock-tree hook, repair at a fifth below the slew and capacitance limits (``SLEW_MARGIN`` and ``CAP_MARGIN`` of 20), and the SRAM subtree added in rounds.
Synthesis to GDS took 68 minutes, 41 of them in detailed routing.
The figures are from ``signoff run signoff/mtt_slice.toml --record`` on that database.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass (``slice_route.rst``)
     - Second pass
   * - Cells placed, routed
     - 22,337, 26,738
     - 22,521, 27,082
   * - Cell area
     - 3,665.3 um2
     - 3,709.1 um2
   * - Setup, slow corner
     - -143.0 ps on the extent banks' address pins (flow extraction)
     - -61.0 ps, 174 endpoints, TNS -3.905 ns, on ``u_search.candidate_offset`` to ``u_search.result_base``
   * - Hold, fast corner
     - +1.2 ps
     - +5.8 ps
   * - Clock-pin slew, typical corner
     - 209 ps on 36 pins
     - 252 ps on 27 pins
   * - Port skew
     - not judged
     - 68 ps (limit 50) on ``u_fill.word[121]``
   * - Slew, slow corner
     - 0.405 ns on 13 pins
     - 0.338 ns on 4 pins (limit 0.32)
   * - Static IR drop
     - not judged
     - 0.34% (2.4 mV), against the slice's share of 0.5%
   * - Power, typical corner, bench workload
     - not judged
     - 57.8 mW, of which 56.3 mW in the SRAMs (estimate, typical-only SRAM views)

The extent banks' address paths now meet setup; the worst paths are the four-way compare into the result register, inside the search.
Sign-off passed 16 checks, among them gatesim, equiv, rtl, crossings, power, ir, parasitics, DRC and LVS, which the first pass could not judge.
Its misses are slack, clock slew and port skew, electrical slew, and two unread inputs of the slice (``disp_data[105]`` and ``test_mode``), which are now listed under ``[[allow]]`` with their reasons.

The clock-pin slew comes from small gated branches whose registers spread over 58 to 64 um on one buffer:

::

    span 58.104 u_search.result_extent[4]$_DFF_P_/CLK 252.1 clkbuf_1_1_0_u_search.result_clk/Y BUFx12_ASAP7_75t_R 16
    span 63.666 u_split.previous_end[11]$_DFF_P_/CLK 178.1 clkbuf_3_1__f_u_split.state_clk/Y BUFx12_ASAP7_75t_R 16

The leaf clusters set in the hook did not reach them, since the tree builder drives a branch of 16 sinks from one buffer at its first levels.
``flow/scripts/route_eco.tcl`` therefore splits every clock net whose sinks spread over more than 40 um between its buffer and a copy of it, and repairs slew, setup (with a margin of 50 ps) and hold on sign-off's parasitics of each corner, before routing the changed nets again.
On this database it split 19 leaves, inserted 68 buffers for slew and 211 for hold, resized 1,219 cells for setup and left 3,047 nets to route again.
Read on sign-off's parasitics in that session, slack was -61.0 ps for setup and +4.1 ps for hold, equal to sign-off's.

The slice pins were one wire wide on M3 and M5, which the top cannot reach on a mirrored slice (``top_clock_tree.rst``).
A third pass with pins three wire widths wide was routed with 0 violations, but the top could reach none of its clock pins.
Its routed ECO, read on sign-off's parasitics at -66.1 ps of setup and +9.5 ps of hold, split 22 clock leaves, inserted 92 buffers for slew and 237 for hold and resized 1,379 cells, and left 2,945 nets to route again.
The router then worked over the whole block, reached 13 violations after seven iterations and made no progress for 40 minutes, so the ECO was stopped; an ECO that routes only the changed nets is still open.
The pins are now all on M5, one wire wide and two tracks apart, and the slice was routed a fourth time from its floorplan's supply step (41 minutes to GDS at 8 threads, 0 router violations).
Its sign-off run (with ``--record``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass
   * - Cells routed, cell area
     - 26,417, 3,653.2 um2
   * - Setup, slow corner
     - -61.8 ps, 152 endpoints, TNS -3.261 ns, on ``u_search.candidate_offset`` to ``u_search.result_first_last``
   * - Hold, fast corner
     - +11.2 ps
   * - Clock-pin slew, typical corner
     - 112.5 ps on 26 pins
   * - Port skew
     - 54.8 ps (limit 50) on ``u_fill.last``
   * - Slew, slow corner
     - met
   * - Static IR drop
     - 0.32%
   * - Checks passed
     - 24, with slack and clocks open and no other miss

The scan-shift simulation passes on its final netlist (four chains of 1,021 to 1,022 flops, 55 s), and the target checks give 54.0% utilization and 9.3% SLVT.
The floorplan check on the routed database reads 54.5% (cells, taps and macros), outside its placed band of 53% +/- 1.
