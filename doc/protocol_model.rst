Protocol models
===============

The ordering of lookups, fills, invalidations and register commands is checked with two explicit-state models written in Murphi and checked with rumur.
The message model (``model/messages.m``) treats each unit as an agent that exchanges messages, with every interleaving allowed.
The pipeline model (``model/pipeline.m``) follows the top's lookup pipeline one ``clk`` edge at a time.
Both are kept at the smallest size at which requests collide on one region, one block and the single descriptor write port.
Each design rule that the models rely on is a constant at the head of the model file.
The normal runs keep every rule on and must end with no error, while a second set of runs switches each rule off in turn and must find its error.

Running
-------

``make -C model check`` runs the five normal configurations, and ``make -C model counterexamples`` runs the negative ones.
The generated C is compiled with ``cc -std=c11 -O2 -mcx16 -lpthread`` and every verifier runs on two threads with a limit of 300 s.
Output, traces and the generated verifiers are written to ``build/model/``.
A run passes only when the verifier reports no error and ends within the limit.
A negative run passes only when the verifier reports the expected error.

Message model
-------------

Two regions in one slice share block 1: region 0 owns blocks 0 and 1, region 1 owns blocks 1 and 2.
Both descriptors start valid and not resident.
The agents are the request source, the lookup (a bank read and a check step with one register between them), the retry buffer, the park queue, the miss control with its block-owner table and drain counters, the walker, the AXI read channel, the slice with its request queue and fill channel, and the register and core sides of the register port with their synchronizers.

A fill reads one AXI burst per block and writes one block per fill message.
An error beat marks the fill as failed at once, and the walker reports the failed fetch done only after every outstanding burst has delivered its last beat.
The slice applies fill writes and searches in any order, and its answer is taken as the moment of translation.
In the runs with an own fault, request 1 carries a rights fault, which stands for the ``RIGHTS``, ``RANGE`` and ``LENGTH`` faults because all three take the same path.
A descriptor write stages one of three descriptors: region moved to block 2 alone, a list of two blocks in a descriptor of one block (``extent_count`` above 32 times ``block_count``), and a descriptor that is not valid.
Each synchronizer copies its source after an arbitrary delay.
The register-port reset is asserted asynchronously, so the core side sees it in the same step.

.. list-table:: Checked properties
   :header-rows: 1

   * - Property
     - Check
   * - Ownership
     - No request is translated with a descriptor whose invalidation has drained, and every resident region is the recorded owner of each of its blocks
   * - Data
     - A translation reads only blocks written by its own region's fill of the descriptor it read
   * - Order
     - A request that is not a ``KEY`` fault is answered only after every earlier request to its region
   * - Answers
     - No request is answered twice, and from every state a state is reachable in which every request is answered
   * - Register port
     - An acknowledge completes only the access whose command the core has executed, exactly once, and a command uses the staging words of its own access
   * - Failed fill
     - No request is parked on a fill after its first error beat. Every request parked on a failed fill is answered ``FILL`` unless it carries its own fault, which it keeps. ``FILL`` is given to no other request and only after ``FILL_ERROR`` has been set
   * - Walker
     - An AXI beat arrives only while the walker is fetching the fill that issued it
   * - Deadlock
     - Every state other than the finished one has an enabled rule

Neither model has a separate check that a later request to the region of a failed fill starts a new fill.
Such a request cannot be parked on the failed fill and must still be answered, which leaves a new fill of the region, or a ``KEY`` answer after an invalidation.

The model is run in three configurations.
The first has three requests, a park queue of two entries, one register access and one AXI error.
The second is the first with the own fault on request 1.
It is a separate run because a request with its own fault is never translated, and the first run keeps the data checks on every request.
The third adds one register-port reset during an access and the access after it, with two requests and no AXI error.
Three requests with the reset did not finish within the limit, so the reset is checked with two.

Pipeline model
--------------

