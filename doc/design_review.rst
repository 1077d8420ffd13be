Design review
=============

Before design work the plan was reviewed by engineers who had no part in it and were given only the requirements and the plan. They worked concrete cases through it in normal operation, at limits, errors and mode changes, and against its budgets, and reported only faults they could show with a failing case. The plan was then fixed. The table keeps each finding with its fix and the test or run that covers it. The last four rows are later cases against the fixed plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - A pair of loads of one bank is answered in 7 cycles. The lookup path used all 6 cycles, the younger load waits one cycle for the bank, and with a registered ``ren_ready`` the next pair is delayed one more cycle (7, 8).
     - high
     - The lookup is cut to 5 cycles. The macros' address registers serve as the cycle 1 register and the provider select follows the macro read. ``ren_ready`` is low for one cycle after a same-bank pair, from a flop fed by the bank bits of the incoming PCs.
     - bench run ``pairs``, case ``same_bank_pairs``, with ``prediction_latency_cycles`` at most 6 in every run. Pipeline model run ``no_same_bank_bubble``.
   * - 2
     - The trainer has neither the provider's old last value nor the usefulness of the longer components, and no read port to fetch them, because the lookups use every read port at full rate. A change of stride is never learned and an allocation can evict useful entries.
     - high
     - The buffer keeps a snapshot of what lookup cycle 2 read (stride, confidence, usefulness, hit, allocation target, blacklist way and counter). Verification stores the mismatch flag and the difference saturated to 25 bits.
     - bench run ``pairs``, cases ``stride_relearned``, ``allocation_skips_useful`` and ``allocation_decay``
   * - 3
     - A loop load with 12 instances in flight is predicted from the value retired 12 instances back, so a stride learned between retires is always wrong and the load never becomes confident.
     - high
     - The stride is learned against the base the lookup saw (stride used plus stored difference), which is right while the number of instances in flight is steady. A speculative window is not built because it needs two more search and read ports on every entry.
     - bench run ``pairs``, case ``loop_load``, with a steady number in flight and a number that changes once
   * - 4
     - A retire at the edge of its result, or one edge later, reads the prediction before the actual value is written. The trainer sees no mismatch and raises the confidence.
     - medium
     - The trainer's buffer read is forwarded from the verification cycle 2 registers, in update cycle 2 for a retire at the result edge and in update cycle 1 for a retire one edge later. doc/interface.rst gives the outcome.
     - bench run ``hazards``, cases of a mismatching result with its retire at the same edge and one edge later. Pipeline model runs ``no_forward_same_edge`` and ``no_forward_next_edge``.
   * - 5
     - The TAP and the memory BIST control have no working reset. Without TRST a four-state simulation keeps the TAP state unknown however long ``tms`` is high, and ``rst_n`` during memory BIST leaves the start bit set, so BIST restarts during the table clear and fails good macros.
     - high
     - ``rst_n`` resets the TAP through a synchronizer on ``tck``, as a power-up reset beside the ``tms`` reset. Memory BIST starts only on a synchronized rising edge of the start bit after ``rst_n`` is released, and ``rst_n`` aborts it.
     - four-state simulation with no control output unknown after reset, and bench run ``reset``, case ``core_reset_in_mbist``, followed by a passing run
   * - 6
     - ``ren_ready`` stays high for two edges after ``rst_n`` falls, because the synchronizer's second stage and the ready flop reset synchronously, so a transfer is accepted by logic in reset.
     - medium
     - The synchronizer flops are cleared asynchronously, and ``ren_ready`` and ``reg_ack`` are gated by the synchronized reset.
     - bench run ``reset``, case ``core_reset_in_traffic``, checking that nothing is accepted while reset is asserted and that an access in the first cycle after it is served
   * - 7
     - An older instance's update rewrites confidence 7 from its snapshot after a younger instance's mismatch has cleared it, so the next instance is squashed again.
     - low
     - At each confidence clear, entries and updates in flight with the same provider are marked and later write confidence 0.
     - bench run ``hazards``, case ``younger_mispredicts_first``. Pipeline model runs ``no_mark_entries`` and ``no_mark_updates``.
   * - 8
     - The standard-cell area is about 30% short. A 64-entry buffer of 300 bits alone is about 11,800 um2 and 76,000 cells, so the block is near 100,000 cells and 75% utilization in the planned 405 by 81 um core.
     - high
     - The specification keeps a bottom-up area table. ``TRACK_ENTRIES`` is set after the first synthesis to come nearest 80,000 placed instances, and the outline is derived from that synthesis at 63% utilization.
     - first synthesis count and area table in runs/, with the chosen ``TRACK_ENTRIES``
   * - 9
     - The one-cycle buffer reads by ID have little or no margin at SS once the floorplan's wire lengths are counted (about 829 ps of 867 ps for verification in LVT, and 838 ps for the retire read from the west edge).
     - medium
     - ``lsu_id`` and ``rob_id`` are decoded to one-hot entry selects before their input registers, and the retire fields are registered at the buffer.
     - placed timing report of both paths at SS with their slack, in runs/
   * - 10
     - The kit's macro Liberty charges about 5.9 mW for each macro at 1.1 GHz, which sign-off adds to the specification's 2.0 and 1.2 mW, so the IR-drop run carries about three times the intended macro current.
     - low
     - The flow gives sign-off a power view of the macros with empty power groups and unchanged timing, so the specification's macro power stands alone. The documents say so.
     - sign-off power and IR-drop runs, with the macro power shown
   * - 11
     - The reorder buffer cannot name a load whose ID has not been returned, and a flush that names the next ID in order instead can free older live entries. With 48 entries all live, a wrong-path load in flight is untracked, the next ID in order wraps to the oldest live entry, and the flush frees every entry.
     - high
     - The interface rules on flushes. The reorder buffer names the oldest tracked load being removed, sends no flush when there is none, and sends none while lookups are in flight after a flush is decided. A flush whose ID is not live is ignored.
     - bench run ``flush``, cases ``full_buffer_and_wrap`` and ``flush_cancels_lookups_in_flight``, and flushes naming a free ID in the ``random`` runs. Message model runs ``rob_flushes_early`` and ``rob_names_next_id``.
   * - 12
     - The TAP is not reset when ``tck`` is stopped, because its reset synchronizer needs ``tck`` edges. Whatever the TAP flops hold at power-up can start memory BIST in normal operation.
     - high
     - Every TAP output into the core is gated with the TAP's synchronized reset.
     - bench run ``reset``, case ``power_up_tck_stopped``, with ``tck`` stopped after power-up, checking that memory BIST never starts and ``ren_ready`` rises after the table clear. Four-state simulation after reset.
   * - 13
     - A late result of a flushed load is verified against the new owner of its ID, and can squash it or corrupt its training.
     - high
     - The interface rule that the load/store unit returns no result for a flushed load from the flush edge on.
     - bench run ``flush``, case ``late_and_free_results``, a result at the edge before the flush with the ID reused at the flush edge. Message model run ``late_result_after_flush``.
   * - 14
     - A confidence clear misses the lookups that have read the table but have not yet written the buffer, and the updates between their buffer read and their macro write. Their later updates write the old confidence back.
     - low
     - Lookups that registered their read address at the clear edge or earlier, and every update in flight, are marked as well as the live entries.
     - bench run ``hazards``, confidence clears while lookups of the same provider are in lookup cycles 2 to 4 and updates are in flight, on both lanes, with a lookup after every update. Pipeline model runs ``no_mark_lookups``, ``no_mark_lookup_read``, ``no_mark_fill``, ``no_mark_update_read`` and ``no_mark_update_write``.

