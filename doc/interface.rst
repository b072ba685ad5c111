Twite-MTT interface
===================

Twite-MTT translates a memory region key and a byte range into physical segments.
A request names a region by its 32-bit key, an offset into the region and a byte length.
The answer is one or more segments on the segment port, each a physical address and a length, in address order, the last one flagged.
Region descriptors are written through the register port.
Extent lists stay in host memory and are fetched over the AXI4 read manager when a request finds its region not resident.
This page defines what is seen at the ports and registers of ``mtt_top``, fully enough to build a reference model and a testbench from it.

Ports
-----

Every port is synchronous to ``clk`` unless the table says otherwise.
A valid/ready port transfers one word at each rising edge of ``clk`` where both are high.
A sender never withdraws a word or changes it while its valid is high and ready is low.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous assertion, at least 32 ``clk`` cycles long
   * - ``req_valid``, ``req_ready``
     - in, out
     - 1, 1
     - Request handshake
   * - ``req_data``
     - in
     - 128
     - Request word
   * - ``seg_valid``, ``seg_ready``
     - out, in
     - 1, 1
     - Segment handshake
   * - ``seg_data``
     - out
     - 128
     - Segment word
   * - ``axi_ar*``
     - out (``axi_arready`` in)
     - AXI4
     - Read address channel: ``arvalid``, ``arready``, ``araddr[63:0]``, ``arid[3:0]``, ``arlen[7:0]``, ``arsize[2:0]``, ``arburst[1:0]``
   * - ``axi_r*``
     - in (``axi_rready`` out)
     - AXI4
     - Read data channel: ``rvalid``, ``rready``, ``rdata[511:0]``, ``rid[3:0]``, ``rresp[1:0]``, ``rlast``
   * - ``pld_in_valid``, ``pld_in_data``
     - in
     - 1, 1088
     - Receive payload bus from the NIC
   * - ``pld_out_valid``, ``pld_out_data``
     - out
     - 1, 1088
     - Receive payload bus to the host interface
   * - ``reg_clk``
     - in
     - 1
     - Register port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - Register port reset, active low, asynchronous assertion, at least 2 ``reg_clk`` cycles long
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - Register access handshake, on ``reg_clk``
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 12, 32
     - Access direction, byte address and write data, on ``reg_clk``
   * - ``reg_rdata``
     - out
     - 32
     - Read data, valid while ``reg_ack`` is high
   * - ``therm_alarm``
     - out
     - 1
     - Over-temperature alarm to the power manager, on ``therm_clk``
   * - ``therm_clk``
     - out
     - 1
     - Forwarded sensor clock, ``clk`` divided by 8
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - Scan shift enable and test mode, both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - Scan chains

Request word
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [31:0]
     - ``key``
     - Region key. Bits [9:0] are the region index, bits [31:10] must equal the descriptor's key tag
   * - [79:32]
     - ``offset``
     - Byte offset into the region
   * - [111:80]
     - ``length``
     - Byte length
   * - [123:112]
     - ``tag``
     - Returned in every segment of the request
   * - [127:124]
     - ``access``
     - Rights that the access needs, one bit each, compared with the descriptor's rights

Segment word
------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [63:0]
     - ``address``
     - Physical address, 0 in a fault segment
   * - [95:64]
     - ``length``
     - Byte count, 0 in a fault segment
   * - [107:96]
     - ``tag``
     - The request's tag
   * - [108]
     - ``last``
     - 1 on the last segment of the request
   * - [111:109]
     - ``status``
     - Status code (table below)
   * - [127:112]
     - reserved
     - 0

.. list-table::
   :header-rows: 1

   * - Code
     - Name
     - Cause
   * - 0
     - ``OK``
     - Translated
   * - 1
     - ``KEY``
     - The descriptor at the key's index is not valid, or its key tag differs from key bits [31:10]
   * - 2
     - ``RIGHTS``
     - The request's access bits include a right that the descriptor does not grant
   * - 3
     - ``RANGE``
     - The offset is 2^44 or more, the offset lies before the region's first extent or in a gap, or the request runs past the region's last extent or into a gap
   * - 4
     - ``LENGTH``
     - The request's length is 0
   * - 5
     - ``FILL``
     - The extent list fetch of the region ended with an AXI error response

