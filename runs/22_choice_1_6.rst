Write choice from the LFSR (release 1.6)
========================================

Release 1.5 bounded how often a requester of a macro (a retire lane and a kind of request) could lose, not how often a load could. Release 1.6 replaces the orders by a choice drawn from the LFSR in the scheduling cycle (eco/fair/rtl.patch, after the patches of releases 1.1, 1.4 and 1.5), changes the specification's Write scheduling and the interface's Ordering rules with it, and is laid out anew by flow/fix.mk with the pins of release 1.5 (doc/layout.rst, Release 1.6 layout). The figures below come from the stage logs and the own checks of the working builds of commits 2dbca66 (the first layout) and 8b7bd53 (the layout of the release, whose final DEF runs/def_checksums.txt holds).

Fault and mend
--------------

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - fault
     - cause
     - mend
   * - With ``PROB_ZERO`` at all ones, a load X of bank 0 with no entry was paired in lane 0 with a load Y that provides from component 1 in lane 1, and then a new cold load Z(k) took lane 0 beside Y, 60 times over. X's allocation lost both component 1 macros to Y's provider update at every pair, so X was answered with ``prd_value`` 0 all 60 times, while every Z(k) was allocated.
     - Each macro kept an order of its requesters and moved the written one to the end. Y's update was ahead at X's meeting and moved behind lane 0's allocation, Z(k)'s allocation then won and moved behind it again, so the order was back where it started at every pair. Any load that shares its requester with another load in such a pattern loses every meeting.
     - The orders and their 254 registers are removed. The lead (LFSR bits 20:17 mod 6) and the direction (bit 21) of the scheduling cycle choose the request on all 24 tag and value macros, bit 22 on the blacklist ways. The join of two requests of one word keeps an allocation over a decay, and bit 23 chooses between two allocations of one word or two blacklist writes of one entry. X's allocation is written for 15 of the 32 values of bits 21:17.

The specification's new text was reviewed before the RTL change (doc/design_review.rst, Release 1.6, findings 40 to 47). The draft searched upwards only and kept lane 1 of every same-word pair. Three findings changed the rule before the RTL was final: the lane rule let a lane 1 decay or allocation drop a lane 0 allocation of the same word at every pair whatever the LFSR held (40), the place of two joined clears was open (41), and a search in one direction gave lane 0's provider update only 3 of 16 meetings against lane 1's (42), which the direction bit brings to 15 to 17 of 32 for any two requests. Finding 45, that a value write can be written without its tag write where a clear or a decay takes the tag macro, is not changed and is listed with the release's weaknesses.

A choice by rank among the requests left, the review's other proposal for finding 42, was not taken: the scheduler's path from the trainer's stage 3 registers to the tag write enables had 40 ps at SS in the flow's timing of the draft, and a count and a select of the requests would add several gate levels to it.

Bench
-----

eco/fair/tb.patch brings the reference model to the choice and adds five cases to the hazards run (doc/verification.rst, Release 1.6). The first form of the bench followed the draft rule and passed on the draft RTL; it was brought to the reviewed rule with three of the five new cases. ``load_not_starved``, the fault's case, fails on the 1.5 RTL:

::

   ERROR edge 272: lane 0: prd_value 20b81caa98890817, expected 0000000000000000
   load_not_starved: Z(0) was answered 20b81caa98890817 with LFSR bits 21:17 at 08, expected 0000000000000000

