Design review
=============

The plan was reviewed against the requirements before design work, and a second reading of the plan added cases S1 to S4.
Cases F1 to F5 are faults that were found in the RTL and fixed there.
Each row gives the failing case, its severity, the fix in the specification or the reason for none, and the bench run or flow run that covers it.
Bench runs are named by their ``+test`` argument in the top-level testbench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - An invalidation is undone by the fill of its own region, because the fill's final row write sets valid and resident again, and a request that read the row one cycle before the clear escapes the drain.
     - Serious
     - One descriptor write port, which reads the row again for flag updates. An invalidation waits for the region's fill and parked requests, holds the ingress, drains edges 1 and 2, clears the row, and acknowledges once every earlier reader has left its slice. The protocol models showed that a request in the lookup can miss and park during that drain, so the clear is not made while the region has a fill under way, and the invalidation waits again.
     - Protocol models, ``invalidate``
   * - R2
     - The descriptor flags live in SRAM, so after power-up an all-ones row reads as a valid resident region.
     - Serious
     - The four banks are cleared in parallel in 256 cycles after a core reset, with ``req_ready`` low and ``reg_ack`` withheld.
     - ``core_reset``, four-state simulation
   * - R3
     - A synchronously reset divider stops the sensor clock during reset, so the sensor domain never sees the reset and ``therm_alarm`` comes up unknown.
     - Serious
     - The divider runs on through a core reset and is cleared as the reset is released. The sensor domain takes a copy of the core reset that is held 16 cycles longer, through a reset synchronizer on the sensor clock that asserts at once. The alarm register is cleared at the first sensor clock rise of a core reset (F4). Because a divider that is cleared only at the release has no known phase at power-up, the port is also gated by a ``clk`` register that falls after 16 cycles of reset and rises once the sensor-domain reset has ended, both times while the alarm register is 0. Every register of the interface outside its reset synchronizer is a scan flop.
     - ``core_reset``, four-state simulation
   * - R4
     - A register-port reset alone lets the late acknowledge of an earlier command complete the next access.
     - Serious
     - The register-port reset reaches the core side through its own synchronizer. The core side finishes its command, drops its acknowledge and shows a ready level only when idle. The register side takes a new access only once it sees that level high and the acknowledge low.
     - ``reg_reset``
   * - R5
     - A fill burst crosses a 4 KB boundary, and a list aligned to 16 bytes but not 64 misplaces every extent.
     - Serious
     - Every burst is cut at the next 4 KB boundary, and a list address that is not 64-byte aligned is refused at the descriptor write.
     - ``axi``, ``regs``
   * - R6
     - A fill that stalls its slice's search fills the queue in front of it, and in-order dispatch then stops all four slices.
     - Serious
     - The search has priority. A fill write uses an SRAM when the search leaves it free and takes at least one cycle in 16, and the fill channel has a ready.
     - ``miss`` (request rate during a 256-extent fill)
   * - R7
     - A held stage captures another access's SRAM output.
     - Serious
     - A held stage reads its row again in every held cycle or keeps a registered copy.
     - ``multi``, gate simulation
   * - R8
     - A rights fault answered by the top overtakes an earlier hit to the same region.
     - Serious
     - Every answer to a region with a valid key goes through its slice in order. Only ``KEY`` faults are answered by the top.
     - ``invalidate`` (per-region order check)
   * - R9
     - A request that reads the row just after the resident flag is set overtakes the parked requests.
     - Serious
     - The ingress stays held from the flag update until the parked requests have been dispatched.
     - ``miss``, protocol models
   * - R10
     - The sensor is clocked at 200 MHz in scan shift.
     - Serious
     - In shift only the interface registers move to ``clk``, and the sensor's clock gate is held off by ``test_mode``.
     - Sign-off timing in ``shift``, scan-shift simulation
   * - R11
     - One feed point per bump puts the top's static drop over its 1.5% share.
     - Serious
     - Each bump is a 16 um pad whose footprint on the M9 straps is given to sign-off as feed points.
     - Sign-off ``ir`` of ``mtt_top``, own check of the drop at the sensor's pins
   * - R12
     - Over the descriptor banks only M6 carries horizontal signals, too few for the nets that pass there.
     - Serious
     - A 130 um spine, the banks against one edge of it, and payload station 2 at least 50 um east of them.
     - Global-route congestion of ``mtt_top``
   * - R13
     - A second request to a missing region stops all traffic for the whole fill.
     - Minor
     - A park queue of four entries for the region being filled.
     - ``miss``
   * - R14
     - 260 north pins do not fit a 10 um channel mouth on one layer.
     - Minor
     - The pins are spread over about 40 um on M5 and M7.
     - Floorplan check of pin sides
   * - R15
     - The slice pin groups lie up to 170 um from the die centre.
     - Minor
     - Each slice has its own dispatch and return stations at its pin group.
     - Flat timing in all four placements
   * - R16
     - Hold buffers at the SRAM inputs move the cell count after the queue depth is chosen.
     - Minor
     - The depth is chosen against the placed count, and the later growth is reported.
     - Cell-count table in the run records
   * - R17
     - An AXI error leaves bursts in flight that land in the next fill.
     - Minor
     - The walker waits for ``rlast`` of every outstanding burst before it ends the fill.
     - ``axi``
   * - R18
     - A core reset would drop the payload bus, which belongs to another owner.
     - Minor
     - The payload stations take no reset.
     - ``core_reset``
   * - R19
     - The stock fakeram model ORs writes and drives X while idle.
     - Minor
     - The project's own SRAM models, with plain writes and read data held while idle, in RTL and netlist runs.
     - Gate simulation
   * - R20
     - Chains that change clock branch need lockup latches.
     - Minor
     - A lockup latch where a chain enters a slice and where it leaves the register-port domain.
     - Scan-shift simulation, hold in ``shift`` at the fast corner
   * - S1
     - Regions must share blocks, since 1,024 regions meet 256 blocks. A fill of region B into a block of resident region A leaves A resident, so A's next request is translated with B's extents and a good status.
     - Serious
     - A block-owner table in the top names the last region filled into each block. Before a fill writes its slice, every resident region of that slice whose blocks overlap is marked not resident through the write port, and the requests already dispatched to the slice are drained.
     - ``evict``, protocol models
   * - S2
     - The resident flag can be set before the slice has performed the last fill write, because a fill write may wait up to 15 cycles behind the search, and a parked request then reads the old root fence.
     - Serious
     - The slice pulses ``fill_done`` once the write that carries ``fill_last`` and every earlier one are in its SRAMs. The walker ends the fill, and the flag is set, only after it.
     - ``fill_race``, protocol models
   * - S3
     - After a register-port reset, a low acknowledge means either idle or busy, so a new command can be acknowledged by the old one.
     - Serious
     - The core side's ready level, seen high only once the old command is finished and its acknowledge is low, as in R4.
     - ``reg_reset``, protocol models
   * - S4
     - An extent count larger than the region's blocks is accepted, and its fill overwrites the next region's block.
     - Serious
     - A descriptor write is refused when the extent count is 0 or more than 32 times the block count.
     - ``regs``
   * - F1
     - A request to a region whose fill has already taken an error beat is parked on that fill and answered with ``FILL``, and nothing bounds how late such a request can arrive, because the fill was marked failed only when the walker finished and the slice drain was still awaited.
     - Serious
     - The fill is marked failed from its first error beat and skips the slice drain. A miss on a failed fill is not parked. It holds the request port until the parked requests have been dispatched and then starts a new fill. ``FILL_ERROR`` is written as the failed fill ends, with the ``rresp`` of the first error beat.
     - ``fill_retry``, ``fill_status``
   * - F2
     - A parked request with a ``RIGHTS``, ``RANGE`` or ``LENGTH`` fault is answered with ``FILL`` when its fill fails, instead of with its own fault.
     - Minor
     - The replay of a failed fill sets ``FILL`` only on parked requests whose status is ``OK``.
     - ``fill_faults``
   * - F3
     - The handshake registers of the core ports clear at the first ``clk`` edge of a core reset, so a transfer can still be made at that edge, and at power-up the ports are unknown until it.
     - Serious
     - ``req_ready``, ``seg_valid``, ``axi_arvalid`` and ``axi_rready`` are gated by the synchronized core reset, whose asynchronous clear drops them as soon as ``rst_n`` is asserted.
     - ``reset_ports``, ``core_reset``
   * - F4
     - ``therm_alarm`` gated by the sensor-domain reset falls as soon as a core reset is asserted, outside the 4 ns after a ``therm_clk`` rise in which it may change.
     - Serious
     - The alarm register is cleared synchronously at the first sensor clock rise of a core reset, within 8 cycles. A ``clk`` register that falls after 16 cycles of reset and rises once the sensor-domain reset has ended gates the port, and gives it a known value at power-up; it changes only while the alarm register is 0.
     - ``therm_reset``
   * - F5
     - With ``test_mode`` at 1 the interface registers run on ``clk`` while the sensor's clock pin is stopped, and they go on taking its outputs as conversions.
     - Minor
     - The interface takes no sensor output while ``test_mode`` is 1, so ``THERM_TEMP`` and the alarm hold, and clearing ``THERM_CONTROL[8]`` drops the alarm.
     - ``sensor_stop``
