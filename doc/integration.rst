Twite-MTT integration notes
===========================

``mtt_top`` is a hard block of 686.34 x 343.98 um in ASAP7 that translates memory region keys into physical segments at 1.0 GHz.
It contains four copies of the hardened slice ``mtt_slice`` (333.83 x 102.60 um), whose layout is merged into the top's GDS, the analog team's thermal sensor ``u_sensor`` as a black box, and 46 SRAMs of the kit's ``fakeram_256x128`` and ``fakeram7_64x256`` cells.
What is seen at its ports and registers is specified in the Twite-MTT interface, and its floorplan, clocking and budgets in the Twite-MTT plan.

The slice is signed off (run record Seventh pass, built from an empty build folder; before that, run record Fifth pass); the top is not.
Layout figures on this page marked (first full pass) come from the run record First full pass of both levels, built from commit b599964 with the two fixes of commit 0b4a6c7 for the top's final report and GDS, and they will change with the next build.
Figures that rest on the SRAMs' typical-only views, on the slice's timing views or on the sensor's own views are estimates.

Views
-----

``make handoff`` writes the hand-off folder ``build/handoff`` from the final databases of both levels and their sign-off runs in ``build/signoff``.
It builds nothing, and it stops if any source is missing.
Corner folders are ``slow`` (SS, 0.63 V, 100 C), ``typical`` (TT, 0.70 V, 25 C) and ``fast`` (FF, 0.77 V, 0 C).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Written from
   * - ``mtt_top/mtt_top.gds``
     - Layout of the top with the slices merged
     - The top's ``6_final.gds``
   * - ``mtt_top/mtt_top.v``
     - Final netlist of the top, the slices, SRAMs and sensor as instances
     - The top's ``6_final.v``
   * - ``mtt_top/mtt_slice.v``
     - Final netlist of the slice, for a flat netlist with the top's
     - The slice's ``6_final.v``
   * - ``mtt_top/CORNER/mtt_top.spef``
     - Parasitics of the top's nets, up to the slice pins
     - Sign-off's extraction of the top
   * - ``mtt_top/CORNER/u_slice0.spef`` to ``u_slice3.spef``
     - Parasitics inside one slice copy, named for the instance path that they are read under
     - Sign-off's extraction of the slice
   * - ``mtt_top/mtt_top_func.sdc``, ``mtt_top_shift.sdc``
     - Constraints of each mode, as sign-off reads them
     - ``constraints/``
   * - ``mtt_slice/mtt_slice.lef``
     - Abstract of the slice, signal pins on M5, supply straps on M6
     - ``flow/scripts/write_views.tcl`` on the routed slice
   * - ``mtt_slice/mtt_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - Timing models of the slice, one corner each (estimate)
     - ``flow/scripts/write_views.tcl``, one corner a session, from an SDC without driving cells
   * - ``mtt_slice/mtt_slice.gds``, ``mtt_slice.v``
     - Layout and final netlist of the slice
     - The slice's ``6_final.gds`` and ``6_final.v``
   * - ``mtt_slice/CORNER/mtt_slice.spef``
     - Parasitics of the slice alone
     - Sign-off's extraction of the slice
   * - ``mtt_slice/mtt_slice_func.sdc``, ``mtt_slice_shift.sdc``
     - Constraints of each mode, as sign-off reads them
     - ``constraints/``
   * - ``thermal_sensor/``
     - The sensor's abstract, three timing models, synthesis stub and behavioural model (section Thermal sensor views)
     - The checkout
   * - ``MANIFEST.json``
     - Size, sha256, source, run folder and databases of every file, the commit of the checkout and any file changed in it
     - ``scripts/check_handoff.py``

The SRAMs and the sensor are empty cells at their LEF outlines in both GDS files, because the kit ships no SRAM layout and the sensor's layout is the analog team's, so the chip's merge must supply them.
ASAP7 has one set of extraction rules, so the three corners' SPEF files carry the same parasitics.
The four slice SPEF files of a corner are copies of one file, since the copies share one layout, and the top's SPEF holds the wires that differ between them.
A flat timing run reads them as ``scripts/flat_timing.tcl`` does:

