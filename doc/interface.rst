Coriander-VP interface
======================

Coriander-VP is seen by five neighbours: rename on the north edge, the load/store unit on the south edge, the reorder buffer on the west edge, and the register port, the TAP and the scan channels on the east edge. This document gives everything that can be observed at those ports and through the registers. The algorithm behind the predicted values is in the specification (doc/spec.rst), and the bench takes both documents together.

Conventions
-----------

Cycle n ends at rising edge n of ``clk``. A transfer happens at the edge that samples it. Lane 0 is always the older of two loads in the same cycle. ``TRACK_ENTRIES`` is the number of tracking buffer entries (``N`` below), and IDs run from 0 to N-1. Every port is active high unless its name ends in ``_n``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - width
     - dir
     - clock
     - meaning
   * - ``clk``
     - 1
     - in
     - 
     - core clock, 0.909 ns (10 ns in scan shift)
   * - ``rst_n``
     - 1
     - in
     - async
     - core reset, also the power-up reset of the TAP
   * - ``ren_valid``
     - 2
     - in
     - ``clk``
     - lookup request per lane; ``2'b10`` is not allowed
   * - ``ren_ready``
     - 1
     - out
     - ``clk``
     - both lanes are accepted at an edge where ``ren_ready`` is high
   * - ``ren_pc_0``, ``ren_pc_1``
     - 64
     - in
     - ``clk``
     - load PC of lane k
   * - ``ren_hist_0``, ``ren_hist_1``
     - 64
     - in
     - ``clk``
     - path history of lane k, youngest bit in bit 0
   * - ``prd_valid``
     - 2
     - out
     - ``clk``
     - response per lane, a one-cycle pulse; ``2'b10`` never occurs
   * - ``prd_tracked``
     - 2
     - out
     - ``clk``
     - an ID was allocated; when low, ``prd_id`` and ``prd_use`` are 0
   * - ``prd_use``
     - 2
     - out
     - ``clk``
     - the predicted value may be used
   * - ``prd_id_0``, ``prd_id_1``
     - 7
     - out
     - ``clk``
     - tracking buffer ID of the load
   * - ``prd_value_0``, ``prd_value_1``
     - 64
     - out
     - ``clk``
     - predicted value; 0 when no component hit
   * - ``lsu_valid``
     - 2
     - in
     - ``clk``
     - load result per lane
   * - ``lsu_id_0``, ``lsu_id_1``
     - 7
     - in
     - ``clk``
     - ID of the result
   * - ``lsu_value_0``, ``lsu_value_1``
     - 64
     - in
     - ``clk``
     - actual value
   * - ``lsu_squash``
     - 2
     - out
     - ``clk``
     - squash from the load of ``lsu_squash_id_k``, a one-cycle pulse
   * - ``lsu_squash_id_0``, ``lsu_squash_id_1``
     - 7
     - out
     - ``clk``
     - ID of the mispredicted load
   * - ``rob_valid``
     - 2
     - in
     - ``clk``
     - retire per lane
   * - ``rob_id_0``, ``rob_id_1``
     - 7
     - in
     - ``clk``
     - ID of the retiring load
   * - ``rob_level_0``, ``rob_level_1``
     - 2
     - in
     - ``clk``
     - where the load hit: 0 L1, 1 L2, 2 L3, 3 memory
   * - ``rob_flush``
     - 1
     - in
     - ``clk``
     - frees every entry from ``rob_flush_id`` to the youngest
   * - ``rob_flush_id``
     - 7
     - in
     - ``clk``
     - oldest tracked load being removed
   * - ``reg_clk``
     - 1
     - in
     - 
     - register port clock, 10 ns, asynchronous to ``clk``
   * - ``reg_rst_n``
     - 1
     - in
     - async
     - register port reset
   * - ``reg_req``
     - 1
     - in
     - ``reg_clk``
     - four-phase request
   * - ``reg_write``
     - 1
     - in
     - ``reg_clk``
     - 1 write, 0 read
   * - ``reg_addr``
     - 4
     - in
     - ``reg_clk``
     - register number
   * - ``reg_wdata``
     - 32
     - in
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``reg_clk``
     - four-phase acknowledge
   * - ``reg_rdata``
     - 32
     - out
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``tck``
     - 1
     - in
     - 
     - TAP clock, 20 ns, asynchronous to ``clk``
   * - ``tms``, ``tdi``
     - 1
     - in
     - ``tck``
     - TAP mode select and data in, sampled on the rising edge
   * - ``tdo``
     - 1
     - out
     - ``tck``
     - TAP data out, changes on the falling edge, 0 when not shifting
   * - ``test_mode``
     - 1
     - in
     - static
     - scan test; bypasses the reset synchronizers
   * - ``scan_en``
     - 1
     - in
     - ``clk``
     - scan shift; enables every clock gate
   * - ``scan_in``
     - 24
     - in
     - ``clk``
     - chain inputs
   * - ``scan_out``
     - 24
     - out
     - ``clk``
     - chain outputs; 0 in the RTL, driven once the chains are stitched

