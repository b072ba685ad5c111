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
