Runs
====

Slack is in ps at the slow corner for setup and at the fast corner for hold.
Placed runs use ideal clocks, so hold there is only indicative.
The first routed row is from the flow's own extraction, in one session a corner, and later routed rows are from sign-off.
The top's clock-tree row is the flow's, on placement parasitics.
Cells exclude taps, end caps and fill.
Area is the standard-cell area without SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Record
   * - mtt_slice, depth 8
     - 1108e96
     - Detailed placement
     - -278.8
     - -7,659.7
     - -6.3
     - not routed
     - not routed
     - 19,785
     - 2,814.0
     - ``mtt_slice_place.txt``, ``slice_place_timing.rst``
   * - mtt_slice, depths 4, 8, 16
     - 2f7c52a
     - Synthesis
     -
     -
     -
     -
     -
     - 16,111, 17,979, 20,966
     -
     - ``slice_queue_depth.rst``
   * - mtt_slice, depth 16
     - 2f7c52a
     - Detailed placement
     - -133.7
     - -6,145.5
     - -9.2
     - not routed
     - not routed
     - 22,880
     - 3,299.6
     - ``slice_queue_depth.rst``
   * - mtt_slice, depth 16
     - 2eb4b93
     - Placement repair
     - +0.6
     - 0
     - +3.1
     - not routed
     - not routed
     - 22,464
     - 3,266.8
     - ``slice_place_timing.rst``
   * - mtt_slice, depth 16, make flow
     - dc1886e flow
     - Placement repair
     - -3.4
     - -9.2
     - -8.9
     - not routed
     - not routed
     - 22,337
     - 3,245.9
     - ``slice_clock_tree.rst``
   * - mtt_slice, depth 16, make flow
     - dc1886e flow
     - Clock tree and repair
     - -42.2
     -
     - +14.5
     -
     -
     -
     -
     - ``slice_clock_tree.rst``
   * - mtt_slice, depth 16, make flow
     - dc1886e flow
     - GDS
     - -143.0
     - -8,950.7
     - +1.2
     - 0
     - 0 (router)
     - 26,738
     - 3,665.3
     - ``slice_route.rst``
   * - mtt_top, four slices from views
     - dc1886e flow
     - Placement repair
     - -24.6
     - -36.0
     - +5.0
     - not routed
     - not routed
     - 47,455
     - 7,757.7
     - ``top_place.rst``
   * - mtt_top, clock tree
     - dc1886e flow
     - Failed at the tree (``-insertion_delay`` is not a flag of this OpenROAD)
     -
     -
     -
     -
     -
     -
     -
     - this table
   * - mtt_top, own clock taps
     - 5b77a8b flow
     - Clock tree; hold repair stopped (``RSZ-0060``), global route stopped in pin access (``DRT-0073``)
     - -646.9
     -
     - -621.7
     -
     -
     - 48,713 placed
     -
     - ``top_clock_tree.rst``
   * - mtt_slice, second pass
     - 5b77a8b
     - GDS and sign-off
     - -61.0
     - -3,905
     - +5.8
     - 0
     - 0
     - 27,082
     - 3,709.1
     - ``slice_route_2.rst``
   * - mtt_slice, fourth pass, pins on M5
     - 5edba1a
     - GDS and sign-off
     - -61.8
     - -3,261
     - +11.2
     - 0
     - 0
     - 26,417
     - 3,653.2
     - ``slice_route_2.rst``
   * - mtt_top, pin access of four slice abstracts
     - 5edba1a
     - Pin access only
     -
     -
     -
     -
     -
     -
     -
     - ``top_clock_tree.rst``
   * - mtt_top, on the third-pass slice abstract
     - 9fc8a73 flow
     - Placement repair, then the clock tree; global route stopped in pin access (``DRT-0073``)
     - -26.6
     - -65.0
     - -64.7
     - not routed
     - not routed
     - 49,004
     - 7,943.5
     - ``top_clock_tree.rst``
   * - mtt_top, leaf step, banks at the spine centre
     - 50299ea flow with the leaf step
     - Clock tree, hold repaired within 4% (2,541 buffers); global route stopped at 476 gcells over capacity after 20 iterations
     - -548.3
     -
     - -524.2
     - 476 gcells
     - not routed
     - 48,667 placed
     - 7,951.8
     - ``top_route.rst``
   * - mtt_slice, fifth pass, clock leaves reworked
     - d771b85
     - GDS and sign-off
     - -68.9
     - -4,469
     - +2.3
     - 0
     - 0
     - 26,614
     - 3,695.1
     - ``slice_route_3.rst``
   * - mtt_top, banks west of the sensor
     - d771b85, without timing-driven placement
     - Global route without overflow; detailed routing stopped on the west bank's pins (``DRT-0255``)
     - -494.0
     - -8,965
     - -543.7
     - 0
     - not routed
     - 47,616 placed
     - 8,527.6
     - ``top_route.rst``
   * - mtt_top, banks on the M4 pitch
     - cba15b8
     - Global route without overflow; detailed routing past the banks' pins, first pass unfinished at the stop
     -
     -
     -
     - 0
     - 18,158 at 90% of the first pass
     - 47,208 placed
     - 7,679.0
     - ``top_route.rst``
   * - mtt_top, SRAMs on the register tree, sensor clock probed at one corner
     - 9668f94 flow, placed database of cba15b8
     - Clock tree and global route; detailed route cut off by the machine's stop
     - -561.6 (scan path in the flow's functional mode); -80.8 on request data
     -
     - -7.3 (survey, placement parasitics)
     - 0
     - not routed
     - 8,414 hold buffers added
     -
     - ``top_clock_tree_2.rst``
   * - mtt_slice, rebuilt from an empty build folder
     - b599964
     - GDS and sign-off
     - -68.9
     - -4,469
     - +2.3
     - 0
     - 0
     - 26,614
     - 3,695.1
     - ``full_pass.rst``
   * - mtt_slice, routed ECO on a copy (not taken)
     - b599964
     - ECO, routing, GDS; sign-off's timing checks only
     - -343.4
     - -1,043
     - -31.2 (-85.1 at the slow corner)
     - 0
     - 0
     -
     -
     - ``full_pass.rst``
   * - mtt_top, first full pass
     - b599964, with the final-report and GDS settings of 0b4a6c7
     - GDS and sign-off
     - -554.4
     - -21,000
     - -11.6 (-14.5 at the slow corner)
     - 0
     - 0 in the router; one short in sign-off
     - 35,433 synthesized
     -
     - ``full_pass.rst``
   * - mtt_slice, second pass with its routed ECO
     - 35543db
     - GDS and sign-off (OPEN)
     - -17.7
     - -25.1
     - +10.3
     - 0
     - 0
     -
     - 3,608.7
     - ``second_pass.rst``
   * - mtt_top, third build, routed, before its ECO
     - b96c467 and the floorplan of 35543db
     - Detailed route and sign-off
     - -132.4 (output -201.0)
     -
     - -31.1 (-54.7 at the slow corner)
     - 0
     - 2 in the router
     -
     - 8,851.7
     - ``third_pass.rst``
   * - mtt_top, third build after the routed ECO and a full route
     - 13830c3 flow
     - GDS and sign-off
     - -258.3 (output -301.7)
     - -7,398
     - -64.2 (-101.0 at the slow corner)
     - 0
     - 0 in the router and in sign-off's routing check
     -
     -
     - ``third_pass.rst``
   * - mtt_top, fourth build, routed without an ECO
     - 1a34c5d flow
     - GDS and sign-off
     - -123.5 (output -46.2)
     - -2,389
     - +1.2 in func (shift -99.7; -147.3 at the slow corner)
     - 0
     - 0 in the router and in sign-off's routing and drc checks
     - 55,063
     - 8,778.1
     - ``fourth_pass.rst``
   * - mtt_slice, second routed ECO (setup repair on sign-off's parasitics)
     - 5b41c4a flow
     - GDS and sign-off (PASS)
     - +0.04
     - 0
     - +10.3
     - 0
     - 0
     -
     - 3,608.7
     - ``fifth_pass.rst``
   * - mtt_top, fourth build after its first routed ECO and full route
     - 5b41c4a flow
     - GDS and sign-off (OPEN)
     - -349.4 (output -66.9)
     - -26,059 (flat timing)
     - -2.6 in func (shift -49.7)
     - 0
     - 0 in the router and in sign-off's routing and drc checks
     -
     - 9,018.6
     - ``fifth_pass.rst``
   * - mtt_top, fourth build after its second routed ECO (incremental route)
     - 213e734 flow
     - GDS and sign-off (OPEN)
     - -39.0 (output -57.0)
     - -830 (flat timing)
     - +2.8 in func and shift
     - 0
     - 0 in the router and in sign-off's routing and drc checks
     -
     - 9,073.5
     - ``fifth_pass.rst``
   * - mtt_top, fourth build after its third routed ECO (incremental route)
     - 23091e6 flow
     - GDS and sign-off (OPEN)
     - -16.2 (output -21.9)
     - -680 (flat timing)
     - +2.6 in func and shift
     - 0
     - 0 in the router and in sign-off's routing and drc checks
     -
     - 9,079.3
     - ``sixth_pass.rst``
   * - mtt_top, sixth build (rresp change, new scan order), global route
     - 468820a flow (branch exp-sixth)
     - Global route
     - -11.7 (placement parasitics)
     -
     - shift -54.8 (2 synchronizers)
     - 0
     -
     -
     -
     - ``sixth_pass.rst``
   * - mtt_top, sixth build, routed without an ECO (sign-off slack run only)
     - 468820a flow (branch exp-sixth)
     - Detailed route
     - -80.5 (output -69.9)
     - -4,664
     - -18.6 in func (shift -143.7)
     - 0
     - 0 in the router
     -
     -
     - ``sixth_pass.rst``
   * - mtt_slice, ninth pass from an empty build/ (two routed ECOs)
     - d73d6e2
     - GDS and sign-off (PASS)
     - +2.2
     - 0
     - +8.6
     - 0
     - 0 in the router and in sign-off's routing and drc checks
     -
     - 3,659.0
     - ``ninth_pass.rst``
   * - mtt_top, ninth pass (RTL 952397a), global route
     - d73d6e2
     - Global route
     - -15.7 (placement parasitics)
     -
     - met in func
     - 0
     -
     - 46,297 placed
     -
     - ``ninth_pass.rst``
   * - mtt_top, ninth pass, routed without an ECO
     - d73d6e2
     - GDS and sign-off (OPEN; the first run FAIL on stale crossings entries)
     - -96.8 (output -17.7)
     - -2,222
     - -15.4 in func (shift -151.7)
     - 0
     - 0 in the router and in sign-off's routing and drc checks
     - 33,507 logic cells
     - 9,001.5
     - ``ninth_pass.rst``
   * - mtt_top, tenth pass (RTL 0716dd2), global route
     - e09cc80
     - Global route
     - met (placement parasitics)
     -
     - met in func
     - 0
     -
     - 50,396 placed
     - 8,084.3 placed
     - ``tenth_pass.rst``
   * - mtt_top, tenth pass, routed, before the Vt ECO
     - e09cc80
     - GDS and sign-off (FAIL only on ``levels``: the slice's report predates the RTL change)
     - -55.4 (output met)
     - -165.3
     - -8.6 in func (shift -6.1)
     - 0
     - 0 in the router and in sign-off's routing and drc checks
     - see ``tenth_pass.rst``
     - 9,463.1
     - ``tenth_pass.rst``
   * - mtt_slice, eleventh pass (rebuilt, unchanged)
     - 748f55a
     - GDS and sign-off (PASS, 28 checks)
     - +2.2
     - 0
     - +8.6
     - 0
     - 0 in the router and in sign-off's routing and drc checks
     - 20,836 synthesized
     - 3,659.0
     - ``eleventh_pass.rst``
   * - mtt_top, eleventh pass, final layout after its Vt ECO
     - 748f55a (flow of 7340cb4)
     - GDS and sign-off (OPEN: slack, clocks, electrical)
     - +3.7 (output met)
     - 0
     - -10.7 in func (shift -10.7)
     - 0
     - 0 in the router and in sign-off's routing and drc checks
     - 33,527 logic cells
     - 9,644.6
     - ``eleventh_pass.rst``
   * - mtt_top, twelfth pass, after the closing ECO
     - 0df5fa6 (closing ECO of dadd2f9, route of 0df5fa6)
     - GDS and sign-off (OPEN: slack, clocks, electrical)
     - +6.8 (output met)
     - 0
     - -5.3 in func (shift -5.3)
     - 0
     - 0 in the router and in sign-off's routing and drc checks
     - 33,527 logic cells
     - 9,688.6
     - ``twelfth_pass.rst``
   * - mtt_top, twelfth pass, after the closing ECO's Vt swaps
     - c3520fb (top-close-vt of 812ad75)
     - GDS and sign-off (OPEN: clocks, electrical; slack passes in a run of its own)
     - +6.8 (output met)
     - 0
     - +2.6 in func (shift +3.6)
     - 0
     - 0 in the router and in sign-off's routing and drc checks
     - 33,527 logic cells
     - 9,688.6
     - ``twelfth_pass.rst``