Outputs that are not valid are held at 0: ``prd_tracked``, ``prd_use``, ``prd_id_k`` and ``prd_value_k`` are 0 whenever ``prd_valid[k]`` is 0, and ``lsu_squash_id_k`` is 0 whenever ``lsu_squash[k]`` is 0. ``tdo`` is 0 outside Shift-DR and Shift-IR.

Lookup requests and predictions
-------------------------------

``ren_ready`` is a register. Both lanes that ``ren_valid`` offers are accepted at an edge where ``ren_ready`` is high. ``ren_ready`` is low:

* while the core reset is asserted, from the edge of ``rst_n`` falling (asynchronously),
* while the tables are cleared after a reset (128 cycles) or after memory BIST,
* while memory BIST runs,
* for exactly one cycle after an edge that accepted two loads of one bank.

The bank of a load is bit 2 of its PC. A pair of loads in different banks, or a single load, is answered 5 cycles after acceptance: accepted at edge n, ``prd_valid`` is high in the cycle that ends at edge n+5. A pair of one bank is answered in two responses. The older load is answered at edge n+5 on lane 0 alone, and the younger at edge n+6 on lane 0 alone. Responses leave in request order, and lane 0 of a response is never younger than lane 1.

Each accepted load is allocated an ID at acceptance, in request order, from a circular buffer: the IDs follow each other modulo N. When the entry that is next in order is still live, the buffer is full. The load is then answered with ``prd_tracked`` low, is never verified or trained, and consumes no ID. A younger load accepted at the same edge is then untracked too. The ID is taken in the cycle after acceptance, so an entry that a retire frees at edge n can be taken by a load accepted at edge n or later.

``prd_use`` is high when the longest-history hit has confidence 7, the accuracy counter of the load's PC is at or above the threshold, the PC is not blacklisted, the enable bit is set, and the load is tracked. ``prd_value_k`` is the provider's last value plus its sign-extended stride, computed modulo 2^64, and 0 when no component hits. The specification defines the tables that give these.

Results and squashes
--------------------

The load/store unit returns up to two results a cycle and cannot be stalled. A result for a live, tracked ID is compared with the value that was predicted for it. When the values differ:

* the prediction's provider confidence is cleared, when the load has a provider,
* ``lsu_squash[k]`` pulses with ``lsu_squash_id_k`` equal to the result's ID, if ``prd_use`` was high for that load,
* the actual value replaces the prediction in the entry, for training.

A result accepted at edge n gives its squash in the cycle that ends at edge n+3, on the same lane. The squash latency is 3 cycles, within the specification's limit of 4. A result that matches gives no squash. A mismatch of a load that was not used gives no squash but still clears its provider's confidence.

A squash can name a load that was retired or flushed after its result was accepted, and the reorder buffer ignores it. Because the squash latency is shorter than the prediction latency, such an ID cannot have been answered to a new load before the squash.

A second result for the same ID is compared with the value stored by the first, also when it arrives one edge later (the stored value is then forwarded). Two results of one ID at one edge are taken in lane order: lane 1 is compared with lane 0's actual value. The entry keeps the outcome of the last result: its mismatch flag and difference replace the earlier ones, and the difference is taken against the value the entry held.

A result for an ID that is free at the edge that accepts it is ignored: it gives no squash, no confidence clear and no write.

Retires and flushes
-------------------

