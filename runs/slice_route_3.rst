Slice routed, fifth pass
========================

The fourth pass (commit 5edba1a) missed setup by 61.8 ps in the search's four-way compare, with 111 ps of clock skew against the path:

::

    0.5254 ^ u_search.candidate_offset[13]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    1.4143 ^ u_search.result_first_last$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
    -0.0618   slack (VIOLATED)

On sign-off's slow parasitics the registers' latency ran from 396 to 514 ps.
Behind a clock gate the tree builder hangs single registers on its branch nets and leaves leaves of up to 16 registers over 30 um, and one such leaf read 3.7 kohm and 112 ps of slew.
The new step ``flow/scripts/clock_leaves.tcl``, sourced by the clock-tree hook at both levels, halves each leaf until it holds at most 10 registers within 25 um, gives early registers on branch nets a leaf buffer of their own, and puts buffers in front of each leaf whose mean latency lies more than half a buffer below the registers' mean.
The slice was taken again from its placed database of the fourth pass through clock tree, routing and GDS at 6 threads (about 55 minutes), and signed off with ``signoff run signoff/mtt_slice.toml --record``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth pass
     - Fifth pass
   * - Register latency, placement estimate, slow corner
     - 424 to 532 ps, mean 511
     - 498 to 538 ps, mean 520
   * - Setup, slow corner
     - -61.8 ps, 152 endpoints, TNS -3.261 ns
     - -68.9 ps, 173 endpoints, TNS -4.469 ns
   * - Hold, fast corner
     - +11.2 ps
     - +2.3 ps
   * - Clock-pin slew, typical corner
     - 112.5 ps on 26 pins
     - 82.8 ps on 16 pins
   * - Port skew, slow corner
     - 54.8 ps on one register (limit 50)
     - met
   * - Data slew, slow corner
     - met
     - 0.357 ns on 20 pins (limit 0.32)
   * - Cell area
     - 3,653.2 um2
     - 3,695.1 um2

The worst setup path has moved to the split stage's one-cycle recurrence (``u_split.next_extent`` to ``u_split.segment_word``), and the compare paths now meet.
The flow's own figure after global routing was +0.4 ps, so the flow still reads about 70 ps better than sign-off, and the leaves that remain over the slew limit are split leaves in ``u_split`` whose wires lie on M2 and M3.
The global router keeps leaf nets on the signal layers whatever its clock layer setting, so ``MTT_CLOCK_LAYERS`` moves only the tree's upper nets to M4 to M6.
The routed ECO that repairs setup, slew and hold on sign-off's parasitics was not run on this pass.