.. code-block:: tcl

   read_verilog mtt_top/mtt_slice.v
   read_verilog mtt_top/mtt_top.v
   link_design mtt_top
   read_spef mtt_top/slow/mtt_top.spef
   foreach copy {u_slice0 u_slice1 u_slice2 u_slice3} {
     read_spef -path $copy mtt_top/slow/$copy.spef
   }
   read_sdc mtt_top/mtt_top_func.sdc

The constraints place every port budget at the mean clock arrival through ``at_mean_arrival``, a helper that the sign-off command installs as ``/opt/signoff/sdc.tcl``, so a timer without it needs each budget's reference register written in by hand.

``make handoff`` first runs the bad-input case of its check (``tests/cases/handoff_bad_views.sh``), and it ends with ``python3 scripts/check_handoff.py check build/handoff``, which fails when a listed file is missing, differs from the manifest's size or sha256, is not listed, or is older than the file it was copied from or than any database it comes from.
The top's views count both the top's and the slice's ``6_final.odb`` as their databases, because the top was built on the slice's views.

Pins
----

The pin placer puts each top pin within the range of its group and on one of the two layers of its edge.
North and south pins are on M5 and M7, east and west pins on M4 and M6.
The ranges below follow from ``flow/mtt_top/io.tcl`` and ``flow/mtt_top/sizes.tcl`` on the frozen outline, and the final place of each pin is in the GDS.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
     - Range (um)
   * - North
     - ``req_valid``, ``req_ready``, ``req_data[127:0]``
     - 130
     - x 323.17 to 343.17
   * - North
     - ``seg_valid``, ``seg_ready``, ``seg_data[127:0]``
     - 130
     - x 343.17 to 363.17
   * - West
     - ``pld_in_valid``, ``pld_in_data[1087:0]``
     - 1,089
     - y 108.92 to 235.06
   * - East
     - ``axi_ar*`` and ``axi_r*``
     - 604
     - y 108.92 to 167.65
   * - East
     - ``pld_out_valid``, ``pld_out_data[1087:0]``
     - 1,089
     - y 168.65 to 235.06
   * - South
     - ``clk``, ``rst_n``, ``reg_*``, ``therm_alarm``, ``therm_clk``, ``scan_en``, ``test_mode``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - 119
     - x 331.17 to 355.17

The north pins are centred on the channel between the north slices and the south pins on the channel between the south slices, and the east and west pins lie across the spine.
The top routes signals on M1 to M7 and crosses the slices on M7 only, and M8 and M9 carry only its power mesh.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Source
     - Waveform
   * - ``clk``
     - func
     - Port ``clk``
     - 1.0 ns, 50% duty cycle
   * - ``sensor_clk``
     - func
     - Output of the clock gate ``u_sensor_if.u_sensor_clock_gate.u_cell``
     - 8.0 ns, the high phase of one ``clk`` cycle in eight (``clk`` edges 1, 2 and 17)
   * - ``therm_clk``
     - func
     - ``sensor_clk`` forwarded to port ``therm_clk``
     - As ``sensor_clk``
   * - ``reg_clk``
     - func
     - Port ``reg_clk``
     - 10.0 ns, asynchronous to ``clk``
   * - ``clk``
     - shift
     - Port ``clk``
     - 5.0 ns, the only clock

``clk`` runs from its pin at the south channel mouth up the south channel to the spine centre, and an H-tree from there feeds the taps of the top's register groups.
The four slice clock pins, the top's SRAMs and the sensor clock gate are fed by trunks of their own from the pin, each lengthened until it meets the mean latency of the top's registers.
At the slow corner the top's registers are clocked 974.6 ps after the ``clk`` pin on average, and the slice copies' registers within -4.7 to +10.0 ps of that (``scripts/flat_timing.tcl`` in func, first full pass).
At the fast corner the mean is 544.8 ps.

Every port budget counts from that mean arrival, not from the ``clk`` pin.
The chip's registers that face the block's ports must therefore be clocked about as late as the block's own registers, or the difference must be taken from the budgets.

