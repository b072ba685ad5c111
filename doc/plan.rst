Twite-MTT plan
==============

Twite-MTT is the memory-region translation subsystem of the RDMA NIC, with the analog team's thermal sensor, in ASAP7 at 1.0 GHz.
It has two levels.
The top, ``mtt_top``, holds the request port, the region-descriptor cache, the miss walker with its AXI4 read manager, the segment merge, the register port, the sensor interface and the three stations of the 1,088-bit receive-payload bus that crosses the area.
Four copies of one hardened partition, ``mtt_slice``, hold the extents and run the search and split pipeline.
What is seen at the ports and registers is specified in the interface document, and this page gives the structure, the floorplan, the clocking and the budgets that follow from it.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Regions
     - 1,024, in four descriptor banks of 256 x 128 bits, interleaved by key bits [1:0]
   * - Extents
     - 2,048 per slice in eight banks of 256 x 128 bits, 64 blocks of 32
   * - Fences per slice
     - One root-fence and one group-fence macro of 64 x 256 bits
   * - Fill buffers
     - Two of 64 x 256 bits in the walker
   * - SRAMs
     - 46: 40 in the slices, 4 descriptor banks, 2 fill buffers
   * - Cells, planned
     - 24,000 per slice and 16,000 in the top, 112,000 in all
   * - Request queue
     - ``QUEUE_DEPTH`` entries per slice, 16, the depth within 4 to 16 that comes nearest 24,000 placed cells

Extent ``e`` of a slice is stored in bank ``e[2:0]``, row ``e[10:3]``.
The four extents of one group, ``32b + 4g`` to ``32b + 4g + 3``, therefore lie in four different banks at one row, so the last level of the search reads them in one cycle.

Request pipeline
----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Stage
     - Place
   * - 0
     - Request enters the ingress register
     - Spine, north channel mouth
   * - 1
     - Descriptor bank reads its row
     - Spine centre
   * - 2
     - Descriptor checked and registered
     - Spine centre
   * - 3
     - Dispatch station
     - Spine, at the slice's pin group
   * - 4
     - Slice input register
     - Slice
   * - 5
     - Root fence reads its row (the queue is bypassed while empty)
     - Slice
   * - 6
     - Eight-way root compare registered
     - Slice
   * - 7
     - Group fence reads its row
     - Slice
   * - 8
     - Eight-way group compare registered
     - Slice
   * - 9
     - Four extent banks read
     - Slice
   * - 10
     - Candidate extents registered
     - Slice
   * - 11
     - Four-way compare registered
     - Slice
   * - 12
     - First segment registered by the split stage
     - Slice
   * - 13
     - Slice output register
     - Slice
   * - 14
     - Return station
     - Spine, at the slice's pin group
   * - 15
     - Merge into the segment port register, ``seg_valid`` rises
     - Spine, north channel mouth
   * - 16
     - First segment transferred
     -

The hit latency is 16 cycles against the limit of 18, so each direction of a slice channel can take one more station if layout needs it.
The extent read is registered before the four-way compare because an SRAM clock-to-output of about 240 ps at the slow corner, with its 10% derate, leaves too little of the cycle for four 32-bit compares and the select.
The split stage's update of offset and remaining length is a one-cycle recurrence, so the bytes left in each extent are computed ahead of it.
Each macro's address in a slice is selected from registered state alone, because the banks stand up to 200 um from the logic that drives them.
A stage that lost its macro output holds the pipeline, so its reread row needs no pipeline advance.
In a continuation the split stage reads the extent it holds and the one after it, which lie in adjacent banks, and the output handshake only decides which bank output is used in the next cycle.

Every channel between the top and a slice is a valid/ready channel whose ready comes from a register, and each station is a two-entry register stage, so a channel carries one transfer per cycle with no combinational path across a boundary.
The fill channel has one station at the walker and a second at the spine centre, because the walker stands at the east end, about 350 um from the slices' pin groups.

Misses and ordering
-------------------

One fill is under way at a time.
A miss parks its request, and up to three later requests to the same region join it, while hits to other regions flow on.
A miss that cannot be parked goes into a retry buffer together with the request behind it, the ingress is held, and both are looked up again once the fill has ended.
This keeps edge 2 from stalling on a miss, so the write port can always drain edges 1 and 2.

All row writes pass through one write port in the descriptor unit: the reset clear, invalidations, descriptor writes, eviction clears and the resident flag.
Each holds the ingress, lets edges 1 and 2 drain and, for a flag change, reads the row again before it writes it, because the 256 x 128 SRAMs have no write mask.
The ingress stays held after the resident flag is set until the parked requests have been dispatched, so no later request overtakes them.

