Tracking buffer protocol models
===============================

The tracking buffer protocol between rename, the load/store unit, the reorder buffer and the block is checked by two Murphi models in model/. The message model holds the IDs, their owners and the messages that pass between the block and its neighbours. The pipeline model holds the block's own pipelines cycle by cycle, where a lookup, a verification and an update read state that a confidence clear or a result writes a few edges later. Both are run by ``make -C model`` with Rumur (Debian package ``rumur``), outside CI, on 4 threads. Their C is compiled with ``-O2 -mcx16``.

Message model
-------------

``model/tracking_messages.m`` holds the buffer with its allocation pointer, the lookups in flight, the squashes in flight, and the core as one window of loads in program order. Each message is one atomic step, so events that meet at one edge are checked in every order. The block behaves as doc/interface.rst gives it, including the outcomes that the neighbours' rules should make unreachable (a flush with lookups in flight cancels them, a flush of a free ID is ignored, a result for a free ID is ignored). The neighbours obey the interface rules, which the makefile removes one at a time.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - held as
   * - tracking buffer
     - 3 entries, each live, answered, result arrived, used, value (one bit) and its owner
   * - lookups in flight
     - up to 2, answered in order, each with its owner, tracked flag and ID
   * - squashes in flight
     - up to 2, in order, each leaving before the response of any lookup accepted after its result
   * - core
     - up to 4 loads, each answered, tracked, ID, used, results returned (up to 2) and the last value
   * - flush
     - a decision that dooms every load from a point to the youngest, then the flush itself
   * - late results
     - up to 2 results of flushed loads, only when the load/store unit rule is removed

A load is named by its window position. Every reference is remapped when loads leave the window, and a load that has left is named ``GONE``, so a late message can be told from one of the new owner of its ID. Idle fields are left undefined.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - holds when
   * - ownership
     - every live entry belongs to a load still in the window, every answered tracked load and every tracked lookup in flight owns its entry, and no two loads hold one ID
   * - data
     - a result reaches the load that owns the ID, and the entry holds the last value returned for its load
   * - squash
     - a squash is raised only for a live, used, mismatching load, and reaches that load or, once the load has left, names no answered load
   * - order
     - a retire names the oldest live entry, after its result, and live entries run without a gap up to the allocation pointer
   * - no lost entry
     - from every state the buffer can drain (liveness), and no state is stuck
   * - fallbacks
     - with every neighbour rule in force, no flush meets a lookup in flight and no flush names a free ID

Pipeline model
--------------

``model/tracking_pipeline.m`` fires one rule per edge of ``clk``. At each edge the environment chooses a request (none, one load, or a pair of one bank), a result (an ID and a value) and a retire. The model holds:

* the buffer, 3 entries, each with the predicted or actual value, the snapshot's confidence, the mismatch flag and the mark,
* one table word, the provider of every load, held as its confidence (zero or not) with its tag macro write port,
* lookup cycles 1 to 4 and the wait register of the younger of a same-bank pair,
* verification cycles 1 and 2, and the clear scheduled in cycle 3 and written at the end of cycle 4,
* update cycles 1 to 4, with the write registered in cycle 3 and written at the end of cycle 4.

It has only these forwards, marks, stalls and joins:

* the trainer's forward from the verification cycle 2 registers, in update cycle 1 for a retire one edge after the result and in update cycle 2 for a retire at the result edge,
* the verification forward from its cycle 2 registers to a result of the same ID one edge later,
* the mark of every entry live before the clear edge, including one retired at that edge and one whose snapshot is written at that edge,
* the mark of every lookup that registered its read address at the clear edge or earlier and has not written the buffer,
* the mark of every update in flight, from the one that reads the buffer at the clear edge to the one whose write is already registered,
* the scheduler's join of a clear and an update that meet in cycle 3 into one write of confidence 0, the update in its marked form,
* ``ren_ready`` low for one cycle after a same-bank pair.

Every prediction is 0 and a result is 0 or 1, so the difference is 1 exactly on a mismatch and travels on the same paths as the mismatch flag. The trainer always raises the confidence on a match.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - check
     - holds when
   * - trainer sees the result
     - in update cycle 2, the value and mismatch flag equal those of the last result accepted at the retire edge or earlier
   * - clear not undone
     - every update whose snapshot was read at or before a clear edge writes confidence 0, and an update written at a clear edge, joined with the clear, writes confidence 0
   * - compare
     - a result is compared with the predicted value, or with the value stored by the previous result of its ID
   * - table read
     - at most one lookup registers a read address on the bank at an edge, and each does so at acceptance plus 1, or plus 2 for the younger of a same-bank pair, and reads the word as it was before that edge
   * - buffer
     - a live entry that has not been written is held by exactly one lookup in flight

