Top placement
=============

The top was taken through detailed placement with ``make`` on the flow of commit dc1886e (8 threads), on the slice's views written from its clock-tree database (``make -f flow/Makefile slice-views``).
The four slices stand in R0, MY, MX and R180, the descriptor banks in facing pairs at the spine centre, the fill buffers and walker at the east end, and the payload stations as fenced columns across the spine.
Scan flops are swapped in after the floorplan and the sixteen chains are stitched after global placement (``flow/scripts/scan_stitch_top.tcl``).
Slack is at the slow corner with ideal clocks, after the placement repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 35,433
   * - Placed cells (without taps and fill)
     - 47,455, cell area 7,757.7 um2
   * - Utilization of the core, slices and macros included
     - 67.8% of 227,260 um2
   * - SLVT share
     - 2.9%
   * - Setup WNS and TNS
     - -24.6 ps, -36.0 ps
   * - Hold WNS (fast corner, ideal clocks)
     - +5.0 ps
   * - Scan chains
     - 16, each 735 to 812 top flops and one slice chain of 1,021 or 1,022 flops

The three failing endpoints are ``scan_out[7]``, ``scan_out[3]`` and ``scan_out[5]`` (-24.6, -10.6 and -0.8 ps), which the functional mode times at 1 ns with 500 ps outside, because ``scan_en`` is left free in the flow so that shift paths get hold repair.
They carry the slices' chains, whose clock-to-output in the slice view includes the slice's clock latency, to the south edge.
The worst functional endpoint is ``axi_araddr[41]`` at +0.3 ps.

Growth from synthesis to placement is about 12,000 cells: 1,799 input and 1,302 output buffers, the 1,088-bit payload bus being most of them, and 9,692 buffers that timing-driven global placement put on 4,062 long nets between the spine's ends.

An earlier placement of the same floorplan on the depth-8 slice (commit 1108e96 with uncommitted flow changes) gave 47,259 placed cells and +39.0 ps, before scan was stitched at the top.

Not checked here: clock tree, routing, and the shift mode.
