Five mends laid out anew (release 1.5)
======================================

Release 1.4 broke five rules of the requirements, the specification and the interface, each seen at the ports. Release 1.5 mends them in the RTL (eco/fix/rtl.patch, after the patches of releases 1.1 and 1.4), changes the specification's write scheduling with them, and is laid out anew from the patched sources by flow/fix.mk (doc/layout.rst, Release 1.5 layout). The figures below come from the stage logs and the own checks of the working build of commit 308a76c, whose final DEF the clean run of runs/21_signoff_1_5.rst rebuilt byte for byte.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - fault
     - cause
     - mend
   * - A provider update that met a confidence clear of the same word lost its tag write, so a changed stride was never learned again (with component 6 alone providing, every later prediction missed by the stride).
     - The clear of a result accepted at edge r is scheduled in cycle r+3, with the updates of the retires accepted at r, and the fixed order put both clears ahead of both updates on the tag macro.
     - The clear and a request of a retire for its word are one write at confidence 0, the provider update in its marked form (confidence 0, the snapshot's usefulness less 1, the new stride), which the trainer now hands the scheduler.
   * - A fixed order lost the same request every time: a lane-0 allocation that met a lane-1 provider update on component 1 every iteration was never written.
     - Every macro resolved its requests by one fixed order and kept nothing of a loss.
     - Each macro keeps an order of its requesters, least recently written first, reset to the old order: 15 order bits for each tag macro, 6 for each value macro and 1 for each blacklist way. Two requests of one kind for one word keep lane 1, two clears of one word are one, and the two entries of one blacklist word are one write.
   * - With ``reg_clk`` stopped, random power-up state of the register port wrote a register (``CONTROL`` read 32'h0000_27D0 on about one power-up in ten).
     - ``core_req`` and the held address and data were cleared only by a synchronous reset on ``reg_clk``, and the request entered the core's synchronizer ungated.
     - The request into ``clk`` is ANDed with the register port's synchronized reset, as the TAP's start bit is, and the sign-off configuration declares that gate.
   * - A short core reset during a register read reloaded the read data while the register side sampled them.
     - The core reset cleared the core's acknowledge and request synchronizer but not the read data, so the core performed the access again.
     - The core side's request synchronizer and acknowledge are kept out of the core reset: an acknowledged access is not performed again, and the read data stand still until the request has been seen low.
   * - Results and retires that named an ID being flushed, at the flush edge or the edge after, were not ignored, and a retire of the flush ID at the flush edge stopped the flush.
     - The flush is applied one edge after it is accepted, and the liveness tests read the live bits without its range.
     - Results and retires at the edge after test the live bits less the flush range, those at the flush edge are cancelled in verification and update cycle 1 against the registered range, and the flush's own test counts an entry that a retire at the flush edge freed.

The specification's new text was reviewed before the RTL change by a reviewer with no part in it (doc/design_review.rst, Release 1.5, findings 25 to 39). Four findings changed the rules before the RTL was final: a clear marks when it is due even if dropped, a clear goes with every request left for its word, the order decides requests for one word as well, and both halves of a blacklist word are written together. Finding 26, that the order's bound holds for a requester and not for a load, is not mended in the design and is listed with the release's weaknesses.

Bench
-----

eco/fix/tb.patch brings the reference model to the new scheduling and adds 19 cases of the five faults and two of the scheduler (doc/verification.rst, Release 1.5). Each case of a fault fails on the 1.4 RTL, for example:

::

   update_joins_clear: 10 of 10 loads after the relearn were mispredicted
   allocation_not_starved: X was first predicted at iteration -1 and mispredicted 24 times from iteration 6 on
   flush_id_retire_at_flush: the next load took id 46, expected the flushed id 43
   register_write_across_core_reset: CONTROL read 00000051, so the write performed before the core reset was performed again
   register_port_clock_stopped: register 2 read 000027d0, expected its reset value 00000081

On the 1.5 RTL all twelve runs pass in the simulator and in Verilator (0.2 to 2.4 s each). The first form of the model followed the rules as they stood before the review's four changes and failed the random runs, ``flush_traffic`` and three more on exactly those points (a dropped clear that the RTL marked, two blacklist halves that the RTL wrote together); the model was brought to the reviewed rules, and every run passed. Sign-off's function checks of ``signoff/coriander_fix.toml`` on the working build passed: bench, lines 99.8% and branches 99.5% covered, 30 of 30 and 20 of 20 mutants caught in the default draw.

Trial layout
------------

Before the RTL was final, the 1.4 sources went through the three stages of flow/fix.mk in 25 minutes: the flow met timing at both corners, the swap left the standard cells' SS leakage at 24.4% of the flow's layout before it, and the spare stage placed 42 groups with every logic cell within 32.67 um of one. The own checks passed on it.

Layout of 1.5
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 72,710 cells, 17,344 registers (1.4: 70,407), the clock missed by 51 ps in synthesis's own estimate of the layout
   * - placement, scan, clock tree
     - setup at SS -57.7 ps placed and -74.4 ps after the tree, in the flow's estimates
   * - global route
     - -81.0 ps (13 endpoints) on the first route, met after repair; 29 gcell edges one track over the 10% reserve and none short of tracks (release 1.0: 13)
   * - detailed route, routed repair, final
     - setup and hold met at SS and FF in the flow's timing, no router violation; 92,539 cells, SLVT 9.6%
   * - swap
     - 82,978 cells swapped (SLVT to RVT 1,907, SLVT to LVT 5,499, LVT to RVT 75,572), 1.6% SLVT left; no endpoint below its floor of 23.4 ps at SS, no new slew or capacitance violator
   * - spare cells
     - 42 groups (462 cells), no register moved, no buffer added, 42 nets routed again; 92,959 cells in the flow's count, 14,721.5 um2, hold buffers 4.79% of the area
   * - final
     - 93,778 cells in the cell mix check's count of the DEF

Own checks
----------

``make fix-checks`` on the working build passed the scan shift (24 chains of 722 to 723 flops, 17,338 flops read back in 755 shift cycles), the reset check on RTL and netlist, memory BIST through the TAP (1,406 cycles, 28 of 28 macros), the cell mix (SLVT 1.6%, hold buffers 4.78%) and the spare cells (42 full groups, every logic cell within 33.85 um), but the scan structure check failed once:

::

   FAIL scan/synchronizers: 31 of 32 synchronizer first stages feed only their own second stage
        (chain 15 passes from reg_port.req_sync.stage$_SDFF_PP0_ to reg_port.req_sync.q$_DFF_P_)

The chain was right: the request synchronizer's first stage, which takes the reset gate as a synchronous reset, stands in front of its own second stage, but synthesis appends a different cell kind to each name and the check wanted the same. The check now matches the second stage by its register name (commit 2c3bc58) and passes, and its six planted faults are still caught. ``make fix-leakage-report`` gave 0.4410 mW at SS, 26.2% of the flow's layout before the swap (1.6841 mW). ``make fix-equivalence`` proved the flow's final netlist equal to the patched RTL, the swapped netlist equal to the flow's and the final netlist without spares equal to the swapped one. ``make views`` and ``make check-views`` passed (726 pins of the abstract, the timing models at SS, FF and TT). ``make check-faults`` caught all 74 planted faults of the release's checks.

Not done
--------

The stages of releases 1.1 and 1.4 were not run again; they build at commit e167506. No mutant draw but the default was taken before the clean run (runs/21_signoff_1_5.rst gives the extra draws).
