Slice clock tree
================

The stock clock-tree step of the flow put the ten SRAMs of the slice on a macro tree of their own and balanced it only coarsely against the registers.
On the placed slice of commit 2eb4b93 (4 threads, a copy of the checkout) the SRAM clock pins came 734 to 757 ps after the clock pin and the registers 216 to 222 ps, and timing repair after the tree then stopped on its buffer limit:

::

   215.59  733.90 latency
           518.31 skew
   [INFO RSZ-0046] Found 8882 endpoints with hold violations.
   [ERROR RSZ-0060] Max buffer count reached.

Fix
---

``flow/scripts/cts_pre.tcl`` takes the SRAM clock pins off the clock before the tree is built and sets the clock wires to M5.
``flow/scripts/cts_post.tcl`` gives the SRAMs a subtree of their own from the clock port: one BUFx12 for each facing pair of macros, fed by a trunk that is lengthened, one buffer at a time, until the SRAMs' mean latency comes within 20 ps of the registers' mean at the slow corner.
It then reads the SDC again with the tree built, so that the port budgets follow the mean clock arrival, and repairs setup and hold.
A first version that hung each SRAM on the nearest leaf of the register tree drew leaves up to 224 um away and made the SRAMs 300 ps late, so it was dropped.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Register latency
     - SRAM latency
     - Hold buffers
     - Setup after repair
     - Hold after repair
   * - Stock tree, 2eb4b93 copy
     - 216 to 222 ps
     - 734 to 757 ps
     - stopped at the limit
     - not reached
     - not reached
   * - SRAM subtree, 2eb4b93 copy
     - 467.5 ps mean
     - 452.5 ps mean, six trunk buffers
     - 5,238
     - -27.1 ps
     - +14.6 ps
   * - SRAM subtree, ``make`` flow on a055d4d (8 threads)
     - 455.6 ps mean
     - 448.7 ps mean, six trunk buffers
     - 5,512
     - -42.2 ps
     - +14.5 ps
   * - Same, with scan chains ordered by clock branch
     - 456.3 ps mean
     - 448.7 ps mean, six trunk buffers
     - 2,631
     - -42.7 ps
     - +15.0 ps

Slack here is at the slow and fast corners with placement parasitics.
The hold buffers are many, about one for every four cells.
Of the 5,512 in the ``make`` run, 3,136 end on a scan flop's SI pin, because the chains are stitched by location alone and step between registers of different gated branches, which the tree builder balances against each other only coarsely.
``flow/scripts/scan_stitch.tcl`` was then changed to take the flops one clock branch at a time, which leaves about ten branch changes in each chain, and the tree's hold buffers fell from 5,512 to 2,631 with the same slack.
The register tree's own balance is the next thing to improve.
The option ``-balance_levels`` was tried once on the copy and changed nothing.