``sensor_clk`` is made inside the block.
A free-running 3-bit counter on ``clk`` enables the clock gate when it reads 7, so the gate passes the next high phase of ``clk`` and ``sensor_clk`` rises with every eighth rising edge of ``clk``.
The counter runs on through a core reset.
``sensor_clk`` can still rise at ``clk`` edges 1 to 3 after ``rst_n`` is released (counted as in the Twite-MTT interface, section Resets).
The counter is cleared at edge 3, so the next rise is at edge 11 and every eighth edge after it, and no period is shorter than 8 cycles.
``therm_clk`` is the gate output through buffers only, and ``therm_alarm`` is launched by a register on ``sensor_clk``, so the chip samples ``therm_alarm`` with ``therm_clk``.
The ``clk`` register that also gates ``therm_alarm`` changes only while the alarm register is 0 (section Resets), so its path to the port is a false path in the constraints; the bench checks in every test and through every reset that ``therm_alarm`` changes only within 4 ns after a ``therm_clk`` rise.
``sensor_clk`` and ``clk`` are related and are timed together.
With ``test_mode`` at 1 the gate is held off, and ``therm_clk`` stays low.

The register port's logic sits at the south channel mouth, its host side on ``reg_clk`` and its core side on ``clk``.
An access crosses as a four-phase handshake, whose request reaches ``clk`` through a two-flop synchronizer and whose acknowledge and ready signals return to ``reg_clk`` through two-flop synchronizers.
The command words and the read data are held stable while the handshake signal that qualifies them is in flight.
The block bounds every crossing between ``reg_clk`` and ``clk`` to 1.0 ns with ``set_max_delay -ignore_clock_latency`` and checks no hold on it, so the chip may give ``reg_clk`` any frequency up to 100 MHz and any phase.

Port budgets
------------

Every input is taken as driven by ``BUFx2_ASAP7_75t_R`` and every output as loaded by 5 fF, in both modes.
A budget is the delay outside the block, counted from the mean clock arrival at the block's registers at each corner.
The minimum of 0 on every port means that the block meets hold with data that changes right at the clock edge.

.. list-table:: Functional mode (``func``)
   :header-rows: 1

   * - Interface
     - Inputs
     - Outputs
     - Clock
     - Outside, maximum and minimum
   * - Request
     - ``req_valid``, ``req_data``
     - ``req_ready``
     - ``clk``
     - 450 ps, 0 ps
   * - Segment
     - ``seg_ready``
     - ``seg_valid``, ``seg_data``
     - ``clk``
     - 450 ps, 0 ps
   * - AXI4 read manager
     - ``axi_arready``, ``axi_rvalid``, ``axi_rdata``, ``axi_rid``, ``axi_rresp``, ``axi_rlast``
     - ``axi_arvalid``, ``axi_araddr``, ``axi_arid``, ``axi_arlen``, ``axi_arsize``, ``axi_arburst``, ``axi_rready``
     - ``clk``
     - 550 ps, 0 ps
   * - Payload bus
     - ``pld_in_valid``, ``pld_in_data``
     - ``pld_out_valid``, ``pld_out_data``
     - ``clk``
     - 500 ps, 0 ps
   * - Scan
     - ``scan_in``
     - ``scan_out``
     - ``clk``
     - 500 ps, 0 ps (no functional data)
   * - Register port
     - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 4,000 ps (40% of 10 ns), 0 ps
   * - Sensor alarm
     -
     - ``therm_alarm``
     - ``therm_clk`` at its pin
     - 4,000 ps (50% of 8 ns), 0 ps
   * - Resets
     - ``rst_n``, ``reg_rst_n``
     -
     -
     - At most 1,000 ps from the pin to the registers that it reaches, no hold or removal check. ``rst_n`` also reaches ``req_ready``, ``seg_valid``, ``axi_arvalid`` and ``axi_rready`` through the asynchronous clear of the core's reset synchronizer (``u_port_reset_sync`` in the netlist) and one gate. That assertion path is not timed, and the release is timed as a ``clk`` path to those ports against their output budgets
   * - Test controls
     - ``scan_en``, ``test_mode``
     -
     -
     - Held at 0

In ``shift`` every input but ``clk`` and every output has 2,500 ps outside, minimum 0, against ``clk`` at 5.0 ns, and ``scan_en`` and ``test_mode`` are held at 1.
The sign-off configurations hold the constraints to these budgets.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domains
     - Shortest pulse
   * - ``rst_n``
     - Core and sensor
     - 32 ``clk`` cycles
   * - ``reg_rst_n``
     - Register port
     - 2 ``reg_clk`` cycles