One slice holds both regions of the message model.
The state is the two-entry ingress skid, the edge 1 and edge 2 registers, the two-entry retry buffer, a two-entry fault queue for ``KEY`` answers, the park queue of four entries, the write port, the miss control with eviction and drain counters, the walker, the two-entry dispatch station, a slice of three in-order stages, and the segment port register.
A single rule fires once per edge.
Its parameters are the inputs of that cycle: a request offer and its region, ``seg_ready``, the first error beat of the fetch, the end of the fetch, a fill write that takes the search slot, and an invalidation with its region.
The fetch ends at least one cycle after its error beat, as it waits for the outstanding bursts.
The model is run without and with the own fault on request 1, as the message model is.

The stages are updated from the segment port back to the ingress, so a stage can take a word in the cycle its successor frees one.
Every write-port operation holds the ingress, waits until edges 1 and 2 are empty and then writes the row in the next cycle.
The dispatch station takes one request per cycle, and the park queue has priority over edge 2.
A fill write takes the search slot when it is empty or when the environment steals it.
From the edge after its error beat a fill takes no more parked requests.
A failed fill skips the drain, and when the walker reports the fetch done it replays its parked requests at once, without waiting for edges 1 and 2 to empty.
The ingress is held during the replay, as it is after a successful fill.

The pipeline model checks per-region order, answers given once, that a request dispatched to the slice carries the descriptor epoch current at dispatch (so nothing dispatched after a clear uses the old descriptor), the data and ownership checks of the message model at the search stage, the failed-fill checks of the message model, and the reachability of a state in which all five requests are answered and the invalidation has drained.
Deadlock detection is off because the clock rule is always enabled, so progress rests on the liveness check alone.
That check starts from every reachable state, those reached with ``seg_ready`` held low included, so a held segment port can delay answers but cannot block them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Size
     - States
     - Rules fired
     - Time
   * - ``messages``
     - 3 requests, park queue 2, 1 command, 1 AXI error
     - 1,313,853
     - 4,878,107
     - 30 s
   * - ``messages_fault``
     - as ``messages``, request 1 with a rights fault
     - 1,313,853
     - 4,878,107
     - 33 s
   * - ``messages_reset``
     - 2 requests, 2 accesses with a register-port reset
     - 2,580,464
     - 8,816,585
     - 63 s
   * - ``pipeline``
     - 5 requests, park queue 4, 1 invalidation, 1 AXI error
     - 587,648
     - 2,827,166
     - 96 s
   * - ``pipeline_fault``
     - as ``pipeline``, request 1 with a rights fault
     - 587,648
     - 2,827,166
     - 93 s

All five end with no error and every liveness constraint proved.
The own fault adds no states, because the status of request 1 follows from its number.
Most of each run's time is the final liveness proof, which runs on one thread.
Each of the fifteen negative runs finds its error in under 10 s.

Counterexamples
---------------

Each case below is a trace found by the models with one rule removed.
It is written as a testbench case, with the outcome that the specification requires.

**Invalidation overtaken by a miss during its drain.**
Region K is valid and not resident.
A request to K is accepted, and ``INVALIDATE`` K reaches the core while the request is between the bank read and the check.
The invalidation sees no fill, holds the ingress and waits for edge 2 to drain.
The request then misses, parks and starts a fill.
The row is cleared while the fill runs, the drain snapshot does not count the parked request, and ``reg_ack`` is given.
After the fill the parked request is dispatched and translated with the old descriptor.
Both models find it.
With a descriptor write in place of the invalidation, the message model can instead end with the moved region marked resident over blocks it does not own, and either error passes its negative run.
Rule: the invalidation tests for a fill or parked request of its region in the cycle it clears the row, after edges 1 and 2 have drained under its hold.
If one is found, it releases the write port and waits again.
Test: sweep the delay between the request and the ``INVALIDATE`` write over 0 to 20 cycles.
Either the request gets a ``KEY`` segment, or it is answered from the old list before ``reg_ack``.
No ``OK`` segment of K may follow ``reg_ack``.

**Descriptor write taken from cleared staging words.**
``DESC_WRITE`` K is taken by the core, and ``reg_rst_n`` pulses while the core waits on the invalidation.
The reset clears ``DESC_WORD0`` to ``DESC_WORD3``, and the core writes the cleared words.
Rule: the core side latches the command address, write data and descriptor words when it takes the command.
Test: reset the register port after the core has taken ``DESC_WRITE`` K with a fill of K under way.
After the next acknowledged access, requests to K must behave as the staged descriptor from before the reset.

