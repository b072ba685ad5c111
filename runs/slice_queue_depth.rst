Slice request-queue depth
=========================

``QUEUE_DEPTH`` is the one parameter that moves the slice's size, and it is set to the depth within 4 to 16 that comes nearest 24,000 cells per slice as placed.
The slice was synthesized at depths 4, 8 and 16 with ``make -f flow/Makefile slice-synth`` on commit 2f7c52a, each in a copy of the checkout with only ``QUEUE_DEPTH`` changed, and depth 16 was then placed with ``slice-place`` (4 threads).
Counts are of ``synth_stat.txt`` after synthesis, and of the placed cells without taps, end caps and fill after detailed placement.

.. list-table::
   :header-rows: 1

   * - Depth
     - Synthesized cells
     - Synthesized area (um2, with SRAMs)
     - Placed cells
   * - 4
     - 16,111
     - 16,151
     - not placed
   * - 8
     - 17,979
     - 16,409
     - 19,785 on commit 1108e96 (``mtt_slice_place.txt``)
   * - 16
     - 20,966
     - 16,838
     - 22,880

Each step of the queue adds an entry of the 106-bit dispatch word with its clock gate, about 370 cells per entry from 8 to 16.
No accepted depth reaches 24,000 placed cells.
Depth 16 comes nearest, 1,120 short, so it was chosen (commit 2eb4b93).
The queue is bypassed while empty, so hit latency and throughput do not depend on it.

Placement adds about 10% to the synthesized count, mostly input and output buffers (379 and 116 at depth 16) and repair buffers on long nets to the extent banks.
Hold buffers are not yet counted, because hold is repaired after clock tree synthesis.

On commit 2eb4b93, which also changed the fill arbiter and the extent pick, depth 16 gives 20,381 synthesized and 22,464 placed cells (see ``slice_place_timing.rst``).