A fault segment has address 0, length 0, ``last`` 1 and the fault's status.
Where several causes apply, the first in the order ``KEY``, ``RIGHTS``, ``RANGE`` (offset 2^44 or more), ``LENGTH`` is reported.
A request with one of these four faults gets exactly one segment, the fault segment.

Regions and extents
-------------------

A region is described by a descriptor at its index (key bits [9:0]).
Its extent list is an array of 16-byte extents in host memory, sorted by start page in strictly ascending order.
Each extent maps a run of 4 KB pages of the region to physical memory.

.. list-table:: Extent, 16 bytes, little endian
   :header-rows: 1

   * - Bytes
     - Field
     - Meaning
   * - 0 to 3
     - ``start_page``
     - First page of the extent, in units of 4 KB of region offset (offset bits [43:12])
   * - 4 to 7
     - ``page_count``
     - Number of 4 KB pages
   * - 8 to 15
     - ``physical_base``
     - Physical byte address of the extent's first page

Bit ``b`` of extent ``j`` lies at byte ``16j + b/8`` of the list, so a 512-bit AXI beat at list offset ``64m`` holds extents ``4m`` to ``4m+3`` with extent ``4m+k`` in bits ``[128k+127:128k]``.
A list that is not sorted by strictly ascending start page gives translations that this page does not define.

Each slice caches up to 64 regions in 64 blocks of 32 extents.
A region owns ``block_count`` consecutive blocks from ``first_block`` in its slice and holds at most 256 extents.
Regions may share blocks.
Filling a region evicts every resident region of the same slice whose blocks overlap it, so their next requests miss and fetch their lists again.
The eviction is made when the fill starts, whether the fill then succeeds or fails.

Translation
-----------

Let ``P`` be the request's offset bits [43:12], ``E[0]`` to ``E[n-1]`` the region's extents and ``n`` its extent count.
The extent that holds the offset is the last ``E[i]`` with ``E[i].start_page <= P``.
If there is none, or ``P >= E[i].start_page + E[i].page_count``, the request gets one ``RANGE`` fault segment.

Otherwise the first segment starts at ``E[i].physical_base + offset - 4096 * E[i].start_page`` (modulo 2^64).
Its length is the smaller of the remaining request length and the bytes from the offset to the end of the extent, ``4096 * (E[i].start_page + E[i].page_count) - offset``.
While request bytes remain, the next segment covers ``E[i+1]`` from its start, with the smaller of the remaining length and the extent's ``4096 * page_count`` bytes, and so on.
The segment that uses up the request's length has ``last`` set and status ``OK``.
If bytes remain after ``E[n-1]``, or the next extent does not begin where the previous one ended (``E[i+1].start_page != E[i].start_page + E[i].page_count``), the segments already sent stand and one ``RANGE`` fault segment ends the request.

Example: ``E[0] = {start_page 16, page_count 2, physical_base 0x8000_0000}`` and ``E[1] = {start_page 18, page_count 1, physical_base 0x9000_0000}``.
A request at offset 0x11800 of length 0x1000 gets ``{0x8000_1800, 0x800, last 0}`` and ``{0x9000_0000, 0x800, last 1}``.
A request at offset 0x12800 of length 0x1000 gets ``{0x9000_0800, 0x800, last 0}`` and a ``RANGE`` fault segment.

Ordering
--------

The segments of one request appear on the segment port one after another, with no other request's segment between them.
Requests to one region whose key is valid (every status other than ``KEY``) are answered in the order in which they were accepted, including their fault segments.
A ``KEY`` fault segment may overtake earlier requests.
Requests to different regions may be answered in any order.

Throughput and latency
----------------------