Decisions
---------

The models needed these decisions. The last column says whether the specification or the interface states the rule.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - decision
     - stated
   * - Rename sends no request from the flush decision up to the flush edge. A request at the flush edge itself takes ``rob_flush_id``.
     - no, the interface lets rename resume once the earlier lookups are answered (see below)
   * - When the removed loads are all untracked, the reorder buffer sends no flush.
     - yes
   * - A squash is not withdrawn by a later flush or retire, and can name a load that has left the reorder buffer. Its ID is not yet held by an answered load, because the squash comes 3 cycles after the result and any response of a lookup accepted after it comes 5 or more.
     - no
   * - A second result of one ID one edge after the first is compared with the first result's value through a forward in verification.
     - no, the RTL has the forward
   * - The confidence clear is scheduled in verification cycle 3, against update cycle 3, and written at the edge that ends verification cycle 4.
     - yes, the specification gives the request in verification cycle 2, the scheduling in the next cycle and the write at the result edge plus 4
   * - An entry retired at the clear edge, and an entry whose snapshot is written at the clear edge, are marked.
     - partly, "every live entry" leaves both edges open
   * - The update that reads the buffer at the clear edge and the update whose write is already registered are marked. The update that writes at the clear edge met the clear in cycle 3 and is written with it as one write of confidence 0.
     - partly, "every update in flight" leaves the boundaries open, and the join is stated
   * - The trainer forwards in update cycle 2 for a retire at the result edge, and in update cycle 1 for a retire one edge later.
     - partly, the pipeline table places the forward in update cycle 1 only

Open points in the specification
--------------------------------

These rules are missing or ambiguous, and the bench needs them:

