Coriander-VP verification
=========================

The testbench ``coriander_tb`` (tb/coriander_tb.sv) drives every port of ``coriander`` and compares every output, in every core cycle, with a cycle-level reference model (tb/cvp_ref_model.sv). It is one bench with eleven runs (twelve for release 1.1), selected by ``+test`` and ``+seed``, and it passes in Verilator, which sign-off uses, and in the project's simulator (tools/README.rst). The documents it checks against are doc/spec.rst and doc/interface.rst.

Bench
-----

One engine process drives the core ports. Inputs change at the falling edge of ``clk`` and outputs are sampled 10 ps before the rising edge. Tests stage the transfers for the next edge, and three agents stand in for the neighbours: rename offers loads, the load/store unit returns each answered load's value after a drawn delay, and the reorder buffer retires in order after another. The register port is driven at the falling edge of ``reg_clk`` and the TAP at the falling edge of ``tck``, each from its own process. ``clk`` takes its period from ``+period_ns``, while ``reg_clk`` (10 ns) and ``tck`` (20 ns) are fixed and drift against it. ``scan_en`` and ``scan_in`` are held at 0, since the scan chains are checked on the netlist (doc/checks.rst).

Every run starts with a power-on reset of both domains, during which nothing is judged, and ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run after 200 us of simulated time.

Reference model
---------------

The model holds the 28 macros as arrays, the accuracy counters, the registers, the LFSR and the tracking buffer, and is stepped once for every core edge with the transfers that the bench presented at it. It follows the pipelines of the specification edge by edge. A lookup reads the tables at the edge after its acceptance (two edges after for the younger of a pair of one bank), a confidence clear is written four edges after its result, and an update changes the accuracy counters two edges and writes the macros four edges after its retire. Writes are scheduled as the specification's write scheduler does (Write scheduling). Requests for one word are joined first, and the write left on each macro is then chosen from bits 23:17 of the LFSR in the scheduling cycle, as Release 1.6 below describes. Every clear due marks the live entries and the updates with the same provider, whether it is written or dropped. Every answer, squash and level of ``ren_ready`` is therefore known exactly. The few outputs that depend on a crossing are checked within a window.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - output
     - window
   * - ``ren_ready`` after a core reset
     - first high 129 to 132 edges after the first edge that follows the release
   * - ``ren_ready`` after memory BIST
     - first high 1,406 to 1,431 edges after it fell
   * - ``prd_use`` between the start bit's Update-DR and the fall of ``ren_ready``
     - may be 0 where the model has 1
   * - ``STATUS`` bits 31:16 and ``SQUASHES``
     - between the counts at the request and two edges after the acknowledge
   * - ``STATUS`` bits 1:0
     - not compared while the start of a run crosses into ``clk`` and near its end
   * - answers and squashes due at the edge where ``rst_n`` falls
     - may show or not

Rename sends no load from the start bit's Update-DR until ``ren_ready`` falls, because the loads accepted at the last edge before the fall may read no table (doc/interface.rst) and the model cannot follow them.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - plusargs
     - cases and what they cover
   * - ``+test=workload``
     - Two loads a cycle in different banks, results and retires at two a cycle, 4,800 cycles of mostly strided loads. Checks that every cycle of the window answers, verifies and retires two loads, and gives the throughput and latency figures.
   * - ``+test=random +seed=1`` to ``+seed=4``
     - 24 phases of 400 cycles with drawn delays of the load/store unit and the reorder buffer, pairs of one bank, flushes with and without a load at the flush edge, a full buffer, second results, results for free IDs, and loads retired without their result. Even seeds raise the accuracy threshold to 4 and ``PROB_ZERO`` to all ones. Register reads of ``STATUS`` and ``SQUASHES`` run during traffic.
   * - ``+test=pairs``
     - Pairs of one bank every cycle, a changed stride learned again, allocation past a useful entry, decay of a component 6 entry, a loop load whose number of instances in flight changes, and a loop load whose retires meet the mismatching results of younger instances (``loop_retire_meets_result``).
   * - ``+test=hazards``
     - Retire with or one edge after a mismatching result, a younger instance mispredicting first, a confidence clear written while lookups and updates of its entry are in flight (on each lane), the write choice and joins with the ``STATUS`` count, second results at gaps of 0, 1 and 3 edges, retires before the result (``retire_before_result``), retires of freed IDs (``retire_of_free_id``), clears of the other bank with a confident load in every ID (``clear_marks_own_bank``), and the cases of the write scheduler below.
   * - ``+test=flush``
     - A full buffer and ID wrap, a flush with lookups in flight and a retire and a load at the flush edge, late results and results for free IDs, results and retires of flushed IDs at the flush edge and the edge after it, and random traffic with flushes.
   * - ``+test=registers``
     - Reset values, every register with three patterns, a requester that holds ``reg_req`` up to three cycles after ``reg_ack``, ``reg_rst_n`` during traffic with abandoned accesses, an access waiting through a core reset, the timing of the first request after ``reg_rst_n`` (``register_port_release``), and a read and a write whose acknowledge crosses into ``reg_clk`` during a short core reset.
   * - ``+test=mbist``
     - TAP instructions, BYPASS and paused scans, memory BIST after training and the table clear after it, a TAP reset in traffic and during a run, memory BIST started during traffic, and a run with stuck bits (``mbist_stuck_bits``) followed by a clean run. From release 1.4 also runs started again as the last run ends (``mbist_restart_at_finish``).
   * - ``+test=reset``
     - Power-up with ``tck`` stopped, a write held by the register port while ``reg_clk`` is stopped, core resets in traffic with garbage on the inputs, core resets at the edge of scheduled writes (``core_reset_meets_writes``), a start bit written in core reset, a core reset aborting memory BIST, and the reset bypass in test mode.

``retire_before_result`` trains a load to confidence 7, retires one instance before its result and then sends that result for the freed ID, and checks that the provider's value, confidence and usefulness are unchanged. It then retires two loads without a provider at one edge, one on each lane, with the other load's result at that edge, and checks that only the load with a result allocates an entry.

``core_reset_meets_writes`` trains one load in each bank on values that never repeat, so that every instance allocates one component higher, until their providers are component 1, 3 or 5. The two loads then retire at one edge, and ``rst_n`` falls in the cycle that ends with their writes. The bank 1 load shares the way 0 blacklist entry of the bank 0 load and takes way 1. Over its three rounds every one of the 28 macros has a write at the first edge of a reset, which the case checks from the model.