Both resets are active low, asserted asynchronously and released through a two-flop synchronizer in each domain that they reach.
Each domain uses its reset synchronously, because the ASAP7 scan flops have no asynchronous reset.
Only the flops of the reset synchronizers have an asynchronous clear, and they are left out of the scan chains; every other register is a scan flop in a chain.
No port accepts a transfer while the logic behind it is in reset.

A core reset alone holds ``req_ready``, ``seg_valid``, ``axi_arvalid`` and ``axi_rready`` low while it lasts and for 256 cycles after it, while the descriptors are cleared.
The four are gated by the synchronized core reset, whose assertion is asynchronous, so they fall as soon as ``rst_n`` is asserted, before the next ``clk`` edge, and no transfer is made at the first edge of a reset.
The RTL gives the gates a reset synchronizer of their own (``u_port_reset_sync``), but synthesis merges it with the core's, which has the same registers, under that name.
At power-up they are low while ``rst_n`` is low.
Counting ``clk`` edges from the first one after ``rst_n`` is released, the first request can be transferred at edge 260, and it gets a ``KEY`` fault segment.
Requests in flight and a fill under way are lost without an answer, so the AXI interconnect must be reset together with the core.
A register access that was waiting when the reset began is carried out after the clear and then acknowledged, and the staging words on ``reg_clk`` keep their values.
The payload stations have no reset, so the payload bus passes through unchanged.
The sensor clock keeps running and the sensor domain is reset through a reset synchronizer on ``sensor_clk``.
``therm_alarm`` is cleared at the first ``therm_clk`` rise after ``rst_n`` is asserted, so it changes only within 4 ns after a ``therm_clk`` rise, and it is 0 until the sensor's first conversion after the reset.
The port is the alarm register gated by a ``clk`` register that falls after 16 cycles of reset and rises once the sensor-domain reset has ended, both times while the alarm register is 0, so the port is 0 from the 17th cycle of a reset at power-up, when the divider has no known phase. The alarm register itself is a scan flop with a synchronous clear.

A register-port reset alone clears the staging words and drops ``reg_ack``.
A command that the core had begun is finished, and the port takes no new access until the core has finished it, so an access that starts in the first ``reg_clk`` cycle after the reset is held until then and is then carried out normally.
It has no other effect on the core.
The Twite-MTT interface, section Resets, is the full statement.

Payload bus
-----------

The NIC's 1,088-bit receive-payload bus enters at the west edge and leaves at the east edge through exactly three register stages.
``pld_out_valid`` is ``pld_in_valid`` delayed by three ``clk`` cycles, and ``pld_out_data`` holds the last valid word while ``pld_out_valid`` is low.
Each stage is a fenced column across the spine, from y 109.08 to 234.90 um, that holds the stage's 1,089 registers.

.. list-table::
   :header-rows: 1

   * - Stage
     - Column (x, um)
     - Place
   * - 1
     - 24.95 to 34.99
     - Within 40 um of the west edge
   * - 2
     - 438.16 to 448.20
     - 100 um east of the die centre, clear of the descriptor banks
   * - 3
     - 651.29 to 661.34
     - Within 40 um of the east edge

The routed top has 3 stages on all 1,089 bits (``make -f flow/Makefile top-targets``, first full pass).
The bus has 500 ps outside at both edges, so the chip's stations on either side must meet that budget at 1.0 GHz.

Scan
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk``, ``sensor_clk``, ``reg_clk``
   * - ``shift``
     - 1
     - 1
     - ``clk`` at 5.0 ns (200 MHz) for every register, through the test clock muxes of the register-port and sensor-interface domains, with the sensor's own clock pin stopped

Scan is full, and every register group of four bits or more that shares an enable is clock-gated through the clock gate wrapper, whose test enable is ``scan_en``.
The slice has four chains from ``scan_in[3:0]`` to ``scan_out[3:0]``, stitched by location by ``flow/scripts/scan_stitch.tcl``.
Its flops are taken one clock branch at a time, the branches in order of their mean x, each branch in serpentine order over bands of 5.4 um, and the whole order is cut into four equal chains.
The slice does not read ``test_mode``.