1. Flush hold. The interface says rename sends no request "until every earlier lookup has been answered". Read literally, a correct-path load may be requested after that and answered before the reorder buffer sends ``rob_flush``, and the flush then frees its entry (counterexample ``rename_resumes_early``). The rule should end at the flush edge, or the reorder buffer must flush within 4 cycles of the last answer.
2. Squash of a departed load. ``lsu_squash`` can name a load that was retired or flushed after its result was accepted. The reorder buffer must ignore it. The block relies on the squash latency (3) being below the prediction latency (5).
3. Results of one ID. The verification forward for a second result one edge after the first, and the outcome of two results of one ID at one edge (the RTL compares lane 1 with lane 0's value), should be stated.
4. Training after a second result. The entry's mismatch flag and difference are replaced by the second result, which compares with the first result's value. A replayed load whose first result mispredicted then trains as a match with a difference of 0, and only the mark keeps its confidence at 0. The specification should say whether the mismatch flag is sticky and whether the difference is taken against the prediction.
5. Mark boundaries. The specification should name the boundary cases of the decisions above, and say that entries and lookups are marked only when the cleared word is their provider. For a lookup that registers its read address at the clear edge the provider is not yet known, so the match must be made once the provider is selected, against every clear written since the read.

Counterexamples
---------------

Each run below removes one rule from a model and finds the counterexample shown. Edges of the pipeline model count from the first accepted lookup (edge 0). The model lets a result arrive at edge 5, one edge after the buffer write, which is earlier than the load/store unit can react to ``prd_id``. The bench cases keep every rule and sit at the same boundary.

.. list-table::
   :header-rows: 1
   :widths: 20 42 38

   * - run
     - counterexample
     - bench case
   * - ``rename_resumes_early``
     - Load A is answered with ID 0 and a flush of A is decided. Rename sends load B, which takes ID 1 and is answered. The flush of ID 0 frees ID 1 under B.
     - request at the flush edge, which takes ``rob_flush_id``
   * - ``rename_never_holds``
     - as above
     - as above
   * - ``rob_flushes_early``
     - Loads A, B and C hold IDs 0, 1 and 2 (full). D is requested and will be untracked. A flush of D is decided and sent before D's response, naming the next ID in order, 0. All three entries are freed.
     - full buffer, an untracked wrong-path load, the flush sent after its response (none, since no tracked load is removed)
   * - ``rob_names_next_id``
     - As above, but D is answered untracked and the reorder buffer flushes anyway, naming ID 0. All three entries are freed.
     - flush naming a free ID, which is ignored
   * - ``late_result_after_flush``
     - Load A (ID 0) is answered and flushed. B takes ID 0. A's result then arrives and is verified against B.
     - result of a load at the edge before its flush, the ID reused at the flush edge
   * - ``retire_out_of_order``
     - A pair takes IDs 0 and 1. The younger retires first.
     - two retires at one edge, lane 0 older
   * - ``retire_before_result``
     - A load retires before its result.
     - retire at the result edge
   * - ``squash_after_reuse``
     - Used load A (ID 0) mismatches and is flushed before its squash leaves. B takes ID 0 and is answered, and the squash then names B.
     - mismatching used result, flush one edge later, a new load at the flush edge. The squash names the flushed ID 3 edges after the result, before the new load's response.
   * - ``no_forward_same_edge``
     - A mismatching result of A and its retire at edge 5. The trainer sees the prediction and no mismatch.
     - mismatching result and retire of one ID at one edge
   * - ``no_forward_next_edge``
     - Mismatching result at edge 5, retire at edge 6.
     - retire one edge after a mismatching result
   * - ``no_forward_result``
     - Results of one ID at edges 5 (value 1) and 6 (value 0). The second is compared with the prediction, 0, and no mismatch is seen.
     - two results of one ID on consecutive edges, and at one edge on both lanes
   * - ``no_mark_entries``
     - Results of A at edges 5 (mismatch, clear written at 9) and 6 (match), retire at 9. The update raises the confidence at edge 13.
     - second result matching a mismatching first, retire at the clear edge
   * - ``no_mark_retiring``
     - as above
     - as above
   * - ``no_mark_fill``
     - A mismatches at edge 5 (clear at 9). B, accepted at 5, writes the buffer at 9. B matches and retires at 10, and its update raises the confidence at 14.
     - lookup that writes the buffer at the clear edge
   * - ``no_mark_lookups``
     - A mismatches at edge 5. B, accepted at 6, is in lookup cycle 3 at the clear edge. B retires at 11 and raises the confidence at 15.
     - lookup between its read and its buffer write at the clear edge
   * - ``no_mark_lookup_read``
     - As above with B accepted at 8, so that it registers its read address at the clear edge 9 and reads the old word.
     - lookup that registers its read address at the clear edge
   * - ``no_mark_updates``
     - Results of A at edges 5 (mismatch) and 6 (match), retire at 6. The write is registered at the clear edge 9 and raises the confidence at 10.
     - two instances of one provider, the older mismatching and retiring at the result edge, the younger matching and retiring one edge later, so that its write is registered at the clear edge
   * - ``no_mark_update_read``
     - Results of A at 5 (mismatch) and 6 (match), retire at 8. The trainer reads the buffer at the clear edge 9, after the entry was freed.
     - retire one edge before the clear edge
   * - ``no_mark_update_write``
     - as above
     - as above
   * - ``no_join_clear``
     - A's result at edge 5 matches. B's result at edge 6 mismatches, and A retires at that edge. A's update meets B's clear in cycle 3 and writes confidence 1 at the clear edge 10.
     - mismatching result of one load and retire of an older matching load at one edge, both with one provider
   * - ``no_same_bank_bubble``
     - A same-bank pair at edge 0 and a load at edge 1. The younger of the pair and the new load register read addresses at edge 2.
     - back-to-back same-bank pairs, ``ren_ready`` low for one cycle

Results
-------

The figures are from one run of ``make -C model`` on 4 threads, and on one thread for each counterexample, which then is the shortest.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - model
     - states
     - rules fired
     - time
   * - message model
     - 775,989
     - 4,626,873
     - 23 s
   * - pipeline model
     - 7,817,895
     - 42,171,255
     - 87 s
   * - message model, 5 loads and 3 lookups in flight (run once)
     - 3,760,986
     - 23,739,312
     - 153 s

Both models pass every check, and every rule removal above fails within 125 s (``no_mark_lookup_read`` is the slowest). The whole make takes about 8 minutes, and the times vary by some 20% from run to run.

What the models leave out
-------------------------

The message model leaves out the pipeline timing, the table contents and the confidence clear, the same-bank stall, resets and memory BIST. Results and retires arrive one at a time, which covers two of them at one edge in either order, except two results of one ID at one edge. A flush is one step, so the flush edge and the edge after are not told apart. The block ignores a result or retire of a flushed ID at either edge, but the model does not reach that case, because its reorder buffer retires no load that it is flushing and, with the load/store unit rule in force, no result of a flushed load arrives.

The pipeline model leaves out flushes, lane 1 of results and retires, allocation and decay writes (they never raise the confidence, and a clear joined with one writes confidence 0), the value macro and stride arithmetic, the random increment, the accuracy table and the blacklist, a full buffer (rename sends only when an entry is free), and other table words, so it cannot tell a mark of the wrong provider from a right one. With one word and one retire lane no write loses its macro, so a dropped clear is not modelled. Such a clear marks as a written one does, and a lookup that registers its read address after its edge reads the old confidence. A flush is safe to leave out under the interface rules: it meets no lookup in flight, and the verification writes of a result accepted before the flush edge land at the flush edge plus 1, before the fill of the ID's next owner at the flush edge plus 4 or later. Results and retires of flushed IDs at the flush edge and the edge after are ignored, so they start no verification or update.
