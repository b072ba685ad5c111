Top clock tree and first global route
=====================================

The top was placed with the flow of commit 5b77a8b (48,713 cells, 67.9% utilization, WNS -42.1 ps after placement repair, on the views of the first routed slice) and its clock tree was built four times on that placed database, each run at 6 or 8 threads.
Figures are the flow's own, on placement parasitics at the slow corner.

Stock tree
----------

With the SRAMs and slices held back as in the slice, and the rest left to the tree builder, the registers' mean latency was 785 ps.
The clock path to the latest registers showed why:

::

     1.67   12.97   37.17  175.53 ^ delaybuf_129_clk/Y (BUFx12_ASAP7_75t_R)
     ... ten more delay buffers ...
     1.28   12.75   48.69  557.80 ^ clkbuf_regs_0_clk/Y (BUFx12_ASAP7_75t_R)
     ... sixteen delay buffers in front of the sensor clock gate ...
    1259.89 ^ delaybuf_41_clk/Y (BUFx12_ASAP7_75t_R)

The tree builder balances the 322 clock gates as macros by the latency behind them, and it finds no path to the registers behind the sensor's pulse clock (``CTS-0179``), so it delayed the sensor gate to about 1.4 ns.
With the sensor gate held back as well the latency stayed at 785 ps, and hold repair stopped at the resizer's buffer limit (``RSZ-0060``) after 12,190 buffers, with 6,736 endpoints missing hold.

Own trunk and H-tree
--------------------

``flow/mtt_top/clock_taps.tcl`` now builds a trunk from the port at the south channel mouth into the spine and a three-level H-tree along the free band above the spine's macros to eight nodes, each feeding a north and a south tap of its eighth of the spine (12 taps for 752 sinks, of which 328 are clock gates).
The tree builder works only on the 343 listed nets below the taps, with ``-no_insertion_delay``.
The slices, the SRAMs and the sensor gate are held back and get trunks of their own after the tree (``clock_tree.tcl``, ``sensor_clock.tcl`` and the SRAM subtree of ``cts_post.tcl``), each lengthened until it meets the registers' mean latency.

.. list-table::
   :header-rows: 1

   * - Run
     - Register latency
     - Slice registers (pin and view)
     - Hold endpoints missing
     - Hold buffers
   * - Stock tree
     - 785 ps
     - balanced by the tree builder
     - 6,736
     - 12,190, stopped (``RSZ-0060``)
   * - Own taps, the tree builder's insertion delay
     - 874 ps
     - 865 ps (522 + 343)
     - 6,668
     - stopped
   * - Own taps, ``-no_insertion_delay``, gated branches delayed to the 90th percentile
     - 953 ps
     - 947 ps (523 + 387, one delay buffer)
     - 5,895
     - 12,501, stopped (``RSZ-0060``)

The branch delays did not converge: after them the branches' mean latencies still spread from 888 to 1,169 ps, so that step was taken out again.
The setting now in the flow (own taps, ``-no_insertion_delay``, no branch delays) was run only as far as the SRAM subtree, at a register latency of 874 ps.
Of the 5,794 hold misses read on the tree before repair, 3,859 are data pins of registers that face a port or a macro (payload station 1 with 1,089, the walker's AXI registers with 867, the return stations with 885, the descriptor unit with 307, the ingress with 257), 1,933 are scan inputs and 2 are the sensor domain's reset synchronizer.
In this pass the top repairs setup only after the tree, and global routing repairs nothing (``SKIP_INCREMENTAL_REPAIR``), so that the hold misses are listed by sign-off rather than buried under buffers.
The spread of the gated branches, and the ports' hold budget against it, are the open clock work of the top.

Global route
------------

Global routing stopped in pin access:

::

    [ERROR DRT-0073] No access point for u_slice1/clk (mtt_slice).
    [ERROR DRT-0073] No access point for u_slice3/clk (mtt_slice).

The slice's pins were one wire wide, on the M3 and M5 tracks of the slice.
Mirrored in x (``MY`` and ``R180``), a pin at x lands at W - x, and the top's tracks (offsets 9 and 12 nm on pitches of 36 and 48 nm) then miss the M5 pins by 12 nm and the M3 pins by 18 nm.
No shift of the slice puts both layers on track, since that needs x = 18 (mod 36) and x = 36 (mod 48) at once.
Moved 12 nm west, the clock pin had access and ``disp_data[0]`` on M3 then had none; moved 60 nm west, the same.

Two remedies were tried with the top's pin access alone (``pin_access`` on the placed and clock-treed top, read from DEF with each slice abstract, about 20 seconds a trial):

.. list-table::
   :header-rows: 1

   * - Slice abstract
     - Pin access at the top
   * - Pins one wire wide on M3 and M5, obstruction over the whole block (first routed slice)
     - mirrored slices' M3 pins fail (``disp_data[0]``)
   * - Pins three wire widths wide, obstruction over the whole block (slice routed at 07:25)
     - every slice's clock pin fails, also in ``R0``
   * - The same, with the obstruction cut back to each pin
     - every slice's clock pin fails
   * - Pins one wire wide, each M3 pin moved to the nearest M5 track
     - complete, in all four orientations

The slice's pins are therefore all on M5, one wire wide and two tracks apart (73.8 um of the edge for 505 pins), and ``flow/mtt_top/floorplan.tcl`` moves each mirrored slice west until its clock pin is centred on an M5 track.
The slice was started again with those pins, and the top waits for its abstract.

Not run in these trials: global and detailed routing of the top, its sign-off and flat timing.