``mbist_stuck_bits`` holds bit 41 of word 5 of macro 9 (a value macro) at 1 and bit 5 of word 37 of macro 26 (a blacklist macro) at 0. It reads ``MBIST_STATUS`` about 290 core cycles into the run, when the first fault has been compared, and expects 0. After done it expects done, fail and exactly the flags of macros 9 and 26. The faults are then released and a second run must pass.

Macro fault hook
----------------

The macro models (macros/*.sv) read their words through ``cvp_macro_fault_pkg`` (tb/cvp_macro_fault_pkg.sv), which they include, so every simulation that reads the models has it. A bench calls ``hold_stuck(macro, word, bit, value)`` to hold one bit of one word at a value on read, and ``release_all()`` to end every fault. The macro number is the specification's, found from the model's instance path, which the netlist keeps. With no fault held, which is the default and the case in every run but ``mbist_stuck_bits``, the models read as before, so the gate-level runs and the own checks are unchanged. The mbist run, stuck bits included, also passes on the routed netlist (build/coriander/6_final.v) from a random start, in 50 s of Verilator.

Macro access checks
-------------------

The macro models also report their pins at every edge of ``clk`` to ``cvp_macro_access_pkg`` (tb/cvp_macro_access_pkg.sv), which they include, and which checks the access rules of doc/spec.rst (Macro access). Just before each core edge the bench tells the package what the macros may do at it. It takes the phase (reset, table clear, memory BIST or operation) from the reference model and its record of the resets, and the macros that the model's lookups read and its clears and updates write at that edge. Nothing is judged until the power-on reset has acted, nor at the first edge of any reset. A run fails when a macro never reported its pins.

All eleven runs, with these checks, also pass on the routed netlist of layout commit 8021c8d (the flattened gate-level netlist of its last sign-off run), from all ones and from a random start, in about 55 s each of Verilator.

.. list-table::
   :header-rows: 1
   :widths: 28 34 38

   * - assertion
     - edges
     - check
   * - ``macro_quiet_in_reset``
     - from the second edge of a core reset to the first edge after the release
     - no read and no write
   * - ``macro_clear_write_only``
     - the table clear after a core reset, until ``ren_ready`` rises
     - no read, and every write is a whole word of zeros
   * - ``macro_bist_one_operation``
     - from the fall of ``ren_ready`` for memory BIST until it rises again
     - no read and write at one edge, and every write is a whole word of zeros or of ones
   * - ``macro_read_by_lookup``
     - all other edges
     - the read enable is high exactly when a lookup of the macro's bank reads at that edge
   * - ``macro_written_by_scheduler``
     - all other edges
     - the write enable is high exactly when a clear or an update due at that edge writes the macro, whichever request wins

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - figure
     - run
     - measured as
   * - ``predictions_per_cycle``, ``verifications_per_cycle``, ``updates_per_cycle``
     - workload
     - answers, results accepted for live entries and retires accepted, over a window of 4,000 cycles that starts 600 cycles after the first load, divided by 4,000
   * - ``cycles``
     - workload
     - core cycles of traffic, 600 of warm-up, the window and 200 more
   * - ``prediction_latency_cycles``
     - every run
     - the largest number of edges from a load's acceptance to its answer
   * - ``squash_latency_cycles``
     - every run
     - the largest number of edges from a result's acceptance to its squash
   * - ``mbist_cycles``
     - mbist, reset
     - core cycles from the Update-DR of the start bit to the first Capture-DR that shows done, rounded up, so it includes the synchronizers and up to one poll (5 ``tck`` cycles)

The last sign-off run recorded 2 predictions, 2 verifications and 2 updates a cycle, 4,800 cycles, a prediction latency of 5 in the workload (6 over all runs, from pairs of one bank), a squash latency of 3 and 1,398 cycles of memory BIST.

Results
-------

The results below are from ``signoff run signoff/coriander.toml --only design,bench,coverage,mutants -j 4`` with the default draw of mutants, on the bench that this document describes and the macro models with their access hook.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - check
     - result
     - bar
   * - coverage, lines
     - 901 of 903 (99.8%)
     - 90%
   * - coverage, branches
     - 377 of 379 (99.5%)
     - 90%
   * - mutants, all
     - 30 of 30 caught
     - 26 of 30
   * - mutants, control logic
     - 20 of 20 caught
     - 14 of 20

The lines and branches not reached are the default state of the register port (which no state reaches) and the saturation of the dropped-write count in ``STATUS``, which needs 65,535 dropped writes.

Mutants 28, 96 and 98 of this draw survived until ``retire_before_result`` and ``mbist_stuck_bits`` were added. 28 and 98 make a retire without a result train as if its result had matched, which ``retire_before_result`` sees in the next lookup. 96 lets the fail flags follow the wrappers during the run, which the status read in the middle of ``mbist_stuck_bits`` sees.

Mutants 91, 99 and 108 changed no output that the interface defines, and survived until the macro access checks were added. 91 and 99 (rtl/cvp_write_sched.sv:195) lose the reset of the write enable of tag macros 22 and 13, which then keeps its value through a core reset. Where a write of that macro is due at the first edge of the reset, as ``core_reset_meets_writes`` arranges, the macro is written again at the second edge and ``macro_quiet_in_reset`` fails. 108 (rtl/cvp_ram_128x64.sv:25) reads macro 17 in every cycle of memory BIST and of the table clear, and ``macro_clear_write_only`` fails in the clear after the power-on reset of every run. No mutant of this draw survives.

Run times
---------

No run takes more than about one second of wall time in either simulator, which gives about 5 s for all eleven in Verilator and 6 s in the project's simulator, against the 40 s that sign-off allows. Sign-off's bench check took 84 s with the Verilator build. The Verilator times are the sign-off run's above, and the simulator's were taken on the same bench with four threads.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - Verilator (s)
     - simulator (s)
   * - ``+test=workload``
     - 0.28
     - 0.9
   * - ``+test=random``, four seeds
     - 0.55 to 0.63
     - 0.3 to 0.8
   * - ``+test=pairs``
     - 0.09
     - 0.2
   * - ``+test=hazards``
     - 0.10
     - 0.2
   * - ``+test=flush``
     - 0.17
     - 0.5
   * - ``+test=registers``
     - 0.29
     - 0.6
   * - ``+test=mbist``
     - 0.81
     - 0.9
   * - ``+test=reset``
     - 1.00
     - 0.9

Release 1.1
-----------

Release 1.1 is tested by the same bench with eco/tb.patch applied to a copy (``make eco-sources``), against the RTL with eco/rtl.patch. The reference model applies the disable bits in effect for each lookup. A load accepted while a ``CONTROL`` write is in progress is looked up under both the old and the new bits, and the model follows the outcome that the design's answer shows: the choice may switch once, from old to new, every load accepted after ``reg_ack`` rises must use the new bits, and a result or retire that arrives before the choice is known fails the run. Loads whose answers fit both take the choice of a load that read at the same edge. The random runs hold new loads back during a write. A twelfth run, ``+test=disable``, holds these cases:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - what it checks
   * - ``control_disable_field``
     - Bits 13:8 read 0 after reset and read back every single bit, all ones (``32'h3FF1``) and mixed values. Writing them leaves the enable and threshold alone, and writes to the other addresses leave ``CONTROL`` alone.
   * - ``component_c_disabled_bank_b``
     - Twelve cases, each component disabled alone on each bank. Its matching entry is never seen, the next shorter component provides, a used mismatch squashes, the decay skips it and allocation passes it, and component 6 disabled leaves no target. Re-enabling shows its entry unchanged.
   * - ``component_c_disabled_with_loads_tracked``
     - Six cases. Loads looked up with the component enabled train it after it is disabled: the provider is updated, a used mismatch squashes and clears its confidence, and an allocation into it lands as the lookup recorded.
   * - ``all_components_disabled``
     - Pairs in both banks find no provider and no target, answer 0 and unused, raise no squash and write no table. Re-enabling shows the tables and the accuracy counters untouched.
   * - ``disable_write_in_traffic``
     - A load every cycle through a write of the bits, in both directions, with the outcome followed as above and the load at the first edge after ``reg_ack`` checked for the new bits.
   * - ``disable_bits_in_random_traffic``
     - Eight phases of random traffic with random bit values written between them, one with all six disabled.
   * - ``mbist_with_components_disabled``
     - Memory BIST with all six disabled still flags stuck bits in macros 4 and 21, and the table clear after it zeroes every component.
   * - ``disable_bits_reset``
     - ``reg_rst_n`` keeps the bits, and the core reset clears them, in the read-back and in behaviour.

The bench passes with twelve runs in 5.1 s of Verilator (sign-off's ``bench`` check of ``signoff/coriander_eco.toml``), and the workload run still gives two predictions, verifications and updates a cycle, prediction latency 5, squash latency 3 and memory BIST in 1,398 cycles. Sign-off's mutants of the patched RTL (``signoff run signoff/coriander_eco.toml --only coverage,mutants``) caught 30 of 30 and 20 of 20 in control logic, and coverage reached 912 of 914 lines and 379 of 381 branches, the two misses being release 1.0's. That draw holds no mutant of the new logic, so further draws were taken with ``--seed``. In the draw of seed 2, the new logic's two mutants (the ``CONTROL`` address decode of the disable bits, and the no-provider term of the target choice) were caught, by ``+test=disable`` and ``+test=pairs``. An earlier form of the bench had let the first of these survive, a write to ``PROB_ZERO`` that also set the bits, and ``control_disable_field`` was added for it. The draw of seed 2 left five survivors in release 1.0 logic (a reset synchronizer stage without reset, a constant of the trainer's select, the bank compare of one entry's clear marking, the BIST finish flag and a trainer valid held at 1), which are not answered here.

The bench cannot see the core edge at which a write lands, so it checks only that the bits switch once, inside the window, and that loads after ``reg_ack`` use them. A design that applied the bits one or two cycles later would pass. The younger of a pair of one bank at the switch is not reached, because the window case uses pairs in different banks. No case changes several ``CONTROL`` fields with loads in flight, and no case resets the core or the register port during a write of the bits.

Release 1.4
-----------

Release 1.4 adds the allocation disable bit, ``CONTROL`` bit 14. The bench of release 1.1 is patched again by eco/metal/tb.patch, which ``make metal-sources`` applies after eco/tb.patch and eco/metal/rtl.patch. The register reads back bits 14:0, so the model masks writes with ``32'h0000_7FF1`` and ``control_disable_field`` expects that value after writing all ones.

The model takes the bit at the retire. A retire of a live ID with its result carries the value in force, and its update requests neither the allocation nor the decay of its target when the value is 1. The provider update, the clear, the blacklist and the accuracy counters train as before, and a skipped allocation is counted as neither written nor dropped. The macro access checks follow the same decision, so an allocation or decay write that reaches a macro while the bit is set fails ``macro_written_by_scheduler``.

A write that changes the bit opens a window when ``reg_req`` rises and closes it when the engine first sees ``reg_ack`` high. Retires accepted before the window use the old value and those after it the new one. Inside the window the model keeps every edge whose retires have an allocation or a decay at stake, in order, and holds the set of cut points that are still possible: a cut after the first j of these edges means that they used the old value and the rest the new, with both retires of one edge on the same side. The requests of an edge whose side is not known are kept aside at their write edge, as pending writes and pending drops. Each edge is scheduled once for every cut that is still possible, with the allocations and decays that the cut leaves in, and writes and drops that all cuts agree on take effect at once. A lookup that reads a pending word is looked up under every possible cut, and the answer of the design removes the cuts that it does not fit. Once the side of an edge is known, its pending writes are applied in order and its drops are counted. The model fails the run when no cut remains, when a result, a retire or a table write meets an entry whose cut is still open, or when a new write of the bit begins before the last cut is known. The macro access checks judge nothing at an edge where an open request is due, because the access package has no optional write. ``STATUS`` reads allow the pending drops above the certain count.

The random phases of ``disable_bits_in_random_traffic`` now also set and clear the bit between phases. The reorder buffer holds its retires while the bit is written, so no retire there waits for a cut. New cases were added to existing runs, and none was added as a run:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - what it checks
   * - ``control_allocation_field`` (disable)
     - Bit 14 reads 0 after reset and reads back as written, set and cleared in four words that also set the other fields and bits 31:15. Those bits read 0, and the other fields are kept. Writes of ones and zeros to every other address leave the bit alone.
   * - ``allocation_disabled_component_c`` (disable)
     - Six cases. With only c - 1 and c enabled, x has a confident provider in c - 1 (none for c = 1) and a free target in c, and w has a target in c that the useful entry of y makes a decay. The bit is set and later cleared while trained loads of both banks are looked up, verified and retired in every cycle. In between, x and w mispredict twice in each bank, first as pairs of two banks and then as pairs of one bank, so that each lane retires an allocation and a decay in each bank. No allocation or decay is written, the provider is updated and cleared, the used mispredictions squash, the blacklist takes an entry and the accuracy counter is halved twice. After the clear, x still finds its target free and w the usefulness of y at 1, and one more misprediction each allocates and decays.
   * - ``allocation_write_in_traffic`` (disable)
     - Both directions. Fresh loads in pairs of two banks are accepted and retired at every edge through a write of the bit, each with an allocation at stake at an index of its own. A lookup of every load afterwards shows the value that its retire used. The cut must leave edges of the window on both sides, with two retires at each of the edges around it, and loads must have retired at the last edge before ``reg_req`` rose and at the first edge after ``reg_ack`` rose.
   * - ``allocation_bit_reset`` (disable)
     - ``reg_rst_n`` keeps the bit, and a read raised with the release shows it. A write raised with the release is performed. A write of the bit abandoned by ``reg_rst_n``, once before and once after ``reg_ack`` rose, is shown by the first read after the release, and a fresh load then trains by the value read. ``rst_n`` in traffic with the bit set clears it: a load accepted at the first edge of ``ren_ready`` allocates, and a read of ``CONTROL`` started at the next ``reg_clk`` edge returns ``32'h0000_0081``.
   * - ``retire_of_free_id`` (hazards)
     - A load at confidence 5 is retired and its freed ID is retired again at once, on lane 0 alone and then on both lanes. Its confidence must read 6.
   * - ``clear_marks_own_bank`` (hazards)
     - A confident load in bank 0 takes each of the 48 IDs in turn while a load of bank 1 with the same component, index and tag mispredicts, first on result lane 0 and then on lane 1. The clear of bank 1 must not mark the bank 0 entry, so the load stays used. The bit is set in this case, so that neither load moves to a longer component.
   * - ``register_port_release`` (registers)
     - A request raised with the release of ``reg_rst_n`` is acknowledged two ``reg_clk`` cycles (22 core edges within 2) later than one sent to a running port, because the port's reset is released on the second edge. The bench measured 66 and 44 core edges.
   * - ``mbist_restart_at_finish`` (mbist)
     - Ten runs started again near the end of the one before, one core edge later each time, over a range of ten edges around the end of March C-. ``tck`` is held low before the Update-DR of the start bit until the chosen core edge. Every new run must show ``STATUS`` bit 1 set 300 edges after its start, and the last must report done no earlier than 1,280 core cycles after its start.
   * - ``tap_unassigned_instructions`` (mbist)
     - Each of the 13 instruction codes other than ``IDCODE``, ``MBIST_CTRL`` and ``MBIST_STATUS`` is loaded in turn, and 17 bits shifted through the data register must come out one ``tck`` late behind a captured 0. ``IDCODE`` is then loaded again and must read ``32'h1C0D_E001``.

``allocation_write_in_traffic`` retired 150 loads in each direction. Of the 38 edges of the write with allocations at stake, the first 6 used the old value, so the core side performed the write about 6 core edges after ``reg_req`` rose and 32 before ``reg_ack`` was seen. The bench cannot see that edge, so a design that applied the bit up to about 30 edges later would still pass.

Results
~~~~~~~

The bench passes with twelve runs in 6.5 s of Verilator (sign-off's ``bench`` check of ``signoff/coriander_metal.toml``, 62 s with the build). Before ``tap_unassigned_instructions`` was added it ran in 6.0 s, and in 5.0 s in the project's simulator with four threads, which has not been run on the bench since. With the bit at 0 the workload run still gives two predictions, verifications and updates a cycle over 4,800 cycles, prediction latency 5, squash latency 3 and memory BIST in 1,398 cycles. The runs that grew are ``+test=disable`` (0.41 to 1.27 s), ``+test=hazards`` (0.10 to 0.99 s) and ``+test=mbist`` (0.81 to 1.45 s). ``tap_unassigned_instructions`` adds 10,187 core edges to the mbist run, which now ends at 46 us of simulated time instead of 37 us.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - check
     - result
     - bar
   * - coverage, lines
     - 914 of 916 (99.8%)
     - 90%
   * - coverage, branches
     - 379 of 381 (99.5%)
     - 90%
   * - mutants, default draw, all
     - 30 of 30 caught
     - 26 of 30
   * - mutants, default draw, control logic
     - 20 of 20 caught
     - 14 of 20

Coverage is from ``signoff run signoff/coriander_metal.toml --only coverage,mutants``, on this bench before two unused fields were removed from the model and before ``tap_unassigned_instructions`` was added. The default draw was taken again with ``--only mutants`` on the present bench and gives the same figures. The lines and branches not reached are release 1.0's, as before. The default draw holds no mutant of the new logic.

Further draws were taken to reach the new logic (the register bit, its write, its read-back and its gating of allocation), with ``--only mutants --seed N``. Seeds 1 to 9 hold no mutant of it. The draw of seed 7 failed the bar for all logic, with seven survivors in release 1.0 logic that are listed below and not answered. Seed 10 is the first draw that reaches the new logic. It catches 28 of 30, and 20 of 20 in control logic, and its mutant 1, which holds the ``ADDR_CONTROL`` match of the read-back (cvp_reg_port.sv:138) at 0, is caught by ``+test=reset``. That mutant sits on the line that the change rewrote, but it drops the whole ``CONTROL`` read rather than bit 14 alone. Seeds 11 and 12, drawn after it, hold no mutant of the new logic either, so no draw taken holds a mutant of the register's write or reset or of the allocation gate, and those rest on the cases above. A form of the model that ignored the bit failed the bench, because the macro access checks saw no allocation write where the model had one.

.. list-table::
   :header-rows: 1
   :widths: 16 22 22 40

   * - draw
     - all
     - control logic
     - survivors
   * - default
     - 30 of 30
     - 20 of 20
     - none
   * - seed 1
     - 27 of 30
     - 20 of 20 (2 proved equivalent)
     - 8 (a tag bit of the bank 1 issue), 11 (a blacklist wrapper's compare flag), 15 (the reset of the core acknowledge)
   * - seed 2
     - 29 of 30 (1 proved equivalent)
     - 20 of 20
     - 27, answered below
   * - seed 3
     - 28 of 30 (1 proved equivalent)
     - 19 of 20
     - 16 (the clock of one snapshot gate), 26 (the second issue term of the request valid), 105 (the reset of the accuracy counters)
   * - seeds 4 to 9
     - 25 to 30 of 30
     - 18 to 20 of 20
     - none for seed 4, two to four for seeds 5, 6, 8 and 9, seven for seed 7
   * - seed 10
     - 28 of 30
     - 20 of 20
     - 3 and 4, answered below

The survivors of seeds 1 and 3 to 9 lie in release 1.0 logic and are not answered here. Those of seed 7, which took it below the bar (25 of 30, with 26 needed), are:

* 0, the BIST read term of the compare pending flag of one value macro, inverted
* 6, bit 1 of the provider index in the clear compare of trainer lane 0, inverted
* 7, the clock of one entry's result gate, inverted
* 18, the test mode input of the ``reg_clk`` reset synchronizer, held at 0
* 26, the clear match of entry 31's mark, held at 0
* 90, the range check of one blacklist macro, inverted
* 105, the acknowledge term of the register port's core request, held at 1

The draw of seed 2 over the 1.4 RTL holds the same five survivors in release 1.0 logic that release 1.1 left unanswered (mutants 17, 27, 30, 98 and 99, with the 1.1 bench and the new register mask). Four are answered with tests and one with the argument below.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - answer
   * - 17
     - the first stage of the ``reg_clk`` reset synchronizer is never reset
     - The port leaves reset on the first ``reg_clk`` edge after ``reg_rst_n`` rises. Caught by ``register_port_release``.
   * - 27
     - the reset of the lane 0 retire select in the trainer (``stage1_select``) writes the lane 1 register instead
     - Not caught. See below.
   * - 30
     - the bank compare of entry 2's clear marking held at 1
     - A clear of the other bank with the same component and index marks entry 2, and its update writes confidence 0. Caught by ``clear_marks_own_bank`` on result lane 1. A first form of the case sent every clear on lane 0 and let it survive.
   * - 98
     - the start edge no longer clears the BIST finish pipeline
     - A run started in the last two edges of March C- reports done at once and drops ``STATUS`` bit 1. Caught by ``mbist_restart_at_finish``.
   * - 99
     - the stage 2 valid of trainer lane 0 held at 1
     - A retire of a freed ID on lane 0 reads the old owner's entry, whose result flag is still set, and trains it again. Caught by ``retire_of_free_id``.

Mutant 27 leaves the lane 0 select of the trainer's buffer read holding its last value through a core reset, until the first edge after the release loads it again. That select only addresses the read mux of the track buffer, and what it reads is used in update cycle 2 only together with the stage 2 valid, which follows the stage 1 valid one edge later. Both valids are reset, so the read made with the held select reaches stage 2 at an edge where its valid is 0 and nothing trains from it. No output or register that the interface defines can change, and the mutant stays listed as a survivor.

The draw of seed 10 left two survivors in release 1.0 logic, which are answered as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - mutant
     - change
     - answer
   * - 3
     - bit 1 of the instruction held at 0 in the ``IDCODE`` decode of the TAP (cvp_tap.sv:124)
     - Code ``4'b0011``, which the interface assigns to ``BYPASS``, selects ``IDCODE``. Caught by ``tap_unassigned_instructions``. The earlier bypass checks of ``tap_instructions`` loaded only ``4'b1111``, ``4'b0000``, ``4'b0010``, ``4'b0111`` and ``4'b1010``.
   * - 4
     - bit 6 of ``lsu_id_0`` held at 0 in the one-hot decode of the result ID (cvp_verify.sv:60)
     - Not caught. See below.

Mutant 4 makes a lane 0 result with an ID of 64 + i select entry i. IDs run from 0 to N-1 (47), so bit 6 of every ID that the interface defines is 0 and the decode of every such ID is unchanged. The interface defines no result with an ID of N or above. Its rule for a result of a free ID covers IDs of the buffer that are not live, and it says nothing of values beyond the buffer, so no test can be written against it. The mutant acts only on the select of this one decode, and the lane compare and the forwarding compares read ``lsu_id_0`` directly. No output or register that the interface defines can change for any input that it allows, and mutant 4 stays listed as a survivor.

The draw of seed 10 taken again over the bench with ``tap_unassigned_instructions`` catches 29 of 30, and 20 of 20 in control logic. Mutant 3 is caught by ``+test=mbist`` and mutant 4 is the only survivor. The draw names only the first run that fails a mutant, and for mutant 1 this is now ``+test=registers``, whose ``register_reset_values`` reads ``CONTROL`` as 0 instead of ``32'h0000_0081``.

The cut of a write is found from allocations alone. A decay shows in no answer, so the cases keep decays out of the window of a write, and the random phases hold retires back during it. The window cases use pairs of two banks, so a pair of one bank at the cut is not reached. No case resets the core during a write of the bit, and the abandoned writes of ``allocation_bit_reset`` have no retire at stake in their window. The macro access checks are off at the 38 edges of each direction of ``allocation_write_in_traffic`` that have an open allocation due, and there the writes are checked only through the later lookups. ``mbist_restart_at_finish`` cannot tell from the design which of its ten starts fell in the last edges of March C-, and its range was set from the measured length of a run. Only the mutant shows that one did.

Release 1.5
-----------

Release 1.5 mends five faults (doc/spec.rst, Write scheduling and Reset and table clear, and doc/interface.rst, Resets and Retires and flushes). The bench patch eco/fix/tb.patch brings the reference model to the new write scheduling and adds the cases below, each of which fails on the release 1.4 RTL and passes on the release 1.5 RTL. The cases of the write scheduler among them were written again for the choice of release 1.6 and are described there, with ``write_priorities`` and the blacklist count of ``allocation_disabled_component_2`` to ``_6``.

.. list-table::
   :header-rows: 1
   :widths: 30 70


   * - case
     - what it checks
   * - ``update_joins_clear`` (hazards)
     - ``CONTROL`` is ``32'h0000_1F81``, so that component 6 alone provides. Twelve instances of one load, with values 12345 apart, are each accepted alone, answered at edge n+5 and given their result and retire at edge n+6, with 6 idle cycles after. The clear of each mismatch meets the update of the same retire on one word. From the third instance on, every answer must equal the actual value, and ``STATUS`` must count no dropped write.
   * - ``loop_retire_meets_result`` (pairs)
     - ``CONTROL`` is ``32'h0000_1F80``. A strided loop load is accepted every 5 cycles, its result comes 12 cycles after its answer and its retire 4 cycles after its result. After 60 instances it is accepted every 2 cycles, so that the retire of instance j meets the mismatching result of instance j+2. Every answer from the eleventh instance to the change must be right, and after the change the wrong answers must lie within the first 30 instances.
   * - ``clear_joins_allocation``, ``clear_joins_decay`` (hazards)
     - Components 3 to 6 are disabled. p is provided by component 2 at an index where q, provided by component 1, has its allocation target, with usefulness 0 (an allocation) or 1 (a decay). p's mismatching result and q's retire are accepted at one edge, so the clear meets the allocation or decay on one word. ``STATUS`` must count no dropped write. After the decay q's next miss must allocate the entry. Once q holds it, p must be predicted from its component 1 entry.
   * - ``two_clears_join_update`` (hazards)
     - A load trained to confidence 7 with a stride of 24, with allocation disabled. Its first instance mismatches by 40 and retires at the edge of the mismatching results of two more instances on both lanes. ``STATUS`` must count no dropped write, and the next lookup must predict with the stride of 64.
   * - ``flushed_retire_after_flush``, ``flushed_result_at_flush``, ``flushed_result_after_flush``, ``flush_id_result_at_flush``, ``flush_id_retire_at_flush`` (flush)
     - Four tracked loads a to d of a used context, where a's result matches. A flush names b at edge n. Then c retires at n+1 after its mismatching result (the next lookup must predict from a's retire alone), c's mismatching result comes at n or n+1, or b's at n (no squash, and the next lookup must be used), or b retires at n (the next load must take b's ID).
   * - ``register_read_across_core_reset``, ``register_write_across_core_reset`` (registers)
     - A read of ``STATUS`` or a write of ``CONTROL`` rises at a falling edge of ``reg_clk``, so the core performs it before the rising edge Ra 15 ns later. ``rst_n`` falls at about Ra + 12 ns and rises 2 to 3.5 ns later, in four steps of 0.5 ns, before the register side takes the read data at Ra + 20 ns. The read must return the word read before the reset. The write must be acknowledged and not performed again, so ``CONTROL`` must read its reset value after the reset.
   * - ``register_port_clock_stopped``, ``register_port_held_in_reset`` (reset)
     - A write of ``CONTROL`` (``32'h0000_27D0`` or ``32'h0000_6E01``) is raised while the core is in reset. ``reg_clk`` stops with the port waiting, and ``reg_rst_n`` is pulsed or held low. The core then leaves reset and trains a load to confidence 7, which must be used. When ``reg_clk`` runs again, registers 0 to 2 must read their reset values.

The bench reaches no signal inside the design, so the random power-up state of the register port is not driven: the cases reach the same state through the ports, with a request raised in core reset and ``reg_clk`` stopped. The core side's read data are checked only through ``reg_rdata``, so a timing in which a second access reloads the word while the register side samples it is seen only as a wrong or a repeated access. No case puts a clear beside both a provider update and an allocation of its word, and the random runs reach a dropped clear without a case that checks it at the ports. The end of the table clear is checked after memory BIST, not after a core reset. In the project's simulator an error of the macro access checks is printed but does not fail the run (Verilator stops at it), so every case that relies on them also checks at the ports.

Release 1.6
-----------

The bench patch eco/fair/tb.patch, applied after eco/fix/tb.patch, brings the bench to release 1.6, which chooses the write among requests that meet on a macro from bits 23:17 of the LFSR value held in the scheduling cycle, update cycle 3, and keeps no state between cycles (doc/spec.rst, Write scheduling, and doc/interface.rst, Ordering rules). The reference model follows that rule, and the cases below steer or follow the lead, the search direction and the choice bits of each meeting, including the joins of requests for one word.


Requests for one word are joined first. Of two provider updates or two decays of one word from both retire lanes, lane 1's request is kept. Of an allocation and a decay of one word, the allocation is kept and the decay is dropped, whichever lane each comes from. Of two allocations of one word, and of two blacklist writes of one entry (one way, index and half), lane 1's request is kept when bit 23 is 0 and lane 0's when it is 1. Two clears of one word become one clear in place 0, the two entries of one blacklist word become one write of both halves in lane 1's place, and a clear goes with every provider update, allocation or decay of its word that is left, in that request's place. Each of the 12 value macros and 12 tag macros then writes the request found first from the lead L, which is bits 20:17 taken modulo 6. The places are searched upwards from L when bit 21 is 0 and downwards when it is 1, wrapping between 5 and 0. Each of the 2 blacklist ways keeps lane 1's write when bit 22 is 0 and lane 0's when it is 1. Every request dropped in a join or in the choice adds one to the dropped-write count, and so does a clear none of whose writes is written.

The model steps its LFSR once at every edge and keeps the value of the cycle before, so at the edge where a write is due it takes the value of the cycle in which the write was scheduled. The scheduler keeps no state, so each cut of a write of ``CONTROL`` bit 14 is scheduled with the allocations and decays that the cut leaves in and the LFSR value of that edge, and a cut that is never found leaves nothing behind once its pending writes and drops have settled.

The model drops every request written at an edge that follows a busy cycle, that is a request scheduled in update cycle 3 while memory BIST or the table clear runs. A request scheduled in the cycle before a run starts is scheduled as usual, with its counted drops, and its write is lost to the run.


The bench knows the outcome of every meeting before it is scheduled. It steps a copy of the model's LFSR to the scheduling cycle of the results and retires that it is about to present, and a case that needs a given outcome idles until bits 23:17 of that cycle take a value of the set that gives it. The case fails when no such value comes within 2,000 cycles. A case that does not wait computes the outcome of each meeting from the same bits.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - what it checks
   * - ``load_not_starved`` (hazards, first after the power-on reset)
     - Registers at their reset values except ``PROB_ZERO`` (``32'hFFFF_FFFF``). Y of bank 0 is trained alone three times to a provider in component 1. X (a constant value, no entry) on lane 0 and Y on lane 1 are then offered as a pair, with both results at the edge after Y's answer, both retires at the next edge and six idle cycles. The same follows with Z(k), a new load at a free component 1 index, in place of X. This is repeated 60 times. The allocation on lane 0 (place 5) meets Y's provider update (place 2) on both component 1 macros, so it is written for 15 of the 32 values of bits 21:17 (leads 3 to 5 upwards, leads 5, 0 and 1 downwards). X must answer 0 up to the iteration after its first written meeting and its value from then on, and each Z(k) is looked up again and must hit with its value exactly when its meeting was written. X's first written meeting must come within its first eight. The LFSR runs through a fixed sequence from the power-on reset and the case's timing is fixed, so the bits of every meeting are fixed, and in this bench X is written at its first meeting (bits 21:17 of ``5'b10101``, lead 5 downwards) in both simulators.
   * - ``write_priorities`` (hazards)
     - Five loads of bank 0 with providers in component 2. Two updates of one word keep lane 1. A clear (place 0) meets an update of another word (place 3) with bits that write the clear, so the update's confidence stays. Two updates of different words meet with bits that write lane 1 (place 2). Two clears of one word are one request. Two clears of different words meet with bits that write lane 1 (place 1), and lane 0's is dropped. The ``STATUS`` count must rise by the drops of each step.
   * - ``allocation_not_starved``, ``allocation_not_starved_lanes_swapped``, ``allocation_not_starved_both_new`` (hazards)
     - X and Y of one bank have different component 1 indices, and Y has been trained alone to a provider in component 1 (not in the third case, where both start with no entry). X and Y are offered as a pair 30 times, X on lane 0 (lane 1 in the second case), with both results at one edge and both retires at the next. From bits 21:17 of each meeting and the places of a provider update (3 minus the lane) and of an allocation (5 minus the lane), the case follows whether X's and Y's requests were written. Every answer of X and Y must be 0 before its first written meeting and its value after it, and X must be written within the 30 pairs.
   * - ``order_rotation`` (hazards)
     - Four loads of bank 1 with providers at four indices of component 1. In each of twelve rounds the results of A and B mismatch on lanes 0 and 1 at the edge where D and E retire, so that two clears and two updates (places 0 to 3) meet on the tag macro and two updates on the value macro. The rounds take each lead once in each direction. ``STATUS`` must count 48 dropped writes. D (place 3) is written at lead 3 in both directions and at leads 4 and 5 downwards, and E (place 2) at lead 2 in both. D starts at confidence 1 and E at 3, so both reach 5 and each must be used at exactly its third lookup alone afterwards.
   * - ``allocation_meets_decay`` (hazards)
     - Component 1 alone is enabled, and a word of bank 0 has an owner. In each of 24 meetings a new load X is looked up while the owner has usefulness 0, so X allocates the word, and a new load N of the same index is looked up while the owner has usefulness 1, so N decays it. The owner is raised by a matching retire and lowered again by a mismatching one. X and N retire at one edge, X on lane 0 and N on lane 1 in the first 12 meetings (the pattern of a new load decaying X's target at every pair), and the other way round in the rest. Each lane assignment takes every lead in both directions, with bit 23 at both values. X must hit with its value at the next lookup, that is be written at its first meeting, and then owns the word. ``STATUS`` must count one dropped write for each meeting.
   * - ``allocations_of_one_word`` (hazards)
     - Component 1 alone is enabled. In each of 12 meetings two new loads P and Q of one index of bank 1 allocate that word and retire at one edge, P on lane 0 and Q on lane 1, with every lead once in each direction and bit 23 at 0 and 1 in turn across them. At the next lookups Q must hit with its value and P must answer 0 when bit 23 was 0, and the other way round when it was 1. ``STATUS`` must count two dropped writes for each meeting, the value and the tag write of the lost allocation.
   * - ``two_clears_meet_allocation`` (hazards)
     - Component 1 alone is enabled. K is trained to confidence 7 in component 1, and two instances of it mismatch on result lanes 0 and 1 at the edge where a new load N, at another index of the same tag macro, retires on lane 0, so that the joined clear (place 0) meets N's allocation (place 5). The meeting is taken twice with a fresh K and N: at lead 1 upwards, where N is written, and at lead 0 downwards, where the clear is. A clear in place 1 would give the other outcome in both. K's next lookup must be used exactly when the clear was dropped, N must hit with its value exactly when its allocation was written, and ``STATUS`` must count one dropped write for each meeting.
   * - ``blacklist_way_choice`` (hazards)
     - Taken for way 0 and then for way 1. Three loads get blacklist entries at count 4 in different words of the way, U and W of bank 0 and V of bank 1, each with a watching load of the same PC and another history trained to confidence 7 beforehand. For way 1 a blocker with the load's way 0 index first takes way 0. U and V mispredict and retire at one edge on lanes 0 and 1, twice, with bit 22 at 0 and then at 1. After the first meeting only V's watching load is blacklisted (no longer used), and after the second U's as well. Then two instances of W retire at one edge, one matching and one not, so that their writes of the one entry differ (count less 1, or plus 4), in four meetings: the mismatch on lane 1 with bit 23 at 0 and 1, then on lane 0 with bit 23 at 0 and 1. The count goes 8, 7, 6 and 10, and W's watching load must be used exactly when it is below 8. The provider updates of W's two instances join on one word as well. ``STATUS`` must count 14 dropped writes for each way, one for each meeting of U and V and three for each meeting of W.
   * - ``scheduler_sweep`` (hazards)
     - Each of the 12 bank and component pairs is taken in turn, with that component alone enabled. Every pair of requesters that can share a macro meets alone on it twice, once with bits that write the first and once with bits that write the second: the 13 pairs of the tag macro and the 4 pairs of the value macro. Then three requests meet on the tag macro for every lead in both directions. For each lead they are placed so that the two directions write different allocations: places 1, 4 and 5 for leads 0, 2 and 3, places 0, 4 and 5 for lead 1, places 0, 1 and 5 for lead 4 and places 0, 1 and 4 for lead 5. Of the values of bits 21:17 allowed at a meeting, the one least met so far is waited for, and every one of the 32 values must be met. A new load looked up again after its meeting must hit with its value exactly when its allocation was written. Each provider update raises the confidence by one, so the provider written at seven meetings must be used at the end and the other must not. ``STATUS`` must count one dropped write for each pair with a clear, two for each other pair, two for each meeting of three with one allocation and three for each with two, 66 for each component.
   * - ``allocations_at_clear_end`` (mbist)
     - Forty new loads at distinct component 1 indices are looked up and given their results. Memory BIST is started through the TAP, and from 12 edges before the earliest end of the table clear one load retires on lane 0 at every edge, until 6 edges after ``ren_ready`` rises. An allocation scheduled while the clear runs must be dropped without a count, so ``STATUS`` must not change. Every load retired in that window is looked up again. Those whose allocation was scheduled up to the last busy cycle must miss, and the later ones must hit with their value.
   * - ``allocation_disabled_component_c`` (disable)
     - x's blacklist entry, left at count 0 by its training, must show a count of 4 for each of x's blacklist writes that was written, which may be none. The rest of the case is as described for release 1.4.
   * - ``accuracy_core_reset`` (reset)
     - For each of the 32 accuracy counters, a fresh load whose PC folds to that counter, with table indices in every component apart from those of the other loads of its bank. Six instances with values that never repeat leave the counter at 0. After a core reset, with ``PROB_ZERO`` at all ones and the reset threshold of 8, each load is trained on a constant value for eight instances, and its next lookup must have confidence 7 and be used. A counter that the reset missed reaches only 7 after seven matches, so that load is not used.
   * - ``tag_bits_compared`` (pairs)
     - For each component enabled alone, each bank and each tag bit t, two fresh loads with one history that differ in PC bits t + 3 and 37 + (t + 1) mod 7. Their indices then agree in every component and their tags differ in bit t alone. The first is run once, which allocates its entry, and the second must miss, with no provider and ``prd_value`` 0. It is retired without a result, so it trains nothing. The case takes 408 pairs.
   * - ``mbist_flags_every_macro`` (mbist)
     - Memory BIST with one stuck bit in each of the 28 macros (macro m at word (7m + 3) mod 64, bit (11m + 2) mod 64, value m mod 2). ``MBIST_STATUS`` must read 0 while the run goes on, and after done exactly done, fail and all 28 flags (``30'h3FFF_FFFF``). The faults are then released, a second run must pass, and the tables must read clear after it.

``clear_joins_allocation``, ``clear_joins_decay``, ``two_clears_join_update`` and ``update_joins_clear`` have no meeting after the joining rules, so their expectations do not depend on the LFSR.


With the release 1.6 RTL all twelve runs pass in Verilator and in the project's simulator with four threads. On the release 1.5 RTL ``load_not_starved``, the three ``allocation_not_starved`` cases, ``order_rotation``, ``allocation_meets_decay``, ``allocations_of_one_word``, ``two_clears_meet_allocation``, ``blacklist_way_choice`` and ``scheduler_sweep`` fail, and ``write_priorities`` passes, because the order of release 1.5 gives the same outcomes at its meetings. Verilator stops the release 1.5 hazards run at the first error of the macro access checks, in ``allocation_meets_decay``.

Copies of the release 1.6 scheduler with one change each were run with ``+test=hazards``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - change
     - failing cases
   * - search upwards only (bit 21 ignored)
     - ``load_not_starved``, ``write_priorities``, the three ``allocation_not_starved`` cases, ``order_rotation``, ``scheduler_sweep``
   * - direction bit inverted
     - ``load_not_starved``, ``write_priorities``, the three ``allocation_not_starved`` cases, ``two_clears_meet_allocation``, ``scheduler_sweep``
   * - lead from bits 21:18
     - ``load_not_starved``, ``write_priorities``, the three ``allocation_not_starved`` cases, ``order_rotation``, ``two_clears_meet_allocation``, ``scheduler_sweep``
   * - downward search without the wrap from 0 to 5
     - ``load_not_starved``, the three ``allocation_not_starved`` cases, ``scheduler_sweep``
   * - upward search without the wrap from 5 to 0
     - ``load_not_starved``, the three ``allocation_not_starved`` cases, ``order_rotation``, ``scheduler_sweep``
   * - blacklist way by bit 21 instead of bit 22
     - ``blacklist_way_choice``
   * - join bit ignored (lane 1 always kept)
     - ``allocations_of_one_word``, ``blacklist_way_choice``
   * - decay kept over an allocation of its word
     - ``allocation_meets_decay``
   * - joined clear in place 1
     - ``two_clears_meet_allocation``


The times are the wall times of single runs on the release 1.6 RTL, Verilator's without its build and the simulator's with four threads. No run comes near the 40 s that sign-off allows.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - run
     - Verilator (s)
     - simulator (s)
   * - ``+test=workload``
     - 0.33
     - 1.01
   * - ``+test=random``, four seeds
     - 0.88 to 1.05
     - 0.55 to 0.88
   * - ``+test=pairs``
     - 0.19
     - 0.25
   * - ``+test=hazards``
     - 2.76
     - 0.88
   * - ``+test=flush``
     - 0.29
     - 0.44
   * - ``+test=registers``
     - 0.66
     - 0.38
   * - ``+test=mbist``
     - 2.96
     - 0.96
   * - ``+test=reset``
     - 1.61
     - 0.79
   * - ``+test=disable``
     - 1.88
     - 1.10

The hazards run ends at 66 us of simulated time, of which ``scheduler_sweep`` takes about 21 us.


No case makes two decays of one word meet. Where two provider updates of one word meet (``write_priorities``, ``blacklist_way_choice``), the cases check the ``STATUS`` count, and the lane kept is seen only through the model's comparison of later answers. A clear writes confidence 0 into an entry that the sweep's mismatching loads have already left at 0, so in the sweep a clear's outcome is seen only through the allocations and providers that meet it. No case joins a clear to two allocations of one word, and the two halves of a blacklist word written together are reached by the random runs only. The outcome of ``load_not_starved`` depends on the LFSR values of its meetings, so a change of the case's timing moves its first written meeting.

Three cases answer survivors of extra mutant draws (runs/22_choice_1_6.rst): ``accuracy_core_reset``, ``tag_bits_compared`` and ``mbist_flags_every_macro`` above. Three other survivors are not reached at the ports. The write of the reset value into lane 0's trainer select (the draw of seed 2, mutant 28) can be moved to the lane 1 entry with no effect at the ports. Lane 0's select then keeps its value through a core reset, but every use of it is gated. The retire free and the flush test take it only with ``stage1_valid``, which the same reset clears, and the buffer read that it drives loads only registers that train when ``stage2_valid`` is set, and that bit is set one edge after ``stage1_valid``. The first edge after the release loads the select from the retire inputs.

The snapshot of entry 28 with its gate clocked on the inverted clock (seed 3, mutant 16) is written at the falling edge before the lookup's buffer write instead of at that edge. Its data and enable come from registers and are stable over the cycle, so the entry differs only between those two edges. A read there would need a result or retire of that ID accepted at the edge before, two edges before the ID is answered. The load/store unit and the reorder buffer cannot name an ID before its answer (doc/interface.rst), so no legal input sees it.

The second-issue term of the request valid (seed 3, mutant 26) matters only for a pair of one bank accepted at the last edge at which ``ren_ready`` is high before memory BIST, where the tables are busy in the pair's second-issue cycle. The request is then issued again throughout the run, with new IDs and answers for loads never sent. Rename in the bench sends no load between the Update-DR of the start bit and the fall of ``ren_ready``, because the model cannot follow loads whose lookups may read no table, so no case reaches it. A case for it would offer pairs of one bank at every edge through the start of a run, leave the values of the last pair unchecked and retire it without results, and expect no further answer.

Not checked
-----------

The bench does not check scan shift and capture, which the own checks cover on the netlist, nor the answers of loads accepted at the last edge at which ``ren_ready`` is high before memory BIST. The dropped-write count is never driven to its saturation, and test mode is applied only around a reset. The macro access checks judge nothing at the first edge of a reset, and during the table clear and memory BIST they do not follow the addresses or the order of the operations.