A fill first marks not resident every resident region of its slice whose blocks overlap it.
A block-owner table of 256 entries, one per block of each slice, names the region last filled into that block, so at most eight owners are checked.
A stale entry is harmless because each clear reads the owner's row again and acts only if it is still resident in that slice and overlaps.
The fill's writes start only once every request dispatched to the slice before the last clear has left it.
Per-slice counters of dispatched and completed requests give this drain, because a slice answers its requests in dispatch order.
Invalidations drain the same way before their acknowledge.

The walker reads the list in bursts of up to 16 beats, cut at every 4 KB boundary, with two bursts outstanding.
A 512-bit beat arrives in one cycle and a 64 x 256 SRAM port takes 256 bits, so each beat is split over the two fill buffers at the same row.
The two buffers together hold 64 beats, which is the longest list of 256 extents.
The walker then writes extent pairs, group-fence rows and the root-fence row last, and ends the fill once the slice reports that its last write is in the SRAMs.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - ``clk``
     - Port ``clk``
     - 1.0 ns
     - Core, slices, payload stations
   * - ``sensor_clk``
     - Divide-by-8 counter and a clock gate on ``clk``
     - 8.0 ns
     - Sensor and its interface registers, forwarded as ``therm_clk``
   * - ``reg_clk``
     - Port ``reg_clk``
     - 10.0 ns, asynchronous
     - Register-port side
   * - ``clk`` in ``shift``
     - Port ``clk``
     - 5.0 ns
     - Every register, through the test clock muxes

``clk`` enters at the south channel mouth and runs up the south channel to the spine centre.
An H-tree from there reaches the four slice clock pins, each at the middle of the slice's spine edge, and taps along the spine feed the top's register groups.
The top's registers are balanced to the latency of the slice registers that the slice's timing view gives.
The tree builder works only below the taps.
The slices, the top's SRAMs and the sensor's clock gate have trunks of their own from the clock port, each lengthened until it meets the mean latency of the top's registers, because the tree builder balances clock gates and macros only coarsely and delayed the sensor gate by about 600 ps.

At both levels the tree builder's leaf nets are then reworked, because behind clock gates it left leaves of up to 16 registers over 30 um and leaves that reach their registers up to 90 ps before the mean.
A leaf is halved until it holds at most 10 registers within 25 um, and each leaf whose mean latency lies more than half a buffer below the registers' mean gets clock buffers in front of its driver.
In a slice the tree's nets above the leaves are routed on M4 to M6, where its wire estimate lies.

``sensor_clk`` is a one-cycle pulse of ``clk`` in every eight, made by a clock gate that a free-running counter enables.
The counter runs on through a core reset and is cleared as the reset is released, so the sensor domain, which takes its reset through a register on ``sensor_clk``, sees the reset.
``clk`` and ``sensor_clk`` are related and are timed together.
Crossings between ``reg_clk`` and ``clk`` use a four-phase handshake through two-flop synchronizers, and the data that they qualify is held stable, so their paths are bounded by a maximum delay of 1 ns rather than timed.

Every reset is asserted asynchronously, synchronized in its own domain and used as a synchronous reset inside, because the ASAP7 scan flops have no asynchronous reset.
The reset synchronizers themselves use asynchronous-reset flops and are left out of the scan chains.

Test
----

Scan is full, with 4 chains in each slice and 16 at the top, each of which runs through a share of the top's registers, then one slice chain, and ends on eight top registers beside its scan output pin.
Every register group of four bits or more that shares an enable is clock-gated through the clock gate wrapper, whose test enable is ``scan_en``.
In ``shift`` every register is clocked by ``clk`` through branches of different insertion delay, so a lockup latch stands where a chain enters or leaves a slice and where it leaves the register-port domain.
The sensor's own clock pin is stopped in ``test_mode``, because the sensor is rated for 125 MHz.
Scan flops are swapped in and chains stitched by location by the project's own scripts, since the flow's scan replacement fails on ASAP7.

Floorplan
---------