Findings 1, 2, 3, 5 and 8 changed the pipeline, the buffer contents, the reset scheme and the outline. None of the fixes eased a requirement. The model runs are described in doc/protocol_model.rst.

Release 1.1
-----------

The component disable bits of release 1.1 changed the specification, so the change was reviewed the same way, by a reviewer who had no part in it and was given the requirements, doc/spec.rst and doc/interface.rst. The reviewer worked mid-traffic writes, a disabled provider of a tracked load, all six components disabled, the decay rule with disabled components in every position, resets during a write, throughput and latency. The rules of the disable bits held in those cases. The findings were about what the documents left unstated.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 15
     - The interface opened the window of a ``CONTROL`` write at the ``reg_clk`` edge that samples ``reg_req``, but the core can perform the write about 11 core cycles earlier, so a load accepted in between could use the new bits while the interface promised nothing about it.
     - medium
     - The window opens when ``reg_req`` rises. Loads accepted before that use the old bits.
     - bench run ``disable``, case ``disable_write_in_traffic``: a load every cycle through a write, the window opened at the ``reg_clk`` edge that raises ``reg_req``
   * - 16
     - A load in the window "may use the old or the new bits", read as a free choice per load, allows 2^k table states after k loads, which no testbench can check.
     - medium
     - The interface states one cut point per field in request order, the younger of a one-bank pair being allowed to take the new value while the older takes the old.
     - bench run ``disable``, case ``disable_write_in_traffic``: the loads must switch from the old bits to the new once, and every load accepted after ``reg_ack`` rises must use the new bits
   * - 17
     - The specification applied the bits at the tag compare but did not say which value the allocation target and its decay mark use. A target chosen a cycle later from newer bits gives an allocation that matches neither the old nor the new bits.
     - medium
     - The provider, the target and the decay mark come from the one value held in lookup cycle 2, and the RTL computes all three in that cycle.
     - bench run ``disable``, cases ``component_c_disabled_bank_b`` (target and decay with each component disabled on each bank). That one value serves all three follows from the RTL, which computes them from one register; the ports do not show it.
   * - 18
     - A write that turns off the enable bit and disables all components at once reaches one lookup's compare (cycle 2) and its gating (cycle 3) on different sides, giving a value with ``prd_use`` low, which neither the old nor the new register value gives.
     - medium
     - The specification gives each field's sample cycle (release 1.0 timing for bit 0 and bits 7:4), and the interface's single cut point is per field.
     - not tested: no bench case changes several fields in traffic
   * - 19
     - A core reset during a write whose ``reg_ack`` has not risen leaves the disable bits undefined: the write may be undone by the reset or performed again. A ``reg_rst_n`` during a write leaves open whether it is performed.
     - medium
     - The reset table states both outcomes and that a read after the acknowledge shows which. This is release 1.0 behaviour, now written down.
     - bench run ``disable``, case ``disable_bits_reset``: ``reg_rst_n`` keeps the bits and the core reset clears them. A reset during a write is not tested.
   * - 20
     - Wording: with every component disabled a mismatch has no provider, so nothing is cleared, while the interface said a mismatch always clears the confidence. Re-enabling a component was not said to bring back its entries as they stand. "A write of the bits is accepted in every cycle" contradicted the rule that accesses wait out a core reset.
     - low
     - The clear is stated for a load with a provider, the kept entries are stated, and the write is said to be performed without waiting for lookups in flight.
     - bench run ``disable``, cases ``all_components_disabled`` (no squash, no clear, no table write) and ``component_c_disabled_bank_b`` (a re-enabled component hits its kept entry)