The reorder buffer retires loads in order, up to two a cycle, lane 0 being the older. A retire names a live ID whose result has been accepted at the same edge or earlier, and its class on ``rob_level_k``. A retire frees the entry and trains the tables as the specification describes. A retire of a live ID whose result has not been accepted frees the entry and trains nothing. A retire of a free ID is ignored.

``rob_flush`` frees every live entry from ``rob_flush_id`` up to the youngest allocated entry, in allocation order. The next allocation then takes ``rob_flush_id``. The reorder buffer names the oldest tracked load being removed, and sends no flush when there is none. A flush whose ``rob_flush_id`` is not live is ignored. A flush accepted at edge n frees its entries at edge n+1, and a result or retire of one of them accepted at edge n or n+1 is ignored as one of a free ID is: it frees nothing and does not stop the flush.

Two rules bind the neighbours around a flush, because the block cannot tell them apart otherwise:

* Rename sends no request from the cycle that the flush is decided until every earlier lookup has been answered, and the reorder buffer sends ``rob_flush`` only then. The hold ends at the flush edge: a request accepted at that edge is on the correct path and takes ``rob_flush_id``. A load whose response is still in flight has no ID known to the reorder buffer, and naming the next ID in order would free older live entries when the buffer is full.
* The load/store unit returns no result for a flushed load at or after the flush edge. A late result would otherwise be compared against the new owner of the reused ID.

A flush that nevertheless arrives with lookups in flight is applied in the cycle after the edge that accepts it. A flush accepted at edge n cancels every lookup accepted before edge n that is answered at edge n+2 or later: they are answered with ``prd_tracked`` low, and their IDs are freed with the others. A lookup answered at edge n+1 was already in the response register and is answered as it was, although the flush frees its ID. When ``rob_flush_id`` names an answered load, every such lookup is younger than the flush point, and the reorder buffer discards its answer with the flushed loads.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``. The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them stable until ``reg_ack`` rises. The block performs the access in the core domain, then raises ``reg_ack`` with ``reg_rdata``. The requester lowers ``reg_req``, and the block lowers ``reg_ack``. A new request may start once ``reg_ack`` is low. ``reg_rdata`` is 0 for a write and whenever ``reg_ack`` is low.

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 12 50

   * - addr
     - name
     - access
     - reset
     - fields
   * - 0
     - ``PROB_ZERO``
     - read/write
     - ``32'hAAAA_9874``
     - forward probability for a stride of zero, byte c for class c (L1, L2, L3, memory)
   * - 1
     - ``PROB_STRIDE``
     - read/write
     - ``32'hFFFF_FFFF``
     - forward probability for a nonzero stride, byte c for class c
   * - 2
     - ``CONTROL``
     - read/write
     - ``32'h0000_0081``
     - bit 0 enable, bits 7:4 accuracy threshold, bits 13:8 component disable (bit 7+c for component c, from release 1.1), bit 14 allocation disable (from release 1.4); other bits read 0
   * - 3
     - ``STATUS``
     - read
     - ``32'h0000_0000``
     - bit 0 tables ready, bit 1 memory BIST running (from the start of a run until its done flag is set), bits 31:16 dropped table writes (saturating)
   * - 4
     - ``SQUASHES``
     - read
     - ``32'h0000_0000``
     - squashes raised since the core reset (wrapping)
   * - 5 to 15
     - 
     - 
     - 
     - read 0, writes ignored

Writes to ``STATUS`` and ``SQUASHES`` are ignored. A probability byte p means that a correct prediction raises the confidence with probability (p + 1) / 256. The reset values are 117/256, 153/256, 171/256 and 171/256 for a stride of zero and 256/256 for a nonzero stride, the static probabilities of the reference slides for loads (Context-Base Computational Value Prediction with Value Compression, slide "Optimization 1: Static Forward Probability Optimization"), with memory taking the L3-miss figure.

A write takes effect in the core domain before ``reg_ack`` rises, so the next access sees it. A read returns the register as it was when the core domain performed the access.

The component disable bits in ``CONTROL`` (release 1.1) make a lookup treat the components that they name as missing: such a component never hits, never provides a prediction and is never chosen for allocation, as the specification describes. A load accepted before ``reg_req`` rises for the write uses the old bits, and a load accepted after ``reg_ack`` has risen uses the new bits. In between, the order is free with one restriction: for each field of ``CONTROL`` that a lookup samples (bit 0 and bits 13:4) there is one load, in request order, from which every load uses the new value. The younger of a pair of loads of one bank can be that load while the older uses the old value. The prediction, squash and training of each load follow the values that it used. Loads already tracked when the bits change train as their lookup recorded. A write of the bits is performed without waiting for lookups in flight.

