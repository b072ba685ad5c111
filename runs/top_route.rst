Top global route and the descriptor banks
=========================================

The top was placed on the fourth-pass slice (pins on M5 alone) with the flow of this commit's parent and its clock tree built with the new leaf step.
Global routing then ran for 45 minutes without converging, and was stopped at the 21st of 30 extra iterations:

.. list-table::
   :header-rows: 1

   * - Congestion iteration
     - 5
     - 10
     - 15
     - 20
   * - Gcells over capacity
     - 939
     - 348
     - 334
     - 476

At the fifth iteration 3,976 of the 4,076 reported gcells were horizontal, all of them between x = 310 and 390 um and y = 90 and 230 um, which is where the descriptor banks stood (x = 295.7 to 390.6 um, y = 112.9 to 196.9 um).
The banks' row lay over the pin groups of the four slices (x = 262 to 336 and 350 to 424 um on both spine edges), so the south slices' pins had only the 6 um strip under the banks to escape through, and the payload bus and the channels to the north slices shared the 40 um band above them.
The nets named in the report were mostly payload bits (``pld_data``), the banks' write data and the register port.

The bank row now stands west of the sensor (x = 159.6 to 254.5 um), clear of every pin group, at the same 6 um from the south edge of the spine, and payload station 2 stays at x = 438 um, east of the east slices' pin groups.
Standing the banks 1.9 um from the edge instead, for a 44 um band, left a strip of rows that the power grid could not reach (``PDN-0179``), so the 6 um standoff was kept.

With the banks moved, global routing ended after 8 iterations with no gcell over capacity (M2 35.4%, M4 22.4% and M6 16.2% of their tracks used, 1,577 mm of wire), on a top placed without timing-driven placement (47,616 cells, 8,527.6 um2, 68.1% utilization) at commit d771b85.
The flow's timing on placement parasitics after global routing, with both corners in one session, read setup -494 ps on 121 endpoints at the slow corner and hold -544 ps on 4,603 endpoints at the fast corner.

Detailed routing then stopped within four minutes on the west bank's pins:

::

    [ERROR DRT-0255] Maze Route cannot find path of net u_desc_unit.u_desc_bank0.write_data\[114\] in worker of routeBox ( 175560 183540 ) ( 179550 187530 ).
    Failed to find a path between pin u_desc_unit.u_desc_bank0.u_macro/wd_in[114] and source aps:

The banks stood at y = 112.86 um, so every M4 pin of an SRAM lay 12 nm off the top's M4 tracks (offset 0.012 um, pitch 0.048 um), which the router's warning ``DRT-0419`` (no routing track through the centre of a term) had shown at the old place too.
The slice stands its SRAMs on a multiple of the M4 pitch for this reason, and the top now does the same (y = 112.848 um).
Pin access on the top's pin-placed database was tried both ways: with the SRAMs 12 nm higher it gave 1,000 ``DRT-0419`` warnings on SRAM pins, at the new place none.
Pin access was stopped after its warnings, and detailed routing at the new place had not run when this record was written.

The top was then taken again from its floorplan with the flow of commit cba15b8 (banks on the M4 pitch, timing-driven placement) at 8 threads: 47,208 cells placed, 7,679.0 um2 of cells, 67.7% utilization; register latency 915.6 ps after the leaf step; 2,478 hold buffers before the resizer's limit; global routing without overflow after 6 iterations.
Detailed routing passed the banks' pins this time and was in its first pass (90% done, 18,158 violations, 37 minutes in) when the session's runs ended, so it has no result.