**Old command taken after a register-port reset.**
The host writes ``INVALIDATE`` K and the register port resets before the core has seen the request.
With only the register side reset, the core's request synchronizer still holds the old request, and the core executes a command whose access the reset has ended.
Rule: the register-port reset clears the core side's request synchronizer and turns an acknowledge still to be raised into none.
The register side takes no new access until it has seen, through its synchronizers, that the core side is idle (``core_ready``, no command running, acknowledge low) and that the acknowledge is low.
Test: reset the register port one and two ``reg_clk`` cycles after ``reg_req`` rises, then write ``INVALIDATE`` L in the first cycle after the reset.
Whether K is invalidated is free.
L must be invalidated before its ``reg_ack``.

**Old acknowledge completes the access after a reset.**
This is the case of the review's R4, found in two forms.
In the first the core side does not see the reset, finishes ``DESC_WRITE`` K and raises its acknowledge for a request that never dropped.
In the second the core side sees the reset, but its acknowledge is still high when the register side leaves reset, and the register side samples it.
In both forms the next access, ``INVALIDATE`` L, is acknowledged without being executed.
Rule: the one given in the previous case.
Test: reset the register port while ``DESC_WRITE`` K runs and again while its acknowledge crosses.
Write ``INVALIDATE`` L in the first cycle after each reset.
A request to L sent after that ``reg_ack`` must get a ``KEY`` segment.

**List longer than its blocks.**
A descriptor with one block and more than 32 extents is accepted.
Its fill writes the next block, which a resident region of the same slice owns and which is not evicted because the block ranges do not overlap.
That region's next request is translated through the other region's extents.
Rule: ``extent_count`` above 32 times ``block_count`` is refused at the descriptor write.
Test: write ``block_count`` 1 and ``extent_count`` 33 next to a resident region at the following block.
The write is refused (``STATUS[1]`` set), the region answers ``KEY`` and the neighbour keeps its translations.

**Fill over a shared block without eviction.**
Region 0 is filled and resident, and then region 1, which shares block 1, is filled.
Region 0 stays resident and its next request is translated through region 1's block.
Rule: the fill evicts every resident region of the slice whose blocks overlap, using the block-owner table.
Test: requests to region 0 and region 1 in turn, three rounds, with distinct lists.
Every segment must come from its own region's list, and each switch must refetch.

**Fill written under requests in flight.**
Region 0 is resident and a request to it is in the slice when region 1 misses.
Region 0 is evicted, but the walker gets its permit without the drain and overwrites block 1 before that request is searched.
Rule: the write permit waits until every request dispatched to the slice before the last eviction write has left it.
Test: a stream of region 0 requests of several extents with ``seg_ready`` low for 20 cycles, followed by a miss on region 1.
Every region 0 segment must match region 0's list.

**Resident before the last fill write.**
The walker reports done after sending its last fill write but before the slice performs it.
The parked request is then searched over a block not yet written.
Rule: ``walker_done`` follows the slice's ``fill_done`` for the write that carried ``fill_last``.
Test: a miss on a region of two blocks while hits keep the slice's search busy, so that the last fill write waits.
The parked request's segments must match the list.

**AXI beats of an ended fill.**
The first of two outstanding bursts returns an error and the walker ends the fill at once.
The second burst's beats arrive during the next fill.
Rule: on an error the walker ends the fill only after every outstanding burst has delivered ``rlast`` (R17).
Test: an error response on the first beat with two bursts outstanding, then a miss on another region.
The parked requests get ``FILL`` segments and the second region translates correctly.

**Request parked after the error beat.**
Region K misses and its fill starts.
The first beat returns an error while a second burst is outstanding.
A second request to K reaches edge 2 after the error has been registered but before the walker reports the fetch done.
With the fill counted as failed only from the walker's done, the request is parked and answered ``FILL`` although it arrived after the error.
Both models find it.
Rule: the fill counts as failed from its first error beat (``walker_busy`` and ``walker_error``) until the miss control is idle, and no request is parked on it in that time.
Test: an error response on the first beat of K's list with a second burst outstanding and its beats delayed by 20 cycles, while requests to K arrive one per cycle.
The refetch returns OKAY.
Every request to K transferred after the edge that takes the last ``rlast`` beat must be answered from the new fill, and answers must follow accept order.