The allocation disable bit in ``CONTROL`` (release 1.4) stops the six tagged components from taking new entries: while it is set a retire allocates in no component and decays no allocation target, while the provider's usefulness is still raised and lowered as before, the blacklist still takes victims and the accuracy table still trains. Performance validation can set it to run a workload on a fixed set of entries. The bit is sampled by the retire, not by the lookup, so a load looked up before the write uses the value current at its retire. A retire accepted before ``reg_req`` rises for the write uses the old value, and a retire accepted after ``reg_ack`` has risen uses the new value. In between, the order is free with one restriction: there is one retire, in acceptance order, from which every retire uses the new value, and both retires accepted at one edge use the same value. For a write abandoned by ``reg_rst_n``, the window closes when the first access after the release is acknowledged, there is still at most one such retire, and a read of ``CONTROL`` shows whether the write was performed. Like the other fields, the bit resets to 0 with the core reset only, is kept through ``reg_rst_n``, and reads back as written.

Resets
------

Each domain has its own reset, and a reset of one domain alone does the following.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - reset
     - effect
   * - ``rst_n``
     - ``ren_ready`` falls at once and rises at the 131st edge after the release, the first edge after the release counting as the first (two for the synchronizer, 128 for the table clear, one for the ready register). Every ID is freed and the first ID after the reset is 0. Lookups, results and retires in flight are dropped, no output pulses, and the core-side registers return to their reset values. After release every macro word is written to 0. The TAP goes to Test-Logic-Reset with IDCODE selected, the BIST start bit is cleared, and any memory BIST is aborted, after which ``MBIST_STATUS`` reads 0. A register access that is waiting for the core is held, and completes once the core has left reset (its write then lands in the reset values). An access that the core side performed before the reset is acknowledged and not performed again, and the reset undoes the effect of a write.
   * - ``reg_rst_n``
     - ``reg_ack`` falls at once and the register port's own state is cleared. The core-side registers keep their values. An access in progress is abandoned; the requester must lower ``reg_req`` while ``reg_rst_n`` is asserted, and the core side completes its half of the handshake by itself. An abandoned write is performed at most once, before the first access after the release is acknowledged, and a read shows whether it was. The first request after release is served normally. While the register port's reset synchronizer holds it in reset (from ``reg_rst_n`` falling until two ``reg_clk`` edges after its release), its request into the core is held at 0, so a part whose ``reg_clk`` is stopped after ``reg_rst_n`` has been asserted accesses no register, whatever the port's flops held at power-up.
   * - TAP reset (``tms`` high for five ``tck`` edges)
     - The TAP goes to Test-Logic-Reset with IDCODE selected. The memory BIST start bit is cleared; a BIST already running finishes.

No port accepts a transfer while the logic behind it is in reset. An access in the first cycle after a reset ends (after ``ren_ready`` has risen, or the first ``reg_req`` edge after ``reg_rst_n`` is released) is served normally.

In test mode (``test_mode`` high) the reset synchronizers are bypassed, and each reset pin drives its domain's synchronous resets directly. A reset then acts only on the edges that each domain's clock gives while the pin is low, and is released at once. The tester holds ``rst_n`` low across at least two edges of ``clk`` and ``tck``, and ``reg_rst_n`` across two edges of ``reg_clk``. A shorter pulse in test mode may leave the TAP's registers, the BIST start bit among them, as they were.

TAP and memory BIST
-------------------

The TAP follows IEEE 1149.1 without TRST, with a 4-bit instruction register. It is reset by five ``tck`` edges with ``tms`` high, and by ``rst_n`` through its own synchronizer on ``tck``. While that synchronizer holds the TAP in reset (from ``rst_n`` falling until two ``tck`` edges after its release), every TAP output into the core is held at 0. A part whose ``tck`` is stopped after power-up therefore never starts memory BIST, whatever its TAP flops held at power-up.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - code
     - instruction
     - length
     - data register
   * - ``4'b0001``
     - ``IDCODE``
     - 32
     - ``32'h1C0D_E001``, captured in Capture-DR; selected after reset
   * - ``4'b1000``
     - ``MBIST_CTRL``
     - 1
     - bit 0 start; captured as the current start bit, applied in Update-DR
   * - ``4'b1001``
     - ``MBIST_STATUS``
     - 30
     - bit 0 done, bit 1 fail, bits 29:2 fail flag of macro 0 to 27; captured in Capture-DR
   * - ``4'b1111``
     - ``BYPASS``
     - 1
     - captured as 0
   * - others
     - ``BYPASS``
     - 1
     - captured as 0

