Coriander-VP specification
==========================

Coriander-VP is the load value and stride predictor of one core of a wide out-of-order server. Rename sends it up to two loads a cycle, each with its PC and a 64-bit path-history snapshot. The predictor looks each load up in six tagged components and answers with a tracking buffer ID and, when it is confident, a value. The load/store unit later returns the actual values, and a mismatch on a used prediction raises a squash. The reorder buffer retires loads in order, which trains the tables and frees the IDs.

The algorithm is the context-based computational VTAGE of "Context-Base Computational Value Prediction with Value Compression" (Ishii, 2018), sections "Context-base Computational VTAGE" and "Coverage / Accuracy Control", without its value compression cache. Each entry holds a last value and a stride, both selected by the longest matching history, and a prediction is the last value plus the stride.

The block is one flat level, ``coriander``, on ASAP7 at 1.1 GHz, with 28 SRAM macros. The ports, registers, handshakes and ordering rules are in doc/interface.rst.

Tables
------

There are six tagged components, c = 1 to 6, using the youngest 2, 4, 8, 16, 32 and 64 history bits. Each component is split into two banks by bit 2 of the PC, and each bank has 128 entries. An entry is held in two macros at the same index: a value macro with the 64-bit last value, and a tag macro with the word below.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid
   * - 62:29
     - tag (34 bits)
   * - 28:26
     - confidence (3 bits)
   * - 25:24
     - usefulness (2 bits)
   * - 23:0
     - stride (24 bits, two's complement)

The blacklist has two skewed ways of 128 entries. Each way is held in two copies, one read by each bank's lookup, so it takes four 64x64 macros. A 64-bit word holds two entries, the even index in bits 31:0. An entry is valid (bit 31), a 27-bit tag (bits 30:4) and a 4-bit counter (bits 3:0).

The accuracy table has 32 entries of 4-bit counters in flip-flops, which reset to 15 so that a new PC can be predicted.

Macros
------

.. list-table::
   :header-rows: 1

   * - number
     - macro
     - contents
   * - 0 to 11
     - ``fakeregfile_128x64``
     - value macro of bank b, component c, number 6b + c - 1
   * - 12 to 23
     - ``fakeregfile_128x64``
     - tag macro of bank b, component c, number 12 + 6b + c - 1
   * - 24 to 27
     - ``fakeregfile_64x64``
     - blacklist way w, copy k, number 24 + 2w + k

Each macro has one read port and one write port on ``clk``, and registers its read address and its write inputs at the clock edge. A read of the word being written at the same edge returns the old word. The write mask selects the bits written. Lookups use the read ports. Updates, confidence clears, allocations, the table clear and memory BIST share the write port through the write scheduler.

Macro access
~~~~~~~~~~~~

A macro is read only by a lookup of its bank, at the edge that ends lookup cycle 1, and by the read operations of memory BIST. It is written only by the write scheduler at the edge that ends update cycle 4, by the table clear and by memory BIST. No lookup reads a macro while memory BIST or the table clear runs. Memory BIST never reads and writes a macro in one cycle, and every BIST write is a whole word of zeros or of ones. The table clear reads nothing and writes whole words of zeros.

No macro is read or written at an edge that follows an edge at which the synchronized core reset (``rst_sync_n``) is low. This covers every edge of a core reset except the first, and the first edge after the release. A read or a write that was registered before ``rst_n`` fell may still take place at the first edge of the reset.

Hashes
------

``fold(x, n)`` is the XOR of the consecutive n-bit slices of x, starting at bit 0, the last slice padded with zeros. ``rotl(x, n, r)`` rotates an n-bit value left by r. For a load with PC p and history h, and component c with history length L = 2^c:

.. list-table::
   :header-rows: 1

   * - value
     - definition
   * - bank
     - p[2]
   * - index of component c
     - fold(p[63:3], 7) XOR fold(h[L-1:0], 7)
   * - tag of component c
     - p[36:3] XOR rotl(fold(h[L-1:0], 34), 34, c)
   * - blacklist index, way 0
     - p[8:2] XOR p[15:9] XOR p[22:16]
   * - blacklist index, way 1
     - p[8:2] XOR reverse(p[15:9]) XOR p[29:23]
   * - blacklist tag
     - p[28:2]
   * - accuracy index
     - fold(p[63:2], 5)

``reverse`` reverses the bit order of its 7-bit argument. Bank b's lookup reads the blacklist copy k = b of both ways.

Prediction
----------

Component c hits when it is enabled, its tag word is valid and its tag equals the load's tag. The provider is the hitting component with the longest history. With no hit the load has no provider, its value is 0 and it is not used. Otherwise the predicted value is the provider's last value plus its stride, sign-extended to 64 bits, modulo 2^64.

The blacklist hits in way w when that way's entry at the load's index is valid with the load's tag; way 0 is taken when both hit. The load is blacklisted when the counter of the taken way is 8 or more. The prediction is used when all of these hold: the load is tracked, the provider's confidence is 7, the accuracy counter at the load's accuracy index is at or above ``CONTROL`` bits 7:4, the load is not blacklisted, the enable bit ``CONTROL`` bit 0 is set, and neither memory BIST nor the table clear after it is running.

The lookup also chooses the allocation target for training: the lowest-numbered enabled component above the provider (above 0 when there is none) whose entry at the load's index has usefulness 0. When every enabled component above the provider has nonzero usefulness, the target is the lowest-numbered enabled component above the provider, marked for decay. When no enabled component lies above the provider there is no target. The blacklist victim is the hitting way, or else the first way whose entry is invalid, or else the way with the smaller counter (way 0 on a tie).

The tracking buffer keeps, for each tracked load, the predicted value and a snapshot of what the lookup read: provider component, bank and index, stride, confidence and usefulness, the allocation target's component, index, tag and usefulness and its decay mark, the blacklist way, index, tag, counter and hit, the accuracy index, and whether the prediction was used.

Component disable
~~~~~~~~~~~~~~~~~

Component c is disabled while ``CONTROL`` bit 7+c is set (bits 13:8, release 1.1), and enabled otherwise. The bits reset to 0 with the core reset, and with all six at 0 the block behaves exactly as release 1.0. A disabled component never hits, so it is never the provider, and it is never an allocation target. Its macros are still read, written by the training of loads tracked before the disable, cleared by confidence clears and by the table clear, and tested by memory BIST as before. Its entries are kept, so a component that is enabled again hits on them as they stand.

Each bank keeps a copy of the bits, loaded from ``CONTROL`` at every edge and cleared by the core reset, so that the compare reads them nearby. A lookup applies its bank's copy at the tag compare, as the copy holds it in lookup cycle 2. The provider, the allocation target and its decay mark all come from that one value. A write to ``CONTROL`` that the core side performs at edge n reaches the copies at edge n+1 and applies to every lookup whose cycle 2 ends at edge n+2 or later. These are the loads accepted at edge n or later, and the younger of a pair of loads of one bank accepted at edge n-1. A lookup whose cycle 2 ends at edge n+1 or earlier uses the old bits. A read of ``CONTROL`` returns the register itself. The bits add no cycle to a lookup. The allocation target is chosen for every possible provider from the usefulness and the bits alone, so that only the provider select follows the tag compare.

The other ``CONTROL`` fields keep their release 1.0 timing: the enable bit and the accuracy threshold gate the prediction as held in lookup cycle 3, and the threshold scales the forward probability as held in update cycle 2. A write that changes several fields can therefore reach one lookup's compare and its gating on different sides.

A load that is already tracked when a bit changes trains as its lookup recorded: its provider and its allocation target are those in its snapshot, even where the component has been disabled since, and a mismatch clears the recorded provider's confidence. With all six components disabled a lookup finds no provider and no target, so its prediction is 0 and not used, and its retire writes nothing to the tables.

Verification
------------

A result for a live ID is compared with the value in the entry. The entry then records that a result arrived, whether the values differed, and the difference actual minus predicted, taken exactly on the two values as signed 64-bit numbers and saturated to the 25-bit two's complement range. The actual value replaces the value in the entry. When the values differ and the load has a provider, the provider's confidence is cleared by a masked write of the tag macro, and a squash is raised if the prediction was used. When that write is dropped (Write scheduling), the marking below still stops every update of the word in flight from raising the confidence, but a lookup that registers its read address after the clear edge reads the old confidence and may be used.

A confidence clear is requested in verification cycle 2, scheduled with the updates in the next cycle, and written at result edge + 4, where it meets the updates of retires accepted at the result edge, and a clear and a request of a retire for the same word are written as one (Write scheduling). At the edge where a clear is due, whether it is written alone, written with such a request or dropped, everything whose provider is the cleared word (same bank, component and index) is marked:

* every live entry, including one whose retire is accepted at that edge,
* a lookup snapshot written into the buffer at that edge,
* every lookup that registered its read address at that edge or earlier and has not yet written the buffer (lookup cycles 2 to 4),
* every update that read the buffer at that edge or earlier and has not yet written its macro, including one whose write is already registered.

A marked update writes confidence 0 and the snapshot's usefulness less 1 (saturating at 0), as a mismatch does, so that an update that read the old confidence cannot undo the clear. Entries and lookups with another provider are not marked.

Training
--------

A retire trains the tables from its entry, in update cycles 2 to 4. Let s be the snapshot's stride, d the stored difference (0 when the values matched), v the value in the entry (the actual value), and q the class from ``rob_level``.

With a provider:

* The new stride is s + d, computed on 26 bits. If it does not fit in 24 bits, the stride is written as 0 and the confidence as 0, and an allocation of the same retire also takes stride 0.
* The value macro of the provider is written with v.
* On a mismatch, or when the entry is marked, the confidence is written as 0 and the usefulness is decremented (saturating at 0). Otherwise the usefulness is incremented (saturating at 3), and the confidence is incremented (saturating at 7) when the random byte r of the update's lane satisfies r <= P, where P is byte q of ``PROB_STRIDE`` if the new stride is nonzero and of ``PROB_ZERO`` otherwise. When the accuracy counter at the load's accuracy index is below the threshold, P is shifted right by 2 first.
* The tag macro of the provider is written in its confidence, usefulness and stride fields (mask ``64'h0000_0000_1FFF_FFFF``); its valid bit and tag are left alone.

On a mismatch, or with no provider, the allocation target is trained:

* When it is not marked for decay, both its macros are written in full: the value macro with v, the tag macro with valid 1, the load's tag for the target component, confidence 0, usefulness 0 and a stride equal to the new stride (0 with no provider).
* When it is marked for decay, its usefulness field alone is written with the snapshot's usefulness minus 1.

Allocation disable
~~~~~~~~~~~~~~~~~~

Allocation is disabled while ``CONTROL`` bit 14 is set (release 1.4). A retire then trains no allocation target: it requests no allocation and no decay, so no entry is allocated and no allocation target has its usefulness lowered, and no such request is written or counted as dropped. Everything else trains as before: the provider's value, stride, confidence and usefulness, the confidence clear on a mismatch, the blacklist and the accuracy counters. The bit resets to 0 with the core reset, and with the bit at 0 the block behaves exactly as release 1.3. The blacklist still takes a victim way on a miss. Lookups are not affected, so the snapshot still records an allocation target and its decay mark, and a load looked up while the bit was set still allocates if the bit is clear when it retires.

The trainer reads the bit as held in update cycle 2, where the allocation request is decided. A write to ``CONTROL`` that the core side performs at edge n applies to every retire accepted at edge n-1 or later, and a retire accepted at edge n-2 or earlier uses the old value. Both lanes of one edge use the same value.

With a provider, the accuracy counter at the load's accuracy index is incremented (saturating at 15) on a match and halved on a mismatch, at the edge that ends update cycle 2. Lane 0 is applied before lane 1 when both name one counter, and both lanes' forward probabilities use the counters as they were before that edge.

With a provider, the blacklist is trained. When it hit, its counter is raised by 4 (saturating at 15) on a mismatch and lowered by 1 (saturating at 0) on a match. A hit writes its entry even when the counter stays the same. When it missed and the values differed, the victim way's entry is written with valid 1, the load's blacklist tag and a counter of 4. Both copies of the way are written, with the half of the word that the index selects.

The random bytes come from a 32-bit Fibonacci LFSR with the taps of x^32 + x^22 + x^2 + x + 1, whose new bit 0 is the XOR of bits 31, 21, 1 and 0 before the shift. It is loaded with 1 while the synchronized core reset is asserted, so it still holds 1 at the second edge after ``rst_n`` is released, and shifts left once every cycle after it. Update lane k takes bits 8k+7:8k of the LFSR value held in update cycle 2.

Write scheduling
----------------

Every table write is registered in update cycle 3 and written at the edge that ends update cycle 4. Each macro writes at most one word a cycle. The requests of a tag or a value macro have these places:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - place
     - tag macro
     - value macro
   * - 0
     - confidence clear of result lane 0
     - none
   * - 1
     - confidence clear of result lane 1
     - none
   * - 2
     - provider update of retire lane 1
     - provider update of retire lane 1
   * - 3
     - provider update of retire lane 0
     - provider update of retire lane 0
   * - 4
     - allocation or decay of retire lane 1
     - allocation of retire lane 1
   * - 5
     - allocation or decay of retire lane 0
     - allocation of retire lane 0

A blacklist way (both copies) takes the blacklist writes of retire lanes 1 and 0.

The choices below take bits of the LFSR (Training) in the cycle in which the requests are scheduled, update cycle 3. Bits 23:17 of the value held then are bits 22:16 of the value held in update cycle 2, whose bits 15:0 the update lanes take, so no choice shares a bit with the random bytes of the same updates. Requests for one word (one bank, component and index, or one blacklist way and index) are joined first, in this order:

1. Of two provider updates of one word from both retire lanes, the request of lane 1, the younger retire, is kept and that of lane 0 is dropped. Both update the same entry from the same read. Of two decays of one word, lane 1's is kept in the same way.
2. Of an allocation and a decay of one word from the two retire lanes, the allocation is kept and the decay is dropped, because the allocation replaces the entry that the decay would lower.
3. Of two allocations of one word from both retire lanes, and of two blacklist writes of one way for the same entry (index and half), lane 1's request is kept when bit 23 is 0 and lane 0's when it is 1.
4. Two clears of one word are one clear in place 0 and count no drop.
5. A clear goes with every request that is left for its word on the tag macro, and each of these then writes confidence 0. A provider update does so as a marked update does (Training), a decay with its confidence field written as 0, and an allocation as it stands. The clear is written when one of them is written, and dropped when all of them are. A clear with no such request competes in its own place.
6. Two blacklist writes of one way for the two entries of one macro word are one write of both halves, in the place of lane 1's request.

Where two or more requests remain on one macro, for one word or for different words, one of them is written and the others are dropped. The lead L is bits 20:17 taken modulo 6. On a tag or a value macro the places are searched from L, upwards (L, L + 1, and from 5 to 0) when bit 21 is 0 and downwards (L, L - 1, and from 0 to 5) when it is 1, and the first place that holds a request is written. On a blacklist way, lane 1's write is kept when bit 22 is 0 and lane 0's when it is 1. A clear that goes with another request has no place of its own in this step, and the joined write takes the place of the provider update, allocation or decay.

All 24 tag and value macros take the same lead and direction. The requests of a value macro are those of its tag macro without the clears and decays, in the same places. A tag write that is written therefore always has its value write written with it. A value write is written without its tag write where a clear or a decay takes the tag macro, and for an allocation the load's value then replaces the value of the entry that keeps the word.

A request left after joining is written at least whenever L is its own place, for 6 of the 32 values of bits 21:17 in places 0 to 3 and for 4 in places 4 and 5. Of two requests on one macro each is written for 15 to 17 of the 32 values. A blacklist write that meets another is written for one of the two values of bit 22, and each of two allocations or blacklist writes of one entry for one of the two values of bit 23. A joined clear is written with its request. The choice keeps no state, so a request has no bound on the number of meetings it can lose in a row. The LFSR runs through its sequence of 2^32 - 1 values from the core reset on whatever the traffic, and only traffic timed to that sequence can drop a load's request at every meeting.

Each write that a request loses adds 1 to ``STATUS`` bits 31:16 (saturating): the value and the tag macro count apart, and the two copies of a blacklist way count as one. A dropped clear adds 1 as well. The table clear after a reset or memory BIST, and memory BIST itself, own every write port while they run. A request scheduled in update cycle 3 while either runs is dropped without being counted. A request scheduled before a run whose write falls at an edge that the run owns is lost without being counted.

Pipelines
---------

Cycle n ends at edge n, and edge 0 is the edge that accepts the transfer.

.. list-table::
   :header-rows: 1

   * - cycle
     - prediction
     - verification
     - update
   * - 0
     - request registered, ID allocated
     - result and one-hot ID registered
     - retire and one-hot ID registered at the buffer
   * - 1
     - bank steering and hashes, captured by the macros' address registers
     - buffer read by ID, 64-bit compare, difference, squash decision
     - buffer read by ID, forwarded from verification
   * - 2
     - macro read, tag compare, provider select, blacklist and accuracy read
     - squash registered, actual value and difference written, clear requested
     - new stride, confidence, usefulness and counters
   * - 3
     - value plus stride, confidence, accuracy and blacklist gating
     - ``lsu_squash`` at the south edge
     - write requests scheduled per macro
   * - 4
     - buffer write, response registered
     - 
     - macro writes
   * - 5
     - ``prd_*`` at the north edge
     - 
     - 

A prediction takes 5 cycles, or 6 for the younger of a pair of loads of one bank, whose lookup starts a cycle later. A squash takes 3 cycles. The buffer read by ID, the 64-bit compare and the squash decision sit in verification cycle 1, and ``lsu_id`` and ``rob_id`` are decoded to one-hot entry selects before their input registers so that the read mux starts at the edge.

The trainer's buffer read is forwarded from the verification cycle 2 registers when a result and the retire of the same ID are accepted at the same edge or the retire one edge later, so that the trainer sees the result in both cases. A retire at the result edge takes the forward in update cycle 2, and a retire one edge later takes it in update cycle 1. Verification forwards to itself in the same way: a second result of one ID one edge later is compared with the value that the first is writing.

The tables hold the last retired value, and a lookup does not see instances of the same load still in flight. The stride is therefore learned against the base that the lookup saw (stride used plus stored difference), which predicts correctly while the number of instances in flight stays steady. A change in that number costs one misprediction and a relearned stride. A speculative window that searched the buffer at lookup would need two more search and read ports on every entry, and is not built.

Reset and table clear
---------------------

``rst_n`` and ``reg_rst_n`` each pass a two-stage synchronizer whose flops are cleared asynchronously, so the synchronized reset asserts at once and is released on the second edge. Every other flop resets synchronously from the synchronized reset, because no ASAP7 scan flop has an asynchronous reset, except on the core side of the register port. There the request synchronizer, the acknowledge and the read data are not reset by ``rst_n``. The acknowledge is set when the core performs an access and cleared once the synchronized request is low, and an access is performed only while the synchronized request is high, the acknowledge is low and the core is out of reset. An access performed before a core reset therefore stays acknowledged through it and is not performed again, and an access that was waiting is performed after the release. These flops settle within three ``clk`` edges of power-up, because the request into the core is held at 0 while the register port is in reset. ``ren_ready`` and ``reg_ack`` are gated by the synchronized reset itself. In test mode the synchronizers are bypassed and the raw reset pins drive their outputs. The bypass mux is an inverter on ``test_mode`` and an AO22, instantiated from the kit in ``cvp_reset_sync`` and kept through synthesis and every repair, because the kit has no two-input mux and merged logic can join the raw reset to the synchronized one outside test mode.

After the core reset, and after every memory BIST run, the block writes 0 to every word of every macro, one address a cycle for 128 cycles (the 64-word macros take addresses 0 to 63), before ``ren_ready`` rises. No lookup reads an unwritten word. The BIST controller runs the clear through the same wrapper muxes as March C-.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period
     - relation
   * - core
     - ``clk``
     - 0.909 ns; 10 ns in scan shift
     - 
   * - register port
     - ``reg_clk``
     - 10 ns
     - asynchronous to ``clk``
   * - TAP
     - ``tck``
     - 20 ns
     - asynchronous to ``clk``

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - ``clk``, ``reg_clk`` and ``tck`` at 10 ns from the tester
   * - ``capture``
     - 1
     - 0
     - ``clk`` at 0.909 ns, ``reg_clk`` at 10 ns and ``tck`` at 20 ns, asynchronous to ``clk`` as in ``func``
   * - ``mbist``
     - 0
     - 0
     - as in ``func``; the BIST select of the wrappers is left free, so the BIST paths are timed with the functional ones

In shift the tester drives the three clocks in phase from one source, so they are timed as synchronous clocks and the chain crossings through the lockup latches are checked for setup at the slow corner and hold at the fast corner. In capture the tester pulses ``clk`` at speed while ``reg_clk`` and ``tck`` keep running at their own periods, so the register port and the TAP stay asynchronous to the core and take the same crossing constraints as in ``func``. With ``scan_en`` low, no chain crossing is active in capture.

Uncertainty is 27 ps for setup and 8 ps for hold in every mode. The ``mbist`` mode does not hold the wrappers' BIST select by case analysis: held on its register's output, it made the sign-off crossing search take that register and the core reset's fanout for synchronizer stages. Both settings of every wrapper mux are therefore timed at 1.1 GHz, which covers the BIST paths. Every clock gate is an integrated clock gate whose test enable is ``scan_en``.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from
     - to
     - signal
     - scheme
   * - ``reg_clk``
     - ``clk``
     - ``reg_req``
     - two-stage synchronizer, gated by the register port's synchronized reset; address, write and data are held by the handshake
   * - ``clk``
     - ``reg_clk``
     - core acknowledge
     - two-stage synchronizer; read data held until the request falls
   * - ``tck``
     - ``clk``
     - BIST start
     - two-stage synchronizer, rising edge detected in ``clk``
   * - ``clk``
     - ``tck``
     - BIST done and fail flags
     - two-stage synchronizers; the fail flags stand still once done is set
   * - ``clk`` reset
     - ``tck``
     - TAP power-up reset
     - reset synchronizer on ``tck``
   * - pins
     - each domain
     - ``rst_n``, ``reg_rst_n``
     - reset synchronizers

Test
----

Every flop except the asynchronously cleared reset synchronizer stages is a scan flop (``SDFH``). The flops are stitched by placement into 24 chains whose lengths differ by at most 2%. A chain that passes from one clock domain to another does so through a lockup latch (``DLLx1``). Clock gates are ``ICGx1`` with their test enable on ``scan_en``.

Memory BIST runs March C- on all 28 macros at once: up (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0), up (r0), one operation a cycle, with an all-zero and an all-one background. Each macro wrapper holds the BIST muxes and a comparator with a sticky fail flag. A 64-word macro skips the addresses 64 to 127. The run takes 1,280 cycles plus its pipeline, and is started and read through the TAP.