**Own fault replaced by FILL.**
Region K misses, and a request to K without the needed rights parks behind the first.
The fill fails, and its replay turns every parked entry into ``FILL``.
Both models find it.
Rule: the replay of a failed fill turns only entries whose status is ``OK`` into ``FILL``.
Test: a miss on K, then a request to K that lacks its rights and an ordinary request to K, all parked, and an error response on the fill.
The three answers are ``FILL``, ``RIGHTS`` and ``FILL`` in that order.
Repeat with a ``RANGE`` and a ``LENGTH`` fault in the second place.

**Later hit dispatched ahead of the parked requests.**
Region K misses and two more requests to K park behind the first.
The resident flag is set and the ingress is released at once.
A fourth request to K reads the row after the flag is set and reaches edge 2 while one request is still parked.
Edge 2 wins the dispatch station and the fourth request overtakes the third.
Rule: the ingress stays held until the park queue is empty (R9), and the park queue has priority at the dispatch station.
The model needs both guards removed to find the case, so either one alone keeps the order.
Test: a miss on K followed by requests to K at one per cycle for 20 cycles, with ``seg_ready`` low for part of the fill.
Answers must follow accept order.

Decisions
---------

The models needed these rules beyond what the plan states, and they belong in the specification and the testbench.

- An invalidation re-tests for a fill or parked request of its region in the cycle of its clear, after the drain, and backs off if it finds one.
- For invalidations and descriptor writes a fill is under way from its first miss until its last parked request has been dispatched, whether it succeeds or fails.
- A fill takes parked requests only until its first error beat. After that a miss on its region goes to the retry buffer with the request behind it, the request port is held until the miss control is idle, and the request is then looked up again and starts a new fill.
- A failed fill still completes the evictions of the block walk that started it, but waits neither for the slice to drain nor for edges 1 and 2 to empty. Its parked requests are replayed as soon as the walker reports the fetch done.
- The replay of a failed fill turns a parked request into ``FILL`` only when its status is ``OK``. A request with a ``RIGHTS``, ``RANGE`` or ``LENGTH`` fault keeps that fault.
- A descriptor write rewrites the whole row, with ``resident`` at 0, because a resident update may have been written to a cleared row.
- The core side latches a register command when it takes it.
- The register-port reset reaches the core side at once. An access that the reset ends may or may not be carried out, and the next access is carried out and acknowledged on its own.
- The register side takes its first access after a reset only when it sees the core side idle and the acknowledge low.

Two rules turned out to be stronger than needed.
With the dispatch station taking one request per cycle and the park queue first, no overtaking occurs even if the ingress is released as soon as the flag is set.
The hold is kept, so R9 has two guards.
A retry batch can be interrupted by a write-port hold without reordering requests, because re-issue waits for the fill to end and the park queue to empty, so nothing in the retry buffer can meet a fill started by an older request.

Left out
--------

- A core reset and the descriptor clear after it.
- Multi-segment answers and the merge's grant held across a request's segments. The ``FILL`` tokens take the same path through the slice as the own faults.
- Own faults on more than one request. The faulty request is always request 1, which is enough to place it both at the head of a failed fill's park queue and behind another request.
- The register stage between an error beat and the walker's error. The error beat in the models is the edge at which that error is set, and the specification's bound for requests that may still be parked allows for the difference.
- More than one slice, and a second register command in the pipeline model.
- The fill-write schedule of at least one slot in 16. A fill write may wait indefinitely in the models, which only delays it.
- Burst splitting at 4 KB boundaries, list alignment and the other descriptor checks.
- Bounded progress. Liveness is checked as reachability of the finished state from every state, which rules out deadlock and livelock that can never recover but does not bound waiting times.
- Three requests together with the register-port reset in the message model.