The instruction register captures ``4'b0101`` in Capture-IR. Memory BIST starts on a rising edge of the start bit, seen in the core domain through a synchronizer after ``rst_n`` has been released. Writing start to 0 and then 1 starts a new run. A run zeroes nothing by itself: after March C- the tables are cleared again (128 cycles) before ``ren_ready`` rises. ``rst_n`` aborts a run. Done and fail pass to ``tck`` through synchronizers, and are cleared when a run starts. The fail bit and the macro flags are taken once, after the last compare and ahead of done, so they read 0 while a run is in progress. Macros are numbered in the order given in the specification. March C- on all 28 macros at once takes 1,280 cycles for the 128-word macros, and the run finishes within 1,300 core cycles of its start.

Starting memory BIST during traffic ends prediction until the run and the table clear after it are over: ``ren_ready`` falls, responses still in flight after the first cycle with ``ren_ready`` low are answered with ``prd_use`` low, and table writes of updates and clears in flight are dropped. ``prd_use`` of an answer given between the TAP's Update-DR of the start bit and the first cycle with ``ren_ready`` low, that cycle included, is free, because the start crosses into ``clk`` through a synchronizer. The loads accepted at the last edge at which ``ren_ready`` is high before the run may read no table, because memory BIST already holds the macros when their lookup would read. Their ``prd_value`` is then undefined, and so is what their retires write into the tables after the run. Results and retires keep being accepted and free their entries. Memory BIST leaves the accuracy counters as they are, and retires during the run and the table clear after it still train them. Starting it while ``rst_n`` is asserted does nothing.

Ordering rules
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - two lookups of one bank in one cycle
     - the younger is looked up one cycle later and answered one cycle later; ``ren_ready`` is low for the next cycle
   * - a lookup reading a word that an update is about to write
     - the lookup reads a macro word as it was before the edge that registers its read address; a write at that same edge or later is not seen
   * - two provider updates or two decays of one word in one cycle
     - the younger retire's request (lane 1) is kept and the older is dropped and counted
   * - an allocation and a decay of one word in one cycle
     - the allocation is kept and the decay is dropped and counted
   * - two allocations of one word, or two blacklist writes of one entry, in one cycle
     - one is kept, chosen by bit 23 of the LFSR in the cycle in which they are scheduled, and the other is dropped and counted (specification, Write scheduling)
   * - a confidence clear and an update, allocation or decay of the same word in one cycle
     - one tag write with confidence 0 (specification, Write scheduling); nothing is dropped unless that write loses its macro
   * - two blacklist writes of one way to the two entries of one macro word in one cycle
     - one write of both halves; nothing is dropped unless that write loses its way
   * - two or more writes left on one macro in one cycle after joining
     - one is written, chosen by bits 22:17 of the LFSR in the cycle in which they are scheduled, and the others are dropped and counted (specification, Write scheduling). The choice keeps no state.
   * - a result and a retire of one ID in the same cycle or the next
     - the trainer sees the result: its read is forwarded from verification
   * - a flush and an allocation in one cycle
     - the flush is applied first, and the new load takes ``rob_flush_id``
   * - a result or retire of a flushed ID at the flush edge or the edge after
     - ignored, and the flush is applied (a result there is not allowed, see the rules above)
   * - a result or retire of an older ID at the flush edge or the edge after
     - both take effect
   * - a result for a free ID
     - ignored
   * - a full tracking buffer
     - the load is answered untracked with ``prd_use`` low and consumes no ID
   * - a register access during core reset
     - ``reg_ack`` is held low until the core has left reset, then the access completes
   * - memory BIST started during traffic
     - prediction stops as described above; the tables are cleared after the run
   * - memory BIST started during core reset
     - ignored