The top has 16 chains, stitched by ``flow/scripts/scan_stitch_top.tcl``.
Chain ``c`` runs from ``scan_in[c]`` through its segments of top registers, then through chain ``c mod 4`` of slice ``u_slice(c / 4)``, then through eight more top registers, the last of which drives ``scan_out[c]`` through a buffer at the pin.
Each chain takes a share of the top's registers in the quadrant of its slice (north-west for ``u_slice0``, north-east for ``u_slice1``, south-west for ``u_slice2``, south-east for ``u_slice3``), one of four bands of that quadrant along y, so that every share reaches the middle of the die where the scan pins are.
The eight registers of the share nearest ``scan_out[c]`` end the chain, and the rest start it in serpentine order from the register nearest ``scan_in[c]``, followed by the sensor-interface registers (chain 0 only) or the register-port registers (chain 8 only).
Because these groups are clocked through branches of different insertion delay in ``shift``, a lockup latch (``DLLx1_ASAP7_75t_R``) follows every segment: one clocked by the last register of each top segment, so a latch stands where each chain enters its slice and where chains 0 and 8 leave their own domains, and one where each chain leaves its slice, which the clock tree puts on a leaf of the top's register tree beside the slice's pin, 34 in all.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops in each (first full pass)
   * - Slice, chains 0 to 3
     - 1,022, 1,022, 1,021 and 1,022
   * - Top, chains 0 to 15, the slice chain included
     - 1,756 to 1,834

``scripts/scan_shift.sh`` shifted a pattern through every chain of both final netlists in that pass.
Only the functional and shift modes are constrained.

Power
-----

The block has one power domain, with the nets ``VDD`` and ``VSS``.
Its supply pins are the M9 straps of its grid, which run north to south over the whole die, 1.6 um wide on a 10.8 um pitch, ``VDD`` and ``VSS`` alternating 5.4 um apart.
Below them lie M8 straps of the same size running east to west, M7 straps 0.544 um wide on a 10.8 um pitch that take the slices' M6 straps, the top's own M5 and M6 mesh on a 5.4 um pitch and the M1 and M2 rails.
The chip's grid must meet the M9 straps from above, and the block routes no signal on M8 or M9.

The drop figures below rest on a bump for each rail every 50 um in both directions, each a 16 um pad.

.. list-table::
   :header-rows: 1

   * - Rail
     - Bump centres (um)
     - Bumps
     - Feed points on M9
   * - ``VDD``
     - (25 + 50i, 25 + 50j)
     - 14 x 7 = 98
     - 1,120
   * - ``VSS``
     - (50 + 50i, 50 + 50j)
     - 13 x 6 = 78
     - 960

``flow/mtt_top/bumps.tcl`` turns each pad's footprint on the M9 straps of its rail into feed points 2 um apart along each strap, and sign-off's IR analysis feeds the grid there, because one point per bump reads about 2.7% at 1.6 W/mm2.
A chip grid that feeds the block more sparsely will give a larger drop than the figures below.

For the drop analysis every SRAM is taken as active, adding 3.0 mW to each 256 x 128 macro and 2.0 mW to each 64 x 256 macro, and the sensor adds its 1.5 mA as 1.05 mW.
The 2% static drop per rail is shared out as 1.5% for the top and 0.5% for each slice, since the drops of the levels add.

.. list-table:: Static drop at the typical corner (run record Fifth pass: the slice as signed off, the top after its first routed ECO, which is not signed off; estimate)
   :header-rows: 1

   * - Place
     - Limit
     - Drop
   * - Top, ``VDD``
     - 1.5%
     - 0.77%
   * - Top, ``VSS``
     - 1.5%
     - 1.31% (worst inside ``u_slice2``)
   * - Slice alone, ``VDD``
     - 0.5%
     - 0.37%
   * - Slice alone, ``VSS``
     - 0.5%
     - 0.28%
   * - Sensor supply pins, ``VDD``
     - 1%
     - 0.35% (2.45 mV of 0.700 V)
   * - Sensor supply pins, ``VSS``
     - 1%
     - 0.33% (2.33 mV of 0.700 V)

On the first full pass the top read 2.54% and 3.88% and the sensor's ``VSS`` pins 1.02%; the supply grid was designed again on the second pass.
The top drew 305.1 mW at the typical corner on the bench workload and one slice alone 58.2 mW (same runs; estimates from the SRAMs' typical-only views and the slice's Liberty).

