Slice routed
============

The slice was taken from synthesis to GDS with ``make`` on commit a055d4d plus the flow settings later committed as dc1886e (8 threads): placement with repair, the clock tree of ``slice_clock_tree.rst``, global routing with the 15% derate, detailed routing and fill.
Its scan chains in this run were still stitched by location alone; the order by clock branch came after it.
Slack below is from a session of its own for each corner, on ``6_final.odb`` with the flow's extracted ``6_final.spef`` and the functional SDC with the tree built.
It is not a sign-off figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells (without taps, end caps and fill)
     - 26,738, cell area 3,665.3 um2, of which 3,569 are hold buffers by name
   * - SLVT share
     - 8.3%
   * - Global route overflow
     - 0, with 20.7% of the derated tracks used
   * - Detailed route violations
     - 0 (``DRT-0199``), no antenna violations
   * - Setup, slow corner
     - -143.0 ps, TNS -8,950.7 ps
   * - Hold, fast corner
     - +1.2 ps
   * - Setup, fast corner
     - +206.3 ps

Setup lost about 100 ps between global and detailed routing.
The worst endpoints are the extent banks' address pins, reached from the split's ``segment_valid`` through the emit and bank-select logic, and about 330 ps of the path is two repeaters driving the 200 um wire from the logic at the slice's east end to the far banks:

::

   171  1147 v rebuffer10178/Y (BUFx24_ASAP7_75t_L)
   157  1304 v place5057/Y (BUFx12f_ASAP7_75t_SL)
    32  1426 v g_extent_bank[2].u_bank.u_macro/addr_in[0] (fakeram_256x128)
   363  1363   clock network delay (propagated)

The SRAM clock arrives at 363 ps, against 490 ps at the launching register, because the SRAM subtree is balanced to the registers' mean latency and these control registers are among the latest.
The fix to try next is in the RTL: register each bank's address and enable beside the bank one cycle earlier, so that no combinational path crosses the slice to an SRAM.
That needs the split's continuation read to be requested a cycle ahead, which also takes the bank select off this path.

Not checked in this run: the shift mode, sign-off's own extraction, DRC by the kit's deck, LVS and IR drop.
