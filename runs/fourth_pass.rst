Fourth pass: the top built again from synthesis
===============================================

The top was built again from synthesis on 1a34c5d, with the slice kept from the second pass (sign-off on 35543db) and its views unchanged.
The changes answer causes read off the third build's sign-off (``runs/third_pass.rst``).

Causes found on the third build
-------------------------------

Clock estimate
  ``flow/scripts/clock_calibration.tcl`` on the third build's final database, slow corner, func mode, 12,445 clock pins:

  .. list-table::
     :header-rows: 1

     * - Clock wires
       - Registers' mean arrival
       - Each gate's registers against the estimate
     * - estimate on M6 (the third build's setting)
       - 604.0 ps
       - 15 to 118 ps later in the SPEF
     * - estimate on M5
       - 640.7 ps
       - -18 to +46 ps
     * - estimate on M4
       - 667.2 ps
       - (not tabulated)
     * - sign-off's SPEF (``build/signoff/mtt_top``)
       - 636.4 ps
       -

  The router put the clock wires on M4 and M5 (13.0 mm), M2 and M3 (21.5 mm, mostly the last microns to the pins) and hardly on M6 and M7 (0.7 mm), although global routing offers the clock M4 to M7.
  The tree's estimate now takes M5.
  The latest gated branches on the M5 estimate were the fill writer's two hold banks and the fill station's data (806.6, 782.9 and 780.1 ps against the mean's 640.7): the gates stood up to 38 um from their registers, and the branch above them ran 170 um from its tap's tree.

Wire repeaters
  346 of the third build's wire repeaters were HB1xp67 delay cells, which the clock-tree step frees for hold repair and its slew repair then took as well.
  One drove 27.5 fF at 0.636 ns of slew on ``req_data[21]`` (the worst input setup path, -258.3 ps); 229 of the 632 slew misses are on ``wire`` cells' pins and 167 on the inputs of placement buffers that they drive.

Sensor keep-out
  The 47 shapes were M5 jogs and their vias of 15 other nets changing M6 tracks inside the M5 columns above the sensor's pins, which ran up to the keep-out's north edge.
  The sensor's own nets leave their pins by a via to M5 and another to M6 within about 0.3 um.

Changes (1a34c5d)
-----------------

- ``rtl/mtt_axi_reader.sv``: the AXI address and length registers on the free tree with a load enable (third attempt of ``runs/third_pass.rst``).
- ``flow/mtt_top/config.mk``: ``MTT_CLOCK_RC_LAYER = M5``.
- ``flow/scripts/cts_pre.tcl``: clock gates moved to the centre of their registers before the tree is built (``MTT_GATES_TO_REGISTERS``).
- ``flow/scripts/cts_post.tcl`` and ``flow/scripts/routed_eco.tcl``: the delay cells barred from slew repair.
- ``flow/mtt_top/floorplan.tcl``: M5 columns over the sensor's pins 0.35 um tall.
- The top's ECO keeps the clock wires and splits no leaves; ``scripts/scan_shift.sh`` allows the bench 60 minutes.

Build to global route
---------------------

``make -f flow/Makefile top-place``, then the flow's ``do-cts`` and ``do-5_1_grt`` at 8 threads (logs under ``build/flow/mtt_top/logs``), on 1a34c5d:

- Synthesis to detailed placement: 40 minutes. 46,187 cells placed, 7,509.1 um2 of cells, 67.7% of the core with taps and macros, SLVT 2.4%.
- Clock tree: 326 clock gates moved to their registers (3,425 um in all), 58 leaves split, 266 and 57 leaves delayed in two rounds, 30 late leaves moved one level up; the registers' mean at 548.5 ps after the leaf steps and 578.4 ps once the slices were balanced (slice registers 597.3 ps, pins 311.7 to 314.5 ps), slow corner, M5 estimate. Hold repair: 5,351 buffers, then 63 after the slew repair (third build: 6,014). Setup after the tree -80.5 ps on a scan path into the sensor interface.
- Global route: no overflow, 1,562,645 um, 6 minutes.

``flow/scripts/clock_calibration.tcl`` on ``4_cts.odb`` (M5 estimate): the registers' mean 614.5 ps; the latest gated branch is the lookup's second gate at 690.2 ps (+76 ps), the fill station's data gate at 668.1 ps (+54 ps); on the third build's database the latest were 140 to 165 ps after the mean.
``flow/scripts/port_skew_probe.tcl`` (estimates, M5): no port register beyond 50 ps of the mean (-26.0 to +21.6 ps; 55 on the third build); clock pins over 50 ps of slew: the register port's ``command_addr[7:9]``, ``[3]``, ``[10:11]`` and a lockup latch (108 to 144 ps) on leaves up to 68 by 100 um that the leaf split passed over because the tree builder had hung a dummy load on them (fixed in 22e090b for later builds; the routed ECO splits such leaves), and two pins at 60 to 62 ps.

``scripts/timing_survey.tcl`` on ``5_1_grt.odb`` (placement parasitics, one corner a session):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - 16 endpoints, worst -15.3 ps (slice scan outputs), -7.6 ps (``axi_rdata``), -8.0 ps (a scan input)
     - met
   * - func, fast
     - met
     - met
   * - shift, slow
     - met
     - 2 endpoints: -35.0 ps and -16.0 ps into the register port's ready and acknowledge synchronizers
   * - shift, fast
     - met
     - the same two, -29.2 and -17.8 ps
