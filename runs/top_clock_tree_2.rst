Top clock tree at both corners
==============================

The top's flow reads timing with the slow and the fast corner in one session.
Sign-off loads one corner a session, so the globally routed top of commit cba15b8 was read again with ``scripts/timing_survey.tcl`` (one corner, placement parasitics, clock wires at M5's resistance as the clock-tree step estimates them).
All figures here come from that script unless another source is named.

Survey of the cba15b8 run
-------------------------

After the flow's hold repair (2,478 buffers, stopped at the resizer's limit) the survey read:

.. list-table::
   :header-rows: 1

   * - Corner
     - Mean register latency
     - Hold endpoints missed
     - Worst groups
   * - slow
     - 936.2 ps
     - 2,603
     - payload inputs -97.2 ps (1,088), AXI read data -97.1 ps (512), AXI beats into the fill buffers -63.9 ps, sensor threshold -179.5 ps
   * - fast
     - 513.6 ps
     - 3,343
     - fill buffers -112.5 ps (512), payload inputs -55.2 ps (1,088), AXI read data -53.7 ps (512)

Three causes stood out in the paths:

- The SRAM subtree ran from the clock port at the south channel mouth to a buffer at the six SRAMs' centre (180 um) and from there on one net to the three pair buffers, 265 um east to the fill buffers. That wire's delay depends on the layers the router gives it and does not scale with the corner. With M5's resistance the fill buffers' clock came 103 ps after the registers' mean at the slow corner (1,039 against 936 ps) and 99 ps after it at the fast one (613 against 514 ps); with the platform's clock wire resistance (51 ohm/um), 293 and 233 ps after it (1,296 against 1,003 ps, 832 against 599 ps).
- The sensor clock is a generated clock on its gate's output. With both corners in one session its source latency mixes them: the flow read the sensor's registers at 902 ps and balanced them to the registers there, while the slow corner alone reads them at 1,127 ps. A two-corner probe read the gate output at 700.3 ps at both corners.
- The input ports' budgets count from a reference register's latency. With the constraints' 5% derates the reference's early latency lies about 120 ps before the capturing register's late one at the slow corner (869.6 against 992.7 ps on one register), and no common path is credited to a port, so each input bit needs about 100 ps of hold delay at the slow corner.

Changes (commit 9668f94)
------------------------

- Each SRAM pair takes its clock from the nearest ungated clock net at least 100 ps before the registers' mean (``flow/mtt_top/sram_clock.tcl``), with delay buffers beside the pair's buffer.
  A first version hung the pairs on the nearest register leaves' inputs; since most leaves sit behind clock gates, the pairs stood 60 to 110 um from them and came 40 to 60 ps late.
- The sensor clock's delay chain is sized by a probe that loads the slow corner alone (``flow/scripts/clock_probe.tcl``, run as a subprocess of the clock-tree hook).
- Leaves more than 35 ps after the mean move one buffer level up where a clock buffer drives that level and keeps at most 10 loads. A first version also moved them onto clock gates' outputs; those branches then came 100 ps later (129 ps through one gate with six loads), and the survey read them at 1,008 to 1,054 ps.
- Hold repair may add 15% of the instances and use the kit's delay cells (HB1xp67 to HB4xp67). With buffers alone and 8%, repair stopped at 4,953 buffers; at 15% it stopped at 9,293 with the inputs still 40 to 60 ps short.
- The top's clock nets above the leaves route on M4 to M7.

Result
------

The top was taken again from its placed database of cba15b8 through the clock tree (about 8 minutes at 6 threads) and global routing (8 threads):

.. list-table::
   :header-rows: 1

   * - Figure
     - cba15b8
     - 9668f94
   * - SRAM pairs against the registers, flow estimate, slow
     - 907.2 against 921.8 ps (mean of six)
     - 931.3, 924.6 and 927.1 against 921.3 ps
   * - Sensor registers against the registers, slow corner alone
     - 1,127 against 936 ps
     - 950.8 against 942.1 ps (probe)
   * - Hold buffers
     - 2,478, at the resizer's limit
     - 8,414, within the limit
   * - Hold, slow, after repair
     - 2,603 endpoints, -179.5 ps
     - 5 endpoints, -8.2 ps
   * - Hold, fast, after repair
     - 3,343 endpoints, -112.5 ps
     - 207 endpoints, -7.3 ps (AXI read data)
   * - Setup, slow
     - 16 endpoints
     - 260 endpoints: AXI read data -36.5 ps (151), request data -80.8 ps (95), scan paths down to -561.6 ps
   * - Global route
     - no overflow after 6 iterations
     - no overflow after 6 iterations

The new setup misses on the request and AXI inputs come from the hold repair: on ``req_data[10]`` an HB4xp67 at the port drives 13.7 fF and takes 255.5 ps at the slow corner.
The scan paths (``scan_in`` into the register port's flops through their 1 ns bound, and lockup latches into the slices' scan inputs) are shift paths that the flow times in its functional mode because it leaves ``scan_en`` free; sign-off's functional mode holds ``scan_en`` low.