Slices
------

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Origin (um)
     - Pin window (um)
     - Clock pin, x (um)
   * - ``u_slice0``
     - R0
     - (4.32, 237.06)
     - y 237.06, x 238.15 to 338.15
     - About 171.2
   * - ``u_slice1``
     - MY
     - (348.18, 237.06)
     - y 237.06, x 348.18 to 448.18
     - About 515.1
   * - ``u_slice2``
     - MX
     - (4.32, 4.32)
     - y 106.92, x 238.15 to 338.15
     - About 171.2
   * - ``u_slice3``
     - R180
     - (348.18, 4.32)
     - y 106.92, x 348.18 to 448.18
     - About 515.1

Every slice signal pin is on M5, 0.096 um (two tracks) from the next, on the slice's spine edge within the 100 um nearest the die centre, and the clock pin is at the middle of that edge.
The mirrored copies ``u_slice1`` and ``u_slice3`` stand 12 nm west of their nominal place, which puts their M5 pins on the top's tracks.
The channel between the west and east slices is 10.03 um (first full pass).
The slice routes on M1 to M6 and presents its supply as M6 straps.

.. list-table:: Slice port groups, west to east along the pin edge of the slice in R0
   :header-rows: 1

   * - Group
     - Inputs
     - Outputs
     - Pins
   * - Reset and test
     - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in[3:0]``
     - ``scan_out[3:0]``
     - 11
   * - Segment
     - ``seg_ready``
     - ``seg_valid``, ``seg_data[111:0]``
     - 114
   * - Dispatch
     - ``disp_valid``, ``disp_data[105:0]``
     - ``disp_ready``
     - 108
   * - Fill
     - ``fill_valid``, ``fill_kind[1:0]``, ``fill_index[9:0]``, ``fill_last``, ``fill_data[255:0]``
     - ``fill_ready``, ``fill_done``
     - 272

The slice's ``rst_n`` is synchronous to ``clk`` and the slice takes it through one register, so its ports can still show ready or valid at the first two ``clk`` edges after it falls.
The top's stations are in reset then and take nothing.

Slice budgets
-------------

Every slice port has 250 ps outside the slice, both in and out, counted from the mean clock arrival at the slice's registers, with a minimum of 0.
The inputs are taken as driven by ``BUFx2_ASAP7_75t_R`` and the outputs as loaded by 5 fF.

.. list-table::
   :header-rows: 1

   * - Mode
     - Ports
     - Input delay, maximum and minimum
     - Output delay, maximum and minimum
   * - ``func``, 1.0 ns
     - Every port but ``clk``, ``scan_en`` and ``test_mode``
     - 250 ps, 0 ps
     - 250 ps, 0 ps
   * - ``func``
     - ``scan_en``, ``test_mode``
     - Held at 0
     -
   * - ``shift``, 5.0 ns, ``scan_en`` held at 1
     - Every port but ``clk``, ``scan_in[3:0]`` and ``scan_out[3:0]`` among them
     - 250 ps, 0 ps
     - 250 ps, 0 ps

The 250 ps leave about 50 ps for the clock-to-output of a station within about 30 um of the pin group, about 40 ps for its wire and buffer, and about 160 ps for the clock offset between the levels in every orientation (Twite-MTT plan, section Budgets).
In ``shift`` the top drives each slice scan input from a lockup latch that is open while its clock is low, so the data at the slice pin changes half a shift cycle after the top's last register of that chain launched it.

The slice's Liberty views are written with propagated clocks and no source latency at its ``clk`` pin, so every arc contains the slice's own insertion delay.
At the slow corner the slice's registers lie 498 to 538 ps behind the pin (mean 520 ps, the flow's estimate on placement parasitics) in the run record Slice routed, fifth pass, whose sign-off figures the first full pass repeated exactly.
The top balances the copies to its own registers through their clock pins, which it reaches at 521.2 to 524.8 ps at the slow corner (flow estimate, first full pass).

The table below takes the worst slack of the flat design, both levels with sign-off's parasitics, over every path through a pin of the group, in either direction.
The table is generated: ``make boundary`` runs ``scripts/boundary_slack.tcl`` four times on the sign-off runs in ``build/signoff`` and ``scripts/boundary_table.py`` writes the table between its two marker comments; its title names the run.

.. boundary table start