The request port accepts one request per cycle and the segment port gives one segment per cycle while single-extent hits are spread over the four slices and ``seg_ready`` stays high.
A single-extent hit to an idle slice gives its first segment 16 cycles after its request transfer: a request transferred at edge 0 has ``seg_valid`` high after edge 15 and its segment transferred at edge 16.
The limit is 18 cycles.
While ``seg_ready`` stays high and no fill is writing the request's slice, the segments of one request are transferred in consecutive cycles.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``.
The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.
The port raises ``reg_ack`` when the access is complete, with ``reg_rdata`` valid for a read.
The host then drops ``reg_req``, and the port drops ``reg_ack``.
The inputs must stay stable until ``reg_ack`` is seen high, and a new access starts only after ``reg_ack`` is seen low.
``reg_addr[1:0]`` are ignored.
A read of an unmapped address returns 0, and a write to it or to a read-only register is acknowledged and ignored.
Every access waits for its acknowledge while the core is in reset or clearing the descriptors after a reset (section Resets).

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - R
     - 0x4D54_5401
   * - 0x004
     - ``STATUS``
     - R
     - [0] a fill is fetching its extent list or writing its slice, [1] the last descriptor write was refused, [2] ``FILL_ERROR`` holds an error
   * - 0x010 to 0x01C
     - ``DESC_WORD0`` to ``DESC_WORD3``
     - RW
     - Descriptor staging words (table below), reset to 0
   * - 0x020
     - ``DESC_WRITE``
     - W
     - [9:0] region index: write the staged descriptor to that region
   * - 0x024
     - ``INVALIDATE``
     - W
     - [9:0] region index: invalidate that region
   * - 0x030
     - ``FILL_ERROR``
     - R, write clears
     - [9:0] region index and [17:16] ``rresp`` of the first fill error since the last clear, [31] valid
   * - 0x040
     - ``THERM_TEMP``
     - R
     - [7:0] last temperature code from the sensor, [8] alarm
   * - 0x044
     - ``THERM_CONTROL``
     - RW
     - [7:0] alarm threshold, reset to 0xC8, [8] sensor enable, reset to 1

Command registers (``DESC_WRITE``, ``INVALIDATE``) read as 0.
Unused bits of the staging words read back as written and are ignored by ``DESC_WRITE``, and unused bits of the other registers read 0.

.. list-table:: Descriptor staging words
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - ``DESC_WORD0``
     - [31:0]
     - ``list_address`` [31:0], the host byte address of the extent list
   * - ``DESC_WORD1``
     - [31:0]
     - ``list_address`` [63:32]
   * - ``DESC_WORD2``
     - [21:0]
     - ``key_tag``, compared with key bits [31:10]
   * - ``DESC_WORD2``
     - [23:22]
     - ``slice``
   * - ``DESC_WORD2``
     - [29:24]
     - ``first_block``
   * - ``DESC_WORD3``
     - [3:0]
     - ``block_count``
   * - ``DESC_WORD3``
     - [12:4]
     - ``extent_count``
   * - ``DESC_WORD3``
     - [19:16]
     - ``rights``, one bit per access bit of the request
   * - ``DESC_WORD3``
     - [31]
     - ``valid``

Descriptor write
~~~~~~~~~~~~~~~~

A write to ``DESC_WRITE`` first invalidates the region as ``INVALIDATE`` does.
It then checks the staged descriptor.
If ``valid`` is 1 and any of the following holds, the write is refused, the region stays invalid and ``STATUS[1]`` is set:

- ``list_address[5:0]`` is not 0
- ``block_count`` is 0 or more than 8
- ``first_block + block_count`` is more than 64
- ``extent_count`` is 0 or more than ``32 * block_count``

Otherwise the descriptor is written not resident, ``STATUS[1]`` is cleared and ``reg_ack`` follows.
A staged ``valid`` of 0 leaves the region invalid and is not refused.
The first request to a valid region that is not resident starts the fetch of its extent list.

Invalidation
~~~~~~~~~~~~