::

   north edge: req_*, seg_* over the north channel mouth
  +--------------------------------+--+--------------------------------+
  |  u_slice0 (R0)                 |ch|  u_slice1 (MY)                 |
  +--------------------------------+--+--------------------------------+
  | station 1   descriptor banks   sensor at 40%     station 2  walker |
  | pld_in (west)               ingress, merge       fill buffers      |
  |                                                  station 3, AXI,   |
  |                                                  pld_out (east)    |
  +--------------------------------+--+--------------------------------+
  |  u_slice2 (MX)                 |ch|  u_slice3 (R180)               |
  +--------------------------------+--+--------------------------------+
   south edge: clk, rst_n, reg_*, therm_*, scan ports at the south channel mouth

A slice holds 11,236 um2 of extent banks and 3,112 um2 of fences, 14,348 um2 of SRAM, and about 3,200 um2 of standard cells by the first estimate.
At 53% utilization that needs a core of about 33,100 um2, taken as 331 x 101 um.
With a 10 um channel between the west and east slices and 4 um edges the die is 680 um wide, and the 2:1 outline makes it 340 um tall, which leaves a spine of 340 - 2 x 4 - 2 x 101 = 130 um.
These figures are fixed at RTL freeze from the measured cell area.

The spine's height is set by the tracks over the descriptor banks.
Over an 84 um bank only M6 carries horizontal signals, which gives 84 / 0.064 = 1,312 tracks, while the payload bus, the fill channel and the west slices' channels need about 1,900 where they pass.
The banks therefore stand 6 um from the south edge of the spine, which leaves a band of 40 um with about 1,110 M2 and 830 M4 tracks, and payload station 2 stands at least 50 um east of them so that its 1,089 registers do not crowd the same band.
The bank row also stands west of the sensor, clear of the slices' pin groups.
Every SRAM stands on a multiple of the M4 pitch in y, which puts its M4 pins on tracks.
Placed over the pin groups at the spine centre, it left the south slices' pins only the 6 um strip under the banks to escape through, and global routing still overflowed in about 4,000 gcells there after 20 iterations.

Every slice signal pin lies on the slice's spine edge within the 100 um nearest the die centre, and the clock pin at the middle of that edge.
Every slice pin is on M5, 0.096 um (two tracks) from the next.
Mirrored in x, pins on M3 and M5 can't both lie on the top's tracks, whose offsets are a quarter pitch on both layers, so the mirrored slices stand 12 nm west of their place, which puts their M5 pins on tracks.
In their four orientations the pin groups then lie within about 170 um of the centre, and each slice has its own dispatch and return stations next to its pin group.
Inside a slice the eight extent banks stand in a row along the outer edge in facing pairs (MY and R0), so each pair shares one pin channel, and the two fences stand next to the pin group.

The thermal sensor's centre lies 40% of the die width (272 um) from the west edge, in the spine.
No cell lies within 4 um of it, and a routing blockage on M1 to M5 covers it and that halo, except access to its own pins.
Channels between slices hold routing and repeaters only.

Layers
------

Slices route on M1 to M6 and present their supplies as M6 straps.
The top routes signals on M1 to M7 and crosses the slices on M7 only.
M8 and M9 carry the power mesh only.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Budget
     - Derivation
   * - Hit latency
     - 16 cycles, limit 18
     - Pipeline table above
   * - Slice ports
     - 250 ps outside the slice, both ways
     - A station within about 30 um of the pin group costs about 50 ps of clock-to-output and 40 ps of wire and buffer, which leaves about 160 ps for clock skew between the levels and for the slice's orientation
   * - Static drop, top
     - 1.5% per rail
     - The 2% per rail of the requirements, less the slices' share
   * - Static drop, slice
     - 0.5% per rail
     - The slices' draw of about 1.1 W/mm2 over M6 straps fed from M7
   * - Static drop at the sensor's supply pins
     - 1%
     - Requirements
   * - SLVT share
     - At most 25% of cells
     - Requirements

For the drop analysis every SRAM is taken as active, adding 3.0 mW to each 256 x 128 macro and 2.0 mW to each 64 x 256 macro.
The supply is fed from bumps at a 50 um pitch for each rail, each a 16 um pad whose footprint on the M9 straps is given to sign-off as feed points, because one feed point per bump reads about 2.7% at 1.6 W/mm2.

Sign-off
--------

Sign-off is the installed ``signoff`` command, run on ``signoff/mtt_slice.toml`` and then on ``signoff/mtt_top.toml``.
The project's own scripts run flat timing of both levels with extracted parasitics at the slow and fast corners in both modes, the scan-shift and four-state simulations, and the checks of the targets that the command does not measure: utilization, channel widths, the outline, the sensor keep-out and supply drop, the SLVT share, insertion delay and skew across the levels, the three payload stages, pin sides, macro orientation and routing layers.