.. list-table:: Worst flat-timing slack at each slice boundary (ps), make boundary on the sign-off runs in build/signoff
   :header-rows: 1

   * - Group, check
     - ``u_slice0`` R0, slow
     - ``u_slice0`` R0, fast
     - ``u_slice1`` MY, slow
     - ``u_slice1`` MY, fast
     - ``u_slice2`` MX, slow
     - ``u_slice2`` MX, fast
     - ``u_slice3`` R180, slow
     - ``u_slice3`` R180, fast
   * - Dispatch, setup
     - 377.4
     - 662.3
     - 276.9
     - 604.5
     - 328.4
     - 651.5
     - 340.7
     - 641.1
   * - Dispatch, hold
     - 131.5
     - 43.5
     - 143.1
     - 49.1
     - 146.6
     - 47.4
     - 151.2
     - 53.1
   * - Segment, setup
     - 423.6
     - 688.1
     - 402.8
     - 664.8
     - 317.7
     - 629.0
     - 366.2
     - 647.4
   * - Segment, hold
     - 60.5
     - 17.3
     - 58.0
     - 17.4
     - 67.6
     - 28.4
     - 63.8
     - 17.2
   * - Fill, setup
     - 240.3
     - 536.6
     - 238.0
     - 551.1
     - 327.0
     - 617.2
     - 329.0
     - 629.9
   * - Fill, hold
     - 191.2
     - 79.5
     - 180.9
     - 67.9
     - 179.1
     - 75.8
     - 167.3
     - 63.5
   * - Reset and test in ``func``, setup
     - 136.4
     - 293.9
     - 193.1
     - 327.1
     - 134.1
     - 290.3
     - 198.1
     - 335.2
   * - Reset and test in ``func``, hold
     - 144.8
     - 57.4
     - 103.6
     - 25.1
     - 145.9
     - 60.3
     - 109.3
     - 23.9
   * - Reset and test in ``shift``, setup
     - 4431.2
     - 4699.8
     - 4367.0
     - 4648.6
     - 4437.9
     - 4710.9
     - 4397.7
     - 4668.3
   * - Reset and test in ``shift``, hold
     - 290.3
     - 120.1
     - 355.7
     - 168.4
     - 284.5
     - 109.1
     - 329.1
     - 150.9

.. boundary table end

``scripts/boundary_slack.tcl`` reads the flat design as ``scripts/flat_timing.tcl`` does and takes the same environment:

.. code-block:: sh

   for mode in func shift; do
     for corner in slow fast; do
       MODE=$mode CORNER=$corner SLICE_OUT=build/signoff/mtt_slice TOP_OUT=build/signoff/mtt_top \
         sta -exit scripts/boundary_slack.tcl | grep "^BOUNDARY-SLACK"
     done
   done

Each line gives the mode, corner, instance, orientation, group and check, then the slack and the path's start and end points, for example ``BOUNDARY-SLACK func slow u_slice0 R0 dispatch setup`` followed by the figure.
The ``func`` runs fill the dispatch, segment, fill and first reset and test rows, and the ``shift`` runs the last two.
The script stops with a failure when an input file is missing or a group matches no pin of a copy, and it prints ``no timed path`` for a group that no constrained path crosses.

Thermal sensor views
--------------------

The project wrote the sensor's views from its stated figures (16 x 12 um, signal pins on M4 along the north edge, supply pins on M5, 150 ps setup, 300 ps clock to output, 1.5 mA), so every figure in them is an estimate until the analog team's own views replace them.
Its placement, keep-out and supply are given in the Thermal sensor note.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``thermal_sensor.lef``
     - Abstract, ``CLASS BLOCK``, 16.000 x 12.000 um, signal pins on M4, supply straps on M5, obstructions on M1 to M5
   * - ``thermal_sensor_slow.lib``
     - Timing model at SS, 0.63 V, 100 C
   * - ``thermal_sensor_typical.lib``
     - Timing model at TT, 0.70 V, 25 C
   * - ``thermal_sensor_fast.lib``
     - Timing model at FF, 0.77 V, 0 C
   * - ``thermal_sensor.sv``
     - Black-box stub for synthesis
   * - ``thermal_sensor_model.sv``
     - Behavioural model for a testbench, which reads its temperature code from ``thermal_env::temperature``

The three timing models carry the same timing figures, because only one set is known, and the sensor's 1.5 mA as leakage power (0.945, 1.050 and 1.155 mW).
The sign-off constraints therefore give the sensor the 10% derate of a typical-only view.