A write to ``INVALIDATE`` waits until no fill of that region is under way and every request parked for it has been dispatched.
It then holds the request port, lets the lookup drain and clears the descriptor.
The drain waits for the slices to take the lookup's requests, so while ``seg_ready`` is held low and requests back up, every ``DESC_WRITE`` and ``INVALIDATE`` waits, whatever its region.
If a request that was in the lookup has missed on the region and parked during that drain, the clear is not made and the invalidation waits for that fill as well.
``reg_ack`` is given once every request that read the descriptor before the clear has been translated to its last segment, although that segment may still wait at the segment port.
After ``reg_ack`` no request is translated through the region's old descriptor, so software may reuse its blocks and extent list.
Requests that read the descriptor after the clear get ``KEY`` fault segments.

Misses and fills
----------------

One fill is under way at a time.
A request to a valid region that is not resident is parked, and later requests to the same region are parked behind it, up to four in all.
Requests to other resident regions keep flowing past the parked ones.
A request that finds another region's fill under way, or the four places taken, stops the request port until the fill has ended and the parked requests have been dispatched, and is then looked up again.

The fill reads the region's list of ``extent_count`` extents from ``list_address``.
The read manager issues INCR bursts (``arburst`` 1) of 64-byte beats (``arsize`` 6) with ``arid`` 0, each of at most 16 beats, none crossing a 4 KB boundary of ``araddr``, in ascending address order, covering ``ceil(extent_count / 4)`` beats.
At most two bursts are outstanding.
``axi_rready`` is high while a burst is outstanding.
``rid`` must be 0.
Extents past ``extent_count`` in the last beat are ignored.

When every beat has arrived with ``rresp`` 0 (OKAY), the region's extents and fences are written into its slice, the region is marked resident, and the parked requests are dispatched in order ahead of any later request to the region.
If any beat has ``rresp`` other than 0, the fill fails and no further burst is issued.
A burst whose ``axi_arvalid`` rises at the edge that takes the first error beat is still issued, and its beats are taken before the fill ends.
The fill ends at the third edge after the one that takes the last ``rlast`` beat.
At that edge ``STATUS[0]`` falls, ``STATUS[2]`` is set, and ``FILL_ERROR`` records the region and the ``rresp`` of the fill's first error beat unless it already holds an error.
The region stays not resident.
Every parked request without a ``RIGHTS``, ``RANGE`` or ``LENGTH`` fault gets one ``FILL`` fault segment, and one with such a fault gets that fault segment, in order.

A request to the region transferred after the edge that takes the last ``rlast`` beat is not parked on the failed fill.
It holds the request port until the parked requests have been dispatched and then starts a new fill.
Whether an earlier request to the region is parked on the failed fill is free.

Resident regions of the same slice whose blocks overlap the filled region's blocks are marked not resident before the fill writes its slice, and every request to them that is already past the descriptor lookup is answered before the first write.

Thermal sensor
--------------

The sensor converts on ``sensor_clk``, ``clk`` divided by 8, while ``THERM_CONTROL[8]`` is 1.
``THERM_TEMP`` gives the last temperature code.
The alarm is 1 while the sensor is enabled and the code of its last conversion since the reset is at or above ``THERM_CONTROL[7:0]``.
The sensor compares the code with the threshold that it holds at that conversion, so a new threshold shows in the alarm only after a conversion.
``therm_alarm`` is registered on ``sensor_clk`` and changes within 4 ns (50% of the sensor clock period) after the rising edge of ``therm_clk``, which the power manager uses to sample it.

A core reset clears ``therm_alarm`` at the first rise of ``therm_clk`` after ``rst_n`` is asserted, within 8 ``clk`` cycles, and it stays 0 until the sensor's first conversion after the reset.
From the 17th cycle of a core reset until the sensor-domain reset has ended, ``therm_alarm`` is also held at 0 by a ``clk`` register, which changes only while the alarm register is 0.
This changes nothing in operation, but it gives ``therm_alarm`` the value 0 at power-up, when the sensor clock has no known phase, before a reset of the required 32 cycles ends.

Payload bus
-----------

``pld_out_valid`` is ``pld_in_valid`` delayed by exactly three ``clk`` cycles, and while it is high ``pld_out_data`` is the ``pld_in_data`` of three cycles earlier.
While ``pld_out_valid`` is low, ``pld_out_data`` holds the last word that was valid.
The payload stations have no reset, so the bus passes through unchanged while the core is in reset.