Release 1.4
-----------

The allocation disable bit of release 1.4 (``CONTROL`` bit 14) changed the specification, so the change was reviewed the same way before the RTL change, by a reviewer who had no part in it and was given the requirements, doc/spec.rst and doc/interface.rst. The reviewer worked writes of the bit in mid-traffic with mispredictions that allocate and decay in every component, the first retire on both sides of the order rule (counted in edges from the Pipelines table and the register port's handshake), pairs at one edge, retires without a provider, the component disable bits, the drop count, each reset alone, an access in the first cycle after each reset, reads of the bit, writes to other registers, throughput and latency. The edge rule held in those cases: a write performed at edge n is first used by the retire accepted at edge n-1, which the interface's window from ``reg_req`` to ``reg_ack`` contains. The findings were about wording and one unstated bound.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 21
     - With the bit set, a provider of usefulness 2 mispredicts and retires. The provider rule lowers its usefulness to 1, but the new text said that no entry has its usefulness lowered, which keeps it at 2.
     - medium
     - The rule names the allocation target only: no allocation target has its usefulness lowered, and the provider's usefulness is raised and lowered as before.
     - bench run ``disable``, cases ``allocation_disabled_component_1`` to ``_6``: with the bit set the provider is updated and cleared and nothing is allocated or decayed, and after the bit is cleared the decay target still holds its usefulness
   * - 22
     - The release 1.1 rule of one switching load per ``CONTROL`` field, in request order, now also covered bit 14, so a load looked up before the write and retired after ``reg_ack`` would use the old value, while the new paragraph said it uses the new one.
     - low
     - The 1.1 rule names the fields that a lookup samples (bit 0 and bits 13:4). Bit 14 is sampled by the retire, and a load looked up before the write uses the value in force at its retire.
     - the model takes the bit at the retire in every case, and ``allocation_write_in_traffic`` judges the cut by retire edge. No case holds one load from before ``reg_req`` rises until after ``reg_ack``.
   * - 23
     - A write of the bit abandoned by ``reg_rst_n`` never sees ``reg_ack``, so the window that the interface gave had no end, and the single-cut restriction was not stated for it.
     - low
     - The window closes when the first access after the release is acknowledged, there is still at most one cut, and a read of ``CONTROL`` shows whether the write was performed.
     - bench run ``disable``, case ``allocation_bit_reset``: writes abandoned before and after ``reg_ack`` rose are settled by the first read after the release. No retire is at stake inside their window.
   * - 24
     - With the bit set, a mismatch that misses the blacklist still writes a victim way, while the interface said that the bit stops training from taking new entries.
     - low
     - The interface names the six tagged components, and says that the blacklist still takes victims and the accuracy table still trains.
     - bench run ``disable``, cases ``allocation_disabled_component_1`` to ``_6``: the blacklist takes an entry and the accuracy counter is halved while the bit is set

None of the fixes moved the edge at which the bit applies: it gates the allocation request as held in update cycle 2.

Release 1.5
-----------

The mends of release 1.5 changed the specification (Write scheduling, Verification, Reset and table clear, and the interface's Resets, Retires and flushes and Ordering rules), so the new text was reviewed before the RTL change by a reviewer who had no part in it and was given the requirements, the plan and both documents. The reviewer worked the failing cases edge by edge through the Pipelines table: a provider update meeting a clear of its word, an allocation meeting an update on one macro every iteration, three and more requesters meeting repeatedly, clears joined to decays and allocations, two clears with an update, a joined write that loses its macro, the drop count, the table clear owning the ports, a core reset during a register read, ``reg_clk`` stopped at power-up, and flushes with results and retires at the flush edge and the edge after. Throughput and latency were unaffected. Finding 26 is not fixed in the design and stays a known weakness of the release.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 25
     - A clear alone on its word can lose to an update of another word by the order, and nothing was marked, so the word kept confidence 7 and in-flight updates could raise it again.
     - high
     - A clear marks at its edge whether it is written or dropped, so no update in flight undoes it. A lookup that registers its read address after the dropped clear reads the old confidence, which Verification now states.
     - random runs reach dropped clears, and the model marks every clear due
   * - 26
     - The bound holds for a requester (a retire lane and a kind of request), not for a load: two loads that take one requester in turn can keep a third load's request from ever winning (four loads with only component 1 enabled).
     - high
     - Not changed in release 1.5. Release 1.6 replaces the orders by a choice from the LFSR (Release 1.6 below).
     - listed as a weakness of release 1.5; in release 1.6, case ``load_not_starved``
   * - 27
     - A provider update and an allocation or decay of one word from the two lanes, with no clear, had no outcome, because the order sentence named different words only.
     - high
     - The order decides every request left on a macro, for one word or for different words.
     - model and RTL, in random traffic
   * - 28
     - The order of the join rules was open when a clear meets two provider updates of its word, and it was unstated whether a joined clear keeps its place.
     - medium
     - The lane rule comes first, then two clears, then the clear goes with every request left for its word, and a carried clear keeps its place in the order.
     - ``two_clears_join_update``
   * - 29
     - Two blacklist writes for the two entries of one macro word were under the lane rule, so lane 0's entry could be dropped at every retire.
     - high
     - Both halves are written in one write in lane 1's place, and nothing is dropped.
     - flush and random runs reach it; the model writes both halves
   * - 30
     - With a short acknowledge before any ``reg_clk`` edge, a core reset cleared the state that the rule of no second access needs.
     - high
     - Reset and table clear states that the core side's request synchronizer, acknowledge and read data are kept out of the core reset, and when an access is performed.
     - ``register_read_across_core_reset``, ``register_write_across_core_reset``
   * - 31
     - It was unstated whether a request scheduled just before memory BIST takes the ports keeps its order change.
     - medium
     - A request scheduled while the tables are busy is dropped uncounted and changes no order; one scheduled before a run whose write the run owns is lost uncounted and keeps its order change.
     - the model keeps the orders through ``mbist_in_traffic``
   * - 32
     - A flush at edge n cancelled, read literally, a load accepted at edge n, which takes ``rob_flush_id``.
     - low
     - The cancel names lookups accepted before edge n.
     - ``flush_cancels_lookups_in_flight``
   * - 33
     - The ordering table gave the flushed-ID row for one cycle only and called a retire there not allowed.
     - low
     - The rows name the flush edge and the edge after, and say that the flush is applied.
     - flush cases of release 1.5
   * - 34
     - The write of a marked or joined update was stated four times.
     - low
     - Training keeps the rule, and the other places refer to it.
     - wording only
   * - 35
     - It was unstated that the value and the tag macro decide apart.
     - low
     - Write scheduling says so.
     - wording only
   * - 36
     - The range of ``STATUS`` bit 1 was unclear in the register table.
     - low
     - Put in parentheses.
     - wording only
   * - 37
     - The stopped ``reg_clk`` sentence relied on ``reg_rst_n`` having been asserted.
     - low
     - It says so.
     - ``register_port_clock_stopped``
   * - 38
     - doc/protocol_model.rst, the pipeline model and doc/verification.rst still described the fixed priority.
     - medium
     - The pipeline model joins an update with a clear and has a variant that drops the join; the documents describe the order.
     - ``make -C model``
   * - 39
     - The bench's allocation disable window ranked an open request below the certain ones, which no longer holds under the orders.
     - medium
     - The model schedules each edge under every open cut with its own copy of the orders.
     - ``disable`` run

Release 1.6
-----------

Release 1.6 replaces the orders of the write scheduler by a choice from the LFSR, so that a load that shares a requester with another load is no longer dropped at every meeting (finding 26). The new Write scheduling text and the interface's Ordering rules were reviewed before the RTL change by a reviewer who had no part in them and was given the requirements, the plan, both documents and the failing case. The reviewer worked the case and the join rules edge by edge, counted the lead values for which each request wins, and stepped the LFSR from its reset value to measure the meetings that the case needs. Throughput, the prediction latency and the squash timing were unaffected, and the chosen bits share none with the random bytes of the same updates. Findings 40, 41 and 42 changed the rule before the RTL was final.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 34 24

   * - no.
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 40
     - The lane rule took allocations and decays as one kind, so lane 0's allocation always lost to lane 1's decay of the same word, whatever the LFSR. With only component 1 enabled, a load whose allocation target is decayed by a new load in lane 1 at every retire is never allocated. Two allocations of one word, and two blacklist writes of one entry, always kept lane 1 in the same way.
     - high
     - An allocation is kept over a decay of its word. Between two allocations of one word, and two blacklist writes of one entry, LFSR bit 23 chooses the lane. Two provider updates or two decays of one word still keep lane 1, since both update one entry from one read.
     - ``allocation_meets_decay``, ``allocations_of_one_word``
   * - 41
     - Two clears of one word joined with no other request for it did not say which place the joined clear takes, and the outcome differs for three lead values.
     - medium
     - The joined clear takes place 0.
     - ``two_clears_meet_allocation``
   * - 42
     - A search in one direction gives each request the lead values between the place below it and its own, so shares follow the gaps between places. Lane 0's provider update won only 3 of 16 meetings against lane 1's, and in the failing case the allocated load then reached a used prediction late.
     - medium
     - Bit 21 turns the search downwards for half of the values. Of two requests each is written for 15 to 17 of the 32 values of bits 21:17, and any request for at least 4. A choice by rank among the requests left would be more even but adds a count and a select to the scheduler's path, which has about 40 ps at SS in the flow.
     - ``scheduler_sweep``
   * - 43
     - The interface row said that no pattern of traffic drops one load's write at every meeting, which traffic timed to the LFSR, and the lane rule of finding 40, contradicted.
     - medium
     - The row gives the choice and the count. The specification bounds the claim to requests left after joining and to traffic not timed to the LFSR, and says that a joined clear is written with its request.
     - text only
   * - 44
     - The bench's reference model and cases, and the README, still described the orders.
     - medium
     - Both are brought to the choice with the release.
     - doc/verification.rst, Release 1.6
   * - 45
     - A value write is written without its tag write where a clear or a decay takes the tag macro, and an allocation's value then replaces the value of the entry that keeps the word.
     - low
     - Not changed in the design. Write scheduling states it. Dropping such a value write is a change of the allocation rule, not of the choice between requests.
     - listed as a weakness
   * - 46
     - "About one meeting in eight" was a long-run average, and no bound on a run of losses exists.
     - low
     - The text gives the lead values of each place and states that a request has no bound on the meetings it can lose in a row.
     - text only
   * - 47
     - The requester table and some new sentences strung facts together.
     - low
     - One row for each place, with the tag and the value macro in columns, and the sentences split.
     - text only