and from edge 285 on X answers 0 where its value is due. On the 1.6 RTL X is written at its first meeting (bits 21:17 at ``5'b10101``) and predicted from then on. Nine copies of the 1.6 scheduler with one change each (no direction, the direction inverted, the lead from bits 21:18, either wrap missing, the blacklist bit, the join bit, a decay kept over an allocation, joined clears in place 1) each fail the hazards run. All twelve runs pass on the 1.6 RTL in the simulator and in Verilator (0.2 to 3.0 s each). Sign-off's function checks of ``signoff/coriander_fair.toml`` on the working build passed (``make fix-function``): bench, coverage and the default mutant draw.

Layout of 1.6
-------------

The first try stopped in the swap stage:

::

   swap: at the start 37 setup endpoints below the setup floor and 0 hold endpoints below the hold floor
   swap: unresolved trainer.gen_lane[0].stage3_conf[2]$_DFF_P_/D slack 2.42 deficit 0.76, path cells rebuffer16705 ...
   Error: vt_swap.tcl, 440 swap: round 1: 4 max violations with no swapped cell to revert, first trainer.gen_lane[0].stage3_conf[2]$_DFF_P_/D

The flow's routed repair aimed at zero slack, and 37 endpoints (the trainer's confidence, verification's differences and the load/store squash outputs) ended between 3 and 23 ps at SS. The swap holds an endpoint that starts below its floor of 23.4 ps at what it had, and four of them lost up to 0.76 ps through swaps that were no longer near their paths. The routed repair now lifts every endpoint 25 ps above zero (``ECO_SETUP_MARGIN``, flow/config.mk, commit 5f2e87c), which resized 63 cells and left one endpoint below the floor, and this first layout went through every stage.

Its whole sign-off run (``make signoff SIGNOFF_FLAGS=--record`` from a clean checkout of 2dbca66, 49 minutes) passed 27 checks and failed the goal on power:

::

   FAIL  goals        7 of 8 items passed, 0 s
   power_mw: 98.221 (at most 97.65)
   SIGNOFF FAIL coriander-fair (not signed off): 27 passed; failed: goals

Macros, registers and logic took what they took in release 1.5 or less (53.78, 14.90 and 21.10 mW against 53.72, 15.35 and 21.20), but the clock took 8.44 mW against 7.13. The tree builder had made 1,244 buffers in ten levels (1.5: 1,068 in nine), 945 of them leaves, and every buffer of the tree below the root was the one x12 size that the flow gave it, although a leaf drives about 18 register clock pins. The flow now lets the builder size the cells that drive the sink clusters from x4, x6, x8 and x12 buffers (``CTS_LEAF_BUFFERS``, flow/config.mk, commit d92c968), and the layout was made again.

.. list-table::
   :header-rows: 1

   * - stage
     - figures
   * - synthesis
     - 72,969 cells, 17,090 registers (1.5: 72,710 and 17,344), the clock missed by 57 ps in synthesis's own estimate of the layout
   * - floorplan
     - all 676 held pins where release 1.5 has them (``make check-pins``); the pin placer alone had moved 700 of the 726 pins
   * - clock tree
     - 1,208 buffers in seven levels (469 x4, 441 x6, 31 x8 and 145 x12 under 147 x24 at the top), latency 278 to 297 ps and skew 18.5 ps in the builder's estimate; the first layout had 1,244 x12 and x24 buffers in ten levels and 25.9 ps
   * - global route
     - -34.6 ps (46 endpoints) on the first route, met after repair; 11 gcell edges one track over the 10% reserve and none short of tracks (1.5: 29)
   * - detailed route, routed repair, final
     - setup and hold met at SS and FF in the flow's timing, no router violation; 260 cells added by the routed repair; 92,713 cells, SLVT 11.0%
   * - swap
     - 82,145 cells swapped (SLVT to RVT 2,097, SLVT to LVT 5,261, LVT to RVT 74,787); three endpoints below their floor at the start, each kept at what it had
   * - spare cells
     - 44 groups (484 cells), no register moved, no buffer added, 44 nets routed again; 93,153 cells in the flow's count, 14,593.8 um2, hold buffers 5.22% of the area

Own checks
----------

On the first layout, ``make fix-checks`` passed the scan shift (24 chains of 711 to 712 flops, 17,084 flops read back in 744 shift cycles), the reset check on RTL and netlist, memory BIST through the TAP (1,406 cycles, 28 of 28 macros), the cell mix (SLVT 2.6% of 92,708 cells, hold buffers 4.54%), the scan structure, the spare cells (41 full groups, every logic cell within 31.38 um) and the held pins (676 of 676). The pin check's five planted faults (tests/cases/pin_file_faults.sh) are caught.

A trial of sign-off's timing, layout and electrical groups on the first layout passed timing (setup +20.2 ps at SS, hold +9.9 ps at FF) and every layout and electrical check but power and drop, which failed because the trial ran before the 1.6 bench was in the tree: the 1.5 bench's macro access check stopped the workload run on the 1.6 netlist at a write that its model did not expect.

Extra mutant draws
------------------

``signoff run signoff/coriander_fair.toml --only mutants --seed N`` on the first layout's sources passed its bars for seeds 1, 2 and 3. No survivor lies in the scheduler. Seed 1 left ``issue_tag[157]`` of the request queue stuck at 0 and ``compare_pending`` of a blacklist macro wrapper stuck at 0, seed 2 a constant bit of a memory write port in the logic of the trainer's ``stage1_select``, and seed 3 a clock gate's clock inverted, ``!second_issue`` stuck at 1 in the request queue and bank 0's synchronized reset stuck at 1 in the reset of accuracy counter 12. Each survivor was found in sign-off's mutated netlist and applied by hand to a copy of the RTL:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - survivor
     - answer
   * - accuracy counter 12 not reset (seed 3)
     - ``accuracy_core_reset`` (reset run) fails on it: ``the load of accuracy counter 12 is not used (conf 7, accuracy 15)``. From sign-off's all-ones start the counter began at its reset value, so no case had driven it away before a reset.
   * - tag bit 21 of bank 1's component 5 stuck at 0 (seed 1)
     - ``tag_bits_compared`` (pairs run) fails on it: ``bank 1, component 5: a load whose tag differs in bit 21 hit``.
   * - BIST compare flag of macro 25 stuck at 0 (seed 1)
     - ``mbist_flags_every_macro`` (mbist run) fails on it: ``MBIST_STATUS 37ffffff after a run with stuck bits, expected 3fffffff``.
   * - reset write of lane 0's trainer select moved to lane 1's entry (seed 2)
     - not seen at the ports: every use of the entry is gated by valid bits that the same reset clears (doc/verification.rst, Release 1.6).
   * - a track buffer snapshot gate clocked on the inverted clock (seed 3)
     - not seen with legal inputs: the entry differs only between the falling and the rising edge, where no legal result or retire can read it.
   * - ``!second_issue`` stuck at 1 (seed 3)
     - seen only for a pair of one bank accepted at the last edge before memory BIST, which the bench's rename never sends; no case is written yet, and it stays listed.

Not done
--------

Releases 1.0 to 1.5 were not built again; they build at commits e167506 and 8c795e3. A functional ECO on the 1.5 database was not tried: the change removes the order registers of all 24 table macros and the scheduler's select logic of both banks.