Resets
------

``rst_n`` resets the core and sensor domains and ``reg_rst_n`` the register-port domain.
Each is asserted asynchronously and released synchronously in its own domain.

While the core is in reset, and for 256 cycles after, while the descriptors are cleared, ``req_ready`` is low, ``seg_valid`` is low, ``axi_arvalid`` and ``axi_rready`` are low, and no register access is acknowledged.
These four outputs fall as soon as ``rst_n`` is asserted, before the next ``clk`` edge, so no transfer is made at the first edge of a reset, and at power-up they are low while ``rst_n`` is low.
A core reset loses every request in flight and any fill under way without answering them.
The AXI interconnect must be reset together with the core, since bursts in flight are abandoned.
Counting the rising edges of ``clk`` from the first one after ``rst_n`` is released, ``req_ready`` rises after edge 259, so the first request can be transferred at edge 260.
After the clear every descriptor is invalid, so the first request, even in the first cycle that ``req_ready`` is high, gets a ``KEY`` fault segment.
``THERM_CONTROL``, ``FILL_ERROR`` and ``STATUS`` return to their reset values, and ``therm_alarm`` is cleared as section Thermal sensor states.
A register access that was waiting for its acknowledge when the core reset began is carried out after the clear and then acknowledged.
The staging words, which are on ``reg_clk``, keep their values through a core reset.

A reset of the register-port domain alone clears the staging words and drops ``reg_ack``.
A command that the core had begun is finished, and the port takes no new access until the core has finished it.
An access that starts in the first ``reg_clk`` cycle after ``reg_rst_n`` is released is held until then and is then carried out normally, so an acknowledge from the earlier command never completes it.
A register-port reset has no other effect on the core.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two requests to one region
     - Answered in the order accepted, both through the slice
   * - A request and an invalidation of its region
     - A request that reads the descriptor before the clear is translated with the old descriptor and answered before ``reg_ack``. A request that reads it after the clear gets ``KEY``. Which side of the clear a request falls on is free
   * - A request and a descriptor write of its region
     - As with an invalidation. After ``reg_ack`` requests see the new descriptor, which is not resident
   * - A request and a fill of its region
     - The request is parked and answered after the fill, in order with the earlier parked requests
   * - A request and a failed fill of its region
     - Requests parked on the fill get their fault segments in order. Requests that are not parked start a new fill after them. Which requests are parked is bounded in section Misses and fills
   * - An invalidation and a fill of the same region
     - The invalidation waits for the fill and its parked requests, then clears the descriptor
   * - A fill and hits to its slice
     - The search has priority. A fill write waits for a cycle in which the search leaves the SRAM free, but never more than 15 cycles, after which the search stalls for one cycle
   * - A fill and resident regions that share its blocks
     - Those regions are marked not resident and their requests in flight are answered before the fill writes the slice
   * - A register-port reset during a command
     - The command completes in the core, its acknowledge is dropped, and the next access waits for it
   * - A core reset during a register access
     - The access is carried out after the descriptor clear and then acknowledged
   * - First request after a core reset
     - ``KEY`` fault segment
   * - First register access after either reset
     - Carried out and acknowledged normally once the core is out of reset and the clear is done

Test mode
---------

``scan_en`` and ``test_mode`` are 0 in functional operation.
With ``test_mode`` at 1, every register, those of the register-port domain and the sensor interface included, is clocked by ``clk``, and the sensor's own clock pin is stopped.
With ``scan_en`` at 1 the 16 chains shift from ``scan_in`` to ``scan_out`` at up to 200 MHz.

With ``test_mode`` at 1 and ``scan_en`` at 0, the register port and the sensor interface work as in functional operation, with ``clk`` in place of ``reg_clk`` and of ``sensor_clk``.
``therm_clk`` stays low and the sensor makes no conversion, so the interface takes no sensor output, ``THERM_TEMP[7:0]`` and the alarm keep their values, and clearing ``THERM_CONTROL[8]`` drops the alarm.