Every signal pin is a minimum-width M4 shape (0.144 x 0.024 um) on the topmost M4 track of the block, centred at y = 11.964 um, with x centres 0.768 um apart.

.. list-table::
   :header-rows: 1

   * - Pins, west to east
     - Direction
     - x centres (um)
   * - ``threshold[0]`` to ``threshold[7]``
     - in
     - 0.732 to 6.108
   * - ``enable``, ``rst_n``, ``clk``
     - in
     - 6.876, 7.644, 8.412
   * - ``alarm``
     - out
     - 9.180
   * - ``temperature[0]`` to ``temperature[7]``
     - out
     - 9.948 to 15.324
   * - ``VDD``
     - supply
     - M5 straps 1.728 to 2.232 and 9.744 to 10.248, y 0.3 to 11.4
   * - ``VSS``
     - ground
     - M5 straps 5.712 to 6.216 and 13.728 to 14.232, y 0.3 to 11.4

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Setup of ``rst_n``, ``enable``, ``threshold`` to rising ``clk``
     - 150 ps
     - Stated figure
   * - Hold of the same inputs
     - 10 ps
     - Project estimate
   * - ``clk`` to ``temperature`` and ``alarm``
     - 300 ps
     - Stated figure
   * - Output transition
     - 20 ps
     - Project estimate
   * - Input capacitance
     - 1 fF
     - Project estimate

The sensor's inputs are driven by interface registers on the same ``sensor_clk`` edge that clocks it, and its outputs are captured by interface registers at the next edge, so each path has the 8 ns period less these figures, and hold at its inputs is the tighter check.

Rebuilding the views
--------------------

Every view is rebuilt from the checkout and the installed tools.
The times are those of the run record Seventh pass, which built both levels from an empty ``build/``; the thread count of each step is given beside its time.

.. list-table::
   :header-rows: 1

   * - Step
     - Command
     - Time
   * - Slice, synthesis to GDS
     - ``make -f flow/Makefile slice-final``
     - 54 min (8 threads), 41 of them in detailed routing
   * - Slice, first routed ECO (clock leaves, Vt swaps)
     - ``make -f flow/Makefile slice-eco``
     - 28 min (8 threads)
   * - Slice, second routed ECO on sign-off's parasitics
     - ``make -f flow/Makefile slice-eco-repair``
     - About 26 min (8 threads): 4 min for sign-off's ``slack`` run, 22 min for the edit, its route, fill and GDS
   * - Slice abstract and timing models
     - ``make -f flow/Makefile slice-views``
     - About 1 min (three sessions, one corner each)
   * - Top, synthesis to placement
     - ``make -f flow/Makefile top-place``
     - 33 min (8 threads), 28 of them in global placement
   * - Top, clock tree
     - ``make -f flow/Makefile top-final``, which continues from placement
     - 7 min (8 threads)
   * - Top, global route
     - (same run)
     - 5 min (8 threads)
   * - Top, detailed route
     - (same run)
     - 1 h 19 min (14 threads; 2 h 6 min at 10 threads in the run record Sixth pass)
   * - Top, routed ECO: sign-off's ``slack`` run and the shift mode's hold lists
     - (same run, ``top-eco-inputs``)
     - 8 min (14 threads)
   * - Top, routed ECO: edit
     - (same run, ``top-eco-edit``)
     - 4 min (14 threads)
   * - Top, routed ECO: route of the touched nets, fill, final report and GDS
     - (same run, ``top-eco-route`` and ``top-eco-finish``)
     - 1 h 29 min for the route of 18,820 nets and 3 min for fill, final report and GDS (14 threads)
   * - Slice sign-off
     - ``signoff run signoff/mtt_slice.toml -j 8 --out build/signoff/mtt_slice``
     - 25 min (2 jobs, beside the top's route); 15 min at 4 jobs
   * - Top sign-off
     - ``signoff run signoff/mtt_top.toml -j 8 --out build/signoff/mtt_top``
     - 35 min (12 jobs, run record Sixth pass)
   * - Hand-off folder and its check
     - ``make handoff``
     - Not timed

The top must be built on the slice views of the final slice, so the slice views come after the slice's GDS and before the top's synthesis.
``make signoff`` runs the build, both sign-off runs and the project's own scripts in this order, after which ``make handoff`` writes the folder.
The sensor's views are committed files and have no build step.
