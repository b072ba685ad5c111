Slice placed timing
===================

The first placement of the slice (commit 1108e96, depth 8) missed setup by 279 ps at the slow corner with ideal clocks.
All of the worst endpoints were extent-bank address pins and the search's ``bank_ok`` flags.

::

   u_search.bank_ok[1]$_SDFFE_PP1P_/D (SDFHx1_ASAP7_75t_R)  931.32 1210.15 -278.83 (VIOLATED)
   g_extent_bank[2].u_bank.u_macro/addr_in[6] (fakeram_256x128)  920.00 1174.69 -254.69 (VIOLATED)

Cause
-----

The fill arbiter decided a non-forced write from the same cycle's search advance and split read, and the split decoded its bank from the read address after the take and emit mux.
The path ran from the output stage's accept through the split's emit, the read-address increment, the bank decode, the fill arbiter and the write select into every bank's address mux, and on to banks up to 200 um away along the slice's outer edge.

Fixes
-----

- Commit 2f7c52a: the arbiter's busy flags are taken from registered stage state, and a bank write also waits while the split may read (``split_busy``, or a multi-extent result waiting). The split decodes its bank selects before the mux.
- Commit 2eb4b93: the forced fill write is registered a cycle ahead, and the four-way compare picks its extent with a one-hot select instead of a decoded index.

The arbiter is more conservative than before, but a fill write is still forced after 15 cycles of waiting, so fills keep their bound.

Results
-------

``make -f flow/Makefile slice-place``, then ORFS ``place_repair_timing`` on the detailed placement, with 4 threads.
Slack is at the slow corner for setup and the fast corner for hold, with ideal clocks, scan flops and clock gates in, 30 ps setup uncertainty and 5% derates (10% on the SRAMs).

.. list-table::
   :header-rows: 1

   * - Commit
     - Depth
     - Placed cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - After placement repair
   * - 1108e96
     - 8
     - 19,785
     - 52.2%
     - -278.8
     - -7,659.7
     - -6.3
     - +0.5 ps setup
   * - 2f7c52a
     - 16
     - 22,880
     - 53.6%
     - -133.7
     - -6,145.5
     - -9.2
     - not run
   * - 2eb4b93
     - 16
     - 22,464
     - 53.5%
     - -187.1
     - -11,144.4
     - -9.1
     - +0.6 ps setup, +3.1 ps hold, 237 cells resized, 5 buffers added

The placement of 2eb4b93 came out worse before repair than that of 2f7c52a, with the worst path again from the split's ``next_extent`` through the bank select to the farthest bank's address pins, about 250 ps of it in wire and repeaters.
Placement repair closes it with sizing and VT swaps, so the slack after repair is the figure that the slice's closure rests on.
The margin is small, and the clock tree and routing will take some of it, so the path stays on the watch list: if it fails after routing, the fix is to register each bank's address next to the bank and read one cycle earlier.

Not checked in these runs: clock tree, routing, parasitics from extraction, and the shift mode.
