# Coriander-VP

Coriander-VP is the load value and stride predictor of one core of a wide out-of-order server. Rename sends it up to two loads a cycle with their PCs and path histories. It looks each load up in six tagged components of last values and strides (a context-based computational VTAGE after Ishii, 2018, without value compression), answers with a tracking buffer ID and, when confident, a predicted value, checks the load/store unit's results against the predictions, raises squashes on mispredictions, and trains on retirement. It is one flat level, `coriander`, in SystemVerilog, built for ASAP7 at 1.1 GHz with 28 SRAM macros, full scan, memory BIST and a TAP. Release 1.1 adds component disable bits (`CONTROL` bits 13:8), made as a functional ECO on the routed database of release 1.0. Release 1.2 cuts the standard cells' leakage at SS to a quarter by swapping cells to a higher threshold voltage on 1.1's routed database, with no cell, net or wire changed. Release 1.3 adds 46 groups of spare cells for later metal-only fixes and moves three registers of the 1.1 ECO off a clock leaf of clock gates, on 1.2's routed database. Release 1.4 adds an allocation disable bit (`CONTROL` bit 14), made on 1.3's routed database as a metal-only ECO through seven of those spares. Release 1.5 mends five faults of 1.4's RTL (table writes lost to a fixed order, the register port's reset behaviour, flushed IDs) and is laid out anew from the patched sources, with the threshold-voltage swap and the spare cells of releases 1.2 and 1.3 as stages of its flow. Release 1.6 replaces the write scheduler's order of requesters by a choice drawn from the LFSR, so that no steady pattern of traffic can drop the same load's table write at every meeting, and is laid out anew with the pins of release 1.5.

![routed layout of release 1.6, commit 8b7bd53](runs/layout.png)

Spare cells of release 1.6 (green), over the logic (blue) and the macros (grey) (`make fix-spare-map`, from the final DEF of commit 8b7bd53).

![spare cells of release 1.6](runs/spare_map_1_6.png)

The specification is doc/spec.rst (algorithm, pipelines, clocks, test), doc/interface.rst (ports, registers, resets and ordering rules) and doc/floorplan.rst (outline, macros, power grid). doc/integration.rst is the reference for the core's integration team (outline, pins, supply, clocks, budgets, resets, test and the hand-off files). doc/layout.rst describes the layout stages, doc/verification.rst the testbench and its results, doc/checks.rst the project's own checks, doc/protocol_model.rst the protocol models, and doc/design_review.rst the reviews of the plan and of the changes of releases 1.1, 1.4, 1.5 and 1.6. eco/ holds the RTL and testbench patches of the later releases, which make applies to copies of rtl/ and tb/ (both left as release 1.0 has them): eco/*.patch of release 1.1, eco/metal/*.patch of release 1.4 and eco/fix/*.patch of release 1.5 and eco/fair/*.patch of release 1.6, with each release's design description. flow/fix.mk builds release 1.6: the release 1.0 flow on the patched sources with the pins of release 1.5 (flow/pins.tcl), the threshold-voltage swap (eco/vt_swap.tcl, eco/vt_swap.mk) and the spare stage (eco/spare.tcl, eco/spare_sites.py, eco/spare.mk). The ECO stage of release 1.1 (eco/eco.tcl, eco/cones.py, eco/eco.mk) and the metal stage of release 1.4 (eco/metal.tcl, eco/metal_edits.py, eco/metal.mk, eco/metal_checks.mk) stay in the tree but are not part of the build or CI; releases 1.0 to 1.4 build and sign off at commit e167506, and release 1.5 (signoff/coriander_fix.toml) at commit 8c795e3. runs/ keeps the table of runs (runs/runs.csv) and a record of each run that decided something. The tools and their versions are listed in tools/README.rst.

## Status

Signed off, release 1.6. The whole sign-off run of commit 8b7bd53, made by `make signoff SIGNOFF_FLAGS=--record` in one call from a clean checkout with build/ linked to an empty cache folder, patched the sources, laid release 1.6 out to GDS through the flow, the swap and the spare stage, and ended in SIGNOFF PASS for `signoff/coriander_fair.toml` (28 checks, the record check not applicable while recording), with the own checks passing on the final netlist and DEF, the spare cell check, the pin check (all 676 held pins where release 1.5 has them), the leakage report (the standard cells leak 29.3% at SS of the flow's layout before the swap), the equivalence runs of the final netlist against the RTL, of the swapped netlist against the flow's and of the final netlist without spares against the swapped one, the clock report, the views and the view checks with the integration notes check, and the final DEF equal byte for byte to runs/def_checksums.txt (runs/23_signoff_1_6.rst). The target took 56 minutes and needed no step by hand. The release run, `signoff run signoff/coriander_fair.toml --release` in the same checkout on the same build at commit 7aaafa8 (which adds the recorded figures, the generated tables and the pictures), ended in SIGNOFF PASS with 29 checks passed and nothing open, its record check finding the recorded figures again (22 of 22). `make check-faults` passed as a whole on the working build of the same layout, every planted fault of the own checks caught, the pin check's five among them. signoff/pending is empty. runs/signoff.csv holds the recorded figures. The table and the pictures come from the run of commit 8b7bd53; later commits change documents, the recorded figures and a document generator only.

An earlier whole run of the release, of commit 2dbca66, failed its power goal (98.22 mW against 97.65 mW), because the clock tree was built from x12 buffers alone and had grown by 176 buffers; the tree's leaf buffers are now sized by load (runs/22_choice_1_6.rst).

CI (.ci/run, which calls `make ci`) runs sign-off's function checks of release 1.6 (lock, design, bench, coverage and mutants), its flow through detailed routing with the early sign-off, the equivalence of the flow's final netlist with the RTL, the floorplan and scan targets and the gate on slack and router violations, then the swap and spare stages with the same gate, the spare cell check, the pin check and the equivalence runs of each netlist with the one before. It passed from a fresh clone of commit 8b7bd53 with an empty HOME in 24 minutes.

Open, and listed with the release below: the worst setup slack at SS is +14.5 ps, on a reorder buffer input, against +21.7 ps in release 1.5; 2,174 setup endpoints lie within 50 ps of zero at SS (5 within 25 ps); a value write can still be written without its tag write where a clear or a decay takes the tag macro (doc/design_review.rst, finding 45); one mutant survivor of the extra draws is observable but has no case; and the routing margin aim of release 1.0 (11 gcell edges one track over the 10% reserve in the flow's global route).

| target (specification, and the release 1.6 change) | release 1.6, measured | release 1.5 | run, commit |
|---|---|---|---|
| no pattern of traffic drops one load's table write at every meeting, with a bench case that fails on 1.5 and passes on 1.6 | choice from LFSR bits 23:17; `load_not_starved` fails on the 1.5 RTL and passes, with all twelve runs, on 1.6 in both simulators; five new and five rewritten scheduler cases | order of requesters per macro | runs/22_choice_1_6.rst |
| the pins of the block kept for the core's floorplan | all 676 signal pins but the scan ports where release 1.5 has them (`make check-pins`); 45 of the 48 scan ports moved along the east edge with their chains | 705 of 726 moved | own check pins, 8b7bd53 |
| core clock 1.1 GHz at SS, 5% OCV, 27 ps setup and 8 ps hold uncertainty | setup +14.5 ps (func, capture, mbist at SS), hold +9.9 ps (at FF) | +21.7 ps, +9.4 ps | runs/23_signoff_1_6.rst, 8b7bd53 |
| every mode closes: func, shift at 10 ns, capture, mbist | all four at SS, TT and FF; shift setup +0.76 ns | +0.77 ns | runs/23, 8b7bd53 |
| setup endpoints near zero at SS, recorded (func, capture and mbist) | 5 within 25 ps, 2,174 within 50 ps, of 37,605 | 13 and 1,797 of 38,309 | runs/23, 8b7bd53 |
| clock skew of `clk` registers, port registers near the mean | skew 28.7 ps (sign-off), 29.9 ps (`make clock-report`); port registers within 14.0 ps | 36.2 ps, 35.2 ps; 13.8 ps | runs/23, 8b7bd53 |
| spares for later metal fixes, every logic cell within 35 um of a full group | 44 full groups (484 cells), every logic cell within 31.62 um | 42 groups, 33.85 um | own check spare cells, 8b7bd53 |
| standard-cell leakage at SS (0.63 V, 100 C) at most half of the layout before the swap | 0.5064 mW, 29.3% of 1.7265 mW (30.6% of release 1.1's 1.6534 mW) | 0.4410 mW, 26.2% | own check leakage report, 8b7bd53 |
| power at TT on the workload not above 1.1's 97.65 mW | 95.88 mW (clock 5.91 mW) | 97.39 mW (clock 7.13 mW) | runs/23, 8b7bd53 |
| router violations 0, no overflow, routing margin (10% reserve on M2 to M7) | 0 violations; 11 gcell edges one track over the reserve in the flow's global route, none short of tracks | 29 edges | runs/22, runs/23 |
| about 80,000 placed instances | 93,975 placed cells (72,941 synthesized) | 93,778 (72,682) | runs/23, 8b7bd53 |
| 5:1 strip at 63% utilization, die at most 34,250 um2 | 405.27 x 84.51 um die (34,249 um2), 69.96% routed | 70.36% | runs/23, 8b7bd53 |
| SLVT at most 28% of cells | 3.0% | 1.6% | own check cell mix, 8b7bd53 |
| hold buffers under 7% of cell area | 5.21% | 4.78% | own check cell mix, 8b7bd53 |
| 24 scan chains within 2%, lockups at crossings | 711 to 712 flops (0.14%), 2 of 2 crossings with a lockup latch, shift through all 24 chains | 722 to 723 | own checks scan structure and scan shift, 8b7bd53 |
| two predictions, verifications and updates per cycle | 2.0, 2.0, 2.0 | the same | bench run workload, runs/23, 8b7bd53 |
| prediction within 6 cycles, squash within 4 | 6 (5 when not a same-bank pair), 3 | the same | bench, runs/23, 8b7bd53 |
| MBIST of all 28 macros within 2,000 cycles, through the TAP on the routed netlist | 1,406 cycles, 28 of 28 pass (1,398 in the RTL bench) | the same | own check MBIST, 8b7bd53 |
| static IR drop at most 3% per rail at 1.25 times the workload's power | 1.49% on the worst rail (VSS) at the workload's 95.88 mW, so 1.86% at 1.25 times | 1.81% | runs/23, 8b7bd53 |
| clean DRC and LVS | 0 DRC markers beyond the stock rules, LVS pass | the same | runs/23, 8b7bd53 |
| coverage 90% of lines and branches | 99.8% and 99.5% | the same | runs/23, 8b7bd53 |
| mutants | 100% of 30, 100% of 20 in control logic in the default draw; the draws of seeds 1 to 3 pass their bars with no survivor in the scheduler; of their six survivors three are killed by new cases, two are not observable at the ports and one has no case | 100%, 100% | runs/22, runs/23 |

The power and IR figures rest on the typical-only macro views and are estimates, and so are the timing figures of paths through the macros. The leakage figures are the timer's with its default activity, standard cells only. The layout picture is the routed block of release 1.6, commit 8b7bd53.

## Releases

Releases 1.0 to 1.4 build and sign off at commit e167506, and release 1.5 at commit 8c795e3: the make targets that their sections name are those of those commits.

### 1.6 (commit 7aaafa8, layout of commit 8b7bd53)

Release 1.6 mends a fault of release 1.5 that was seen at the ports: with `PROB_ZERO` at all ones, a load whose allocation met another load's provider update on its component 1 macros at every pair, while a third, cold load took the same lane between its meetings, was never allocated, because the order that each macro kept of its requesters came back to the same place at every pair (runs/22_choice_1_6.rst). The write scheduler keeps no order now: the requests left on a macro after joining are searched from a lead place (LFSR bits 20:17 modulo 6) upwards or downwards (bit 21), shared by all 24 tag and value macros, a blacklist way keeps a lane by bit 22, and of two allocations of one word, or two blacklist writes of one entry, bit 23 keeps one; an allocation is kept over a decay of its word (doc/spec.rst, Write scheduling; doc/interface.rst, Ordering rules). Only traffic timed to the LFSR can drop a load's request at every meeting, and of two requests on a macro each is written for 15 to 17 of the 32 values of bits 21:17. The change to the specification was reviewed before the RTL change, and three findings changed the rule (doc/design_review.rst, Release 1.6). The patched RTL (eco/fair/rtl.patch after the patches of 1.1, 1.4 and 1.5) is laid out anew by flow/fix.mk, because the change removes the order registers of all 24 table macros and the select logic of both banks (doc/layout.rst, Release 1.6 layout). Every signal pin but the scan ports stands where release 1.5 has it. The flow's routed repair now leaves setup 25 ps above zero before the swap, and the clock tree's leaf buffers are sized by load. No port, register field, reset value, latency or throughput changes. The release rests on the whole sign-off run of commit 8b7bd53 (runs/23_signoff_1_6.rst) and on the release run of `signoff/coriander_fair.toml` at commit 7aaafa8 in the same checkout on the same build.

Known weaknesses:

- The worst setup slack at SS is +14.5 ps, from `rob_id_1[6]` to the trainer's stage 1 valid bit, against +21.7 ps in release 1.5, and 2,174 endpoints lie within 50 ps of zero (5 within 25 ps), because the swap takes every endpoint down to its floor of 23.4 ps in the stage's own timing.
- The choice keeps no state, so a request has no bound on the meetings it can lose in a row; only its share of the LFSR's values is bounded (at least 4 of 32). A choice by rank among the requests left, which would share them more evenly, was not taken because of the scheduler's timing (runs/22_choice_1_6.rst).
- A value write is written without its tag write where a clear or a decay takes the tag macro, and an allocation's value then replaces the value of the entry that keeps the word (doc/design_review.rst, finding 45).
- A clear that loses its macro still marks every update of its word in flight, but a lookup that reads the word after the clear edge sees the old confidence and may be used (doc/spec.rst, Verification).
- The scan ports follow the ends of their chains: 45 of the 48 moved along the east edge against release 1.5.
- The standard cells leak 0.5064 mW at SS, 29.3% of the layout before the swap (26.2% in release 1.5): 2,800 cells stay at SLVT (1,499 in 1.5) after the routed repair's margin.
- The mutant draws of seeds 1 to 3 left six survivors outside the scheduler. `accuracy_core_reset`, `tag_bits_compared` and `mbist_flags_every_macro` kill three; a reset write moved to an unused entry and a snapshot gate clocked on the other edge are not observable at the ports; `!second_issue` stuck at 1 in the request queue shows only for a pair accepted at the last edge before memory BIST, which the bench's rename never sends, and has no case (doc/verification.rst, Release 1.6).
- The bench reaches no signal inside the design. No case makes two decays of one word meet or joins a clear to two allocations of one word, and merged blacklist halves are reached by the random runs only. In the project's simulator an error of the bench's macro access checks does not fail the run (Verilator stops at it); the cases that rely on them also check at the ports.
- The routing margin aim of release 1.0 stays open: the flow's global route ends with 11 gcell edges one track over the 10% reserve.

### 1.5 (commit 9f70717, layout of commit 2c3bc58)

Release 1.5 mends five faults of release 1.4 that were seen at the ports (runs/20_mends_1_5.rst): a provider update lost its tag write to a confidence clear of the same word, so a changed stride was never relearned; a fixed write order dropped the same request every time, so a load could never be allocated; with `reg_clk` stopped, random power-up state of the register port could write a register; a short core reset during a register read let the core read again while the register side sampled the data; and results and retires of IDs being flushed were not ignored at the flush edge and the edge after. The write scheduler now joins requests for one word (a clear and an update, allocation or decay of its word are one write at confidence 0) and decides the rest by an order per macro, least recently written first (doc/spec.rst, Write scheduling). The register port's request into the core is gated by its synchronized reset, and the core side's request synchronizer and acknowledge stay through a core reset (doc/spec.rst, Reset and table clear). The change to the specification was reviewed before the RTL change (doc/design_review.rst, Release 1.5). The patched RTL (eco/fix/rtl.patch after the patches of 1.1 and 1.4) is laid out anew by flow/fix.mk, because the mends reach the write scheduler of both banks, the register port, the tracking buffer, the trainer and verification (doc/layout.rst, Release 1.5 layout). No port, register field or reset value changes. The release rests on the whole sign-off run of commit 2c3bc58 (runs/21_signoff_1_5.rst) and on the release run of `signoff/coriander_fix.toml` at commit 9f70717 in the same checkout on the same build.

Known weaknesses:

- The pins are placed anew: each port keeps its edge and layer, but 705 of the 726 pins stand at a new position along the edge (doc/pins.rst), so the core's floorplan must take the 1.5 abstract. A layout that holds the pins of release 1.4 is not made.
- The order's bound is a requester's (a retire lane and a kind of request): two loads that take one requester in turn share it, so one can still lose every meeting to a third (doc/design_review.rst, finding 26). Mended in release 1.6.
- A clear that loses its macro still marks every update of its word in flight, but a lookup that reads the word after the clear edge sees the old confidence and may be used (doc/spec.rst, Verification).
- 1,797 setup endpoints lie within 50 ps of zero at SS (13 within 25 ps), more than in 1.4, because the swap takes every endpoint down to its floor of 23.4 ps in the stage's timing.
- The skew of `clk` registers is 36.2 ps in sign-off (28.5 ps in 1.4), from the fresh clock tree; the port registers are within 13.8 ps.
- Power is 97.39 mW, 0.26 mW below the bound of release 1.1's figure.
- The bench reaches no signal inside the design: the register port's random power-up state is reached through the ports, and the short core reset during a read is seen as a wrong or a repeated access, not as the metastable word of the fault. The sweep of the write scheduler takes no decays or blacklist ways, and the end of the table clear is checked after memory BIST only. In the project's simulator an error of the bench's macro access checks does not fail the run (Verilator stops at it); the cases that rely on them also check at the ports.
- The mutant draw of seed 3 keeps a survivor in the new scheduler, `value_meet[43]` stuck at 0 in a value macro's grant, which the sweep was written to kill and does not in sign-off's run, and five survivors of seeds 1 and 3 lie in logic of release 1.0 (the request queue's tag, the blacklist macro wrappers, a clock gate's clock); none is answered yet (runs/21_signoff_1_5.rst).
- The routing margin aim of release 1.0 stays open: the flow's global route ends with 29 gcell edges one track over the 10% reserve.

### 1.4 (commit 2a33f1d)

Release 1.4 adds `CONTROL` bit 14, allocation disable: while it is set, a retire allocates in no component and decays no allocation target, and everything else trains as before, so that a workload can run on a fixed set of entries (doc/spec.rst, Allocation disable; doc/interface.rst). With the bit at 0 the block behaves as release 1.3. The change to the specification was reviewed before the RTL change (doc/design_review.rst, Release 1.4). The patched RTL is synthesized on its own, eco/metal_edits.py derives the difference from 1.3's final netlist as an edit list mapped onto the spare functions, and eco/metal.tcl applies it on 1.3's final database and routes the changed nets incrementally (runs/18_metal_eco.rst). Seven spares became the register (a scan flop, with an AO22 and an inverter for its next state), the two lanes' allocation gates (AND2), the read-back (AO22) and a buffer on the register's 190 um route to the trainer. The register hangs on the nearest ordinary leaf of the `clk` tree and joins scan chain 4. No cell was added, removed, moved or resized, fill included. The 1.4 final netlist with the bit held at 0 is proved equal to 1.3's. `make signoff` applies the stage after the 1.3 spare stage, and `make views` builds the hand-off files from the 1.4 layout. The release rests on the whole sign-off run of commit 2a33f1d (runs/19_signoff_1_4.rst) and on the release run of `signoff/coriander_metal.toml` in the same checkout on the same build.

Known weaknesses:

- Those of release 1.3 and the earlier releases below, which a metal-only change keeps.
- After this fix 41 full spare groups are left, and 1,189 logic cells are more than 35 um from one (the farthest, `scan_in_buffer_0`, 62 um). A later fix there takes the free cells of a partly used group or a longer detour.
- The edit list's functions are found by simulation on drawn patterns; their proof is the equivalence run and sign-off's equiv and rtl checks, not the derivation.
- The register's output runs 190 um to the trainer through one spare buffer. Its paths keep more than 260 ps at SS, but a later fix on that net has little drive to spare.

### 1.3 (commit 357ca89)

Release 1.3 is release 1.2 with spare cells for later metal-only fixes and with the clock leaf of three registers repaired, made on 1.2's final database by eco/spare.tcl (runs/16_spare_cells.rst). 46 groups, each an LVT `INVx1`, `BUFx2`, `NAND2x1`, `NOR2x1`, `AND2x2`, `OR2x2`, `XOR2x2`, `AO22x1`, `OA22x2` and scan flop `SDFHx1` with a `TIELOx1` holding all their inputs, stand on a regular grid adjusted to free sites, outside the macros' halos and pin bands and with their pins clear of the M5 straps, so that every logic cell lies within 35 um of a full group (doc/layout.rst, Spare cells and clock repair; doc/integration.rst, Spare cells; doc/spares.rst). The spares are dont-touch, `FIXED`, off the scan chains and named `spare_xXXX_yYYY_FUNCTION`. The three disable-bit registers of bank 0 that release 1.1 hung on a clock gates' leaf move to the leaf of their nearest ordinary register, and five buffers restore the setup slack that their later launch took. No cell of release 1.2 moved, was removed or changed master; the nets that changed were routed incrementally. The function is 1.1's; the 1.3 final netlist without its spares is proved equal to 1.2's. `make signoff` applies the stage after the 1.2 swap, and `make views` builds the hand-off files from the 1.3 layout. The release rests on the whole sign-off run of commit 357ca89 (runs/17_signoff_1_3.rst) and on the release run of `signoff/coriander_spare.toml` in the same checkout on the same build.

Known weaknesses:

- Those of releases 1.2, 1.1 and 1.0 below, but the early registers of 1.1, which this release repairs.
- The spare groups stand up to 35 um from the logic, not the 20 um first aimed at: the west end of the centre is 80 to 92% full and no cell may move. A fix through an x1 spare at that distance costs about 54 ps at SS, so a path within 55 ps of zero needs an x2 spare or a nearer group.
- The clearance of the spares' pins from the M5 straps and the pin bands is kept by the stage's placement; the spare cell check does not measure it.
- Hold at FF fell from +7.9 to +6.2 ps, at the scan input of a moved register.
- Routed again at once with the 10% reserve, 26 gcell edges of the 1.3 layout exceed it (27 for 1.2), at bank 0's macro pin edges and in the centre; a metal fix there has less room.

### 1.2 (commit f941479)

Release 1.2 is release 1.1 with standard cells swapped to the twin one step higher in threshold voltage (SLVT to LVT, LVT to RVT; same size, site and pins) on 1.1's final database, to cut leakage before the die's power budget is closed (runs/14_leakage_swap.rst). eco/vt_swap.tcl swaps every candidate (all but the clock network, the synchronizers and their bypass, the lockup latches and the dont-touch cells) in order of leakage saved per picosecond lost, first in bulk where the slack is ample, then one at a time with the timer's check on the cell and its neighbours, and reverts any swap that takes an endpoint below 1.1's sign-off setup slack at SS plus a 5 ps guard band measured on 1.1 (doc/layout.rst, Leakage recovery). 82,711 of the cells changed flavour, and nothing else changed: sign-off's frozen check held placement, clock tree, logic and every routing and via layer to 1.1. The function is 1.1's; the 1.2 final netlist is proved equal to 1.1's. `make signoff` applies the swap after the 1.1 ECO, and `make views` builds the hand-off files from the 1.2 layout, the timing models carrying the standard cells' leakage at their corner. The release rests on the whole sign-off run of commit f941479 (runs/15_signoff_1_2.rst) and on the release run of `signoff/coriander_leakage.toml` in the same checkout on the same build.

Known weaknesses:

- Those of release 1.1 and 1.0 below, which the swap keeps: it touches neither the clock tree nor any wire (the early registers of 1.1 are repaired in release 1.3).
- About a thousand setup endpoints now lie between 25 and 50 ps of zero at SS (38 in release 1.1): the block has far less slack to give to a later change or to slower macro views outside its critical cone.
- The whole `make signoff` run stopped after the three sign-off runs and the own checks, at the leakage report, whose typical-corner libraries were not its prerequisites; its remaining steps ran in the same checkout after that fix, not in one call of the target (runs/15_signoff_1_2.rst).
- The stage times with the flow's constraints in one session of both corners, where scan paths are timed at the core period; sign-off judges the modes one at a time. Its order of candidates rests on Liberty delays at the middle of each table, not at each cell's own slew and load.
- The leakage figures take the timer's default switching activity for the state-dependent leakage, not the workload's.

### 1.1 (commit f714c4f)

Release 1.1 adds the component disable bits: `CONTROL` bits 13:8, one for each tagged component, reset 0, which make a lookup treat that component as missing (doc/spec.rst, Component disable, and doc/interface.rst). With all six at 0 the block behaves as release 1.0. The change was made as a functional ECO on the final database of release 1.0 (runs/12_eco_disable_bits.rst): the patched RTL is synthesized on its own, eco/cones.py gates each tag macro's valid bit with the bank's copy of its disable bit, drives the release netlist's allocation target nets from the patched target logic and brings in the fan-in cones of the registers that still differ, and eco/eco.tcl places the new cells among the locked release cells, repairs, routes incrementally and fills. `make signoff` rebuilds release 1.0 and applies the ECO, and `make views` builds the hand-off files from the ECO's layout. The release rests on the whole sign-off run of commit f714c4f (runs/13_signoff_1_1.rst) and on the release run of the ECO's configuration in the same checkout on the same build. The change to the specification was reviewed before the RTL change, and its findings are in doc/design_review.rst.

Known weaknesses:

- Those of release 1.0 below, which the ECO keeps.
- Three new registers (`g_bank[0].bank.disabled[0]`, `[1]` and `[5]`) hang on a clock leaf that otherwise clocks clock gates, and are clocked about 100 ps before the mean. Their paths meet timing and they are not port registers, but the skew over all `clk` registers reads 131.1 ps against 28.7 ps in release 1.0 (runs/13_signoff_1_1.rst). Repaired in release 1.3.
- The ECO's netlist edits are derived by simulation on random, near-miss and sparse patterns and checked by sign-off's equiv and rtl checks. The first form of its patterns let a wrong net match through, which those checks found (runs/12_eco_disable_bits.rst).
- The bench cannot see the core edge at which a `CONTROL` write lands, does not reach the younger of a one-bank pair at the switch, changes no other `CONTROL` field in traffic, and resets nothing during a write of the bits (doc/verification.rst). Extra mutant draws of the patched RTL left survivors in release 1.0 logic, which are listed there and not answered.
- The project's own equivalence run on the ECO's netlist (`make eco-equivalence`) ended without an answer (no relation found between the registers without a reset named), while sign-off's equiv and rtl checks passed.

### 1.0 (commit 2a11cbf)

Release 1.0 is the layout of commit 2a11cbf. It rests on the whole sign-off run of that commit from a clean checkout (SIGNOFF PASS, runs/11_signoff.rst), with the own checks and both view checks passing on its netlist, DEF and views. The release run, `signoff run signoff/coriander.toml --release` in the same checkout on the same build, ended in SIGNOFF PASS with 29 checks passed and nothing open, its record check finding the figures of runs/signoff.csv again (runs/11_signoff.rst). `make views` builds the hand-off files (GDS, the abstract LEF, Liberty at SS, TT and FF, the scan-inserted netlist, SPEF, the constraints of each mode and the chain order), and doc/integration.rst describes them.

Known weaknesses:

- The macros have typical-only timing views, so the timing and power of paths through them, and the IR drop, are estimates.
- Routing margin: with a 10% reserve on M2 to M7, 2 to 13 gcell edges stay one track over the reserve at bank 0's macro pin edges and in the centre (runs/08_routing_margin.rst). A metal ECO there has little room.
- Hold at FF is +4.6 ps at `lsu_valid[0]`, whose minimum input budget is zero. Flat timing at the level above must confirm it.
- The timing models keep no arc for the asynchronous reset inputs' setup, which a `set_max_delay -ignore_clock_latency` bounds inside the block (doc/checks.rst).
- The reset synchronizers' bypass is built from an inverter and an AO22, since the kit has no two-input mux. It is held by dont-touch through every repair, and a flow change that drops the dont-touch would let synthesis or repair merge it again.


## Build and test

The tools the project needs are the sign-off command `signoff` (1.6d), the synthesis, layout, simulation and equivalence tools listed with their versions and steps in tools/README.rst, OpenROAD and KLayout for pictures and the GDS merge, and the ASAP7 platform of `$FLOW_HOME`. `build/` holds every generated file and may be a link to a cache folder.

    make ci          # the test command: sign-off's function checks of release 1.6 (with coverage and mutants), its flow to a
                     # routed block with the early sign-off, equivalence of the flow's final netlist, the floorplan and scan
                     # targets and the slack gate, then the swap and spare stages with their gates, the spare cell check, the
                     # pin check and the equivalence runs of the swapped netlist and of the final netlist without spares
    make fix-build   # release 1.6: the patched sources, the flow with the pins of 1.5 to the routed block, the swap, the
                     # spare stage, the GDS
    make fix-checks  # the own checks on the 1.6 netlist and DEF, the spare cell check and the pin check
    make fix-leakage-report   # standard-cell leakage at SS and TT against the layout before the swap, bound of half at SS
    make fix-equivalence      # the flow's final netlist against the RTL, the swapped one against it, the final one without spares
    make views       # hand-off views of 1.6: abstract LEF, Liberty per corner, netlist, SPEF, the SDC of each mode, chain order
    make check-views # the abstract and the timing models against the layout, and the sections of the integration notes
    make signoff     # release 1.6: the build, the whole sign-off run, the own checks, the leakage report, the equivalence
                     # runs, the clock report, the views and their checks, and the final DEF against runs/def_checksums.txt,
                     # outside CI (SIGNOFF_FLAGS=--record writes runs/signoff.csv, SIGNOFF_FLAGS=--release applies the release bars)
    make check-faults  # each own check seen to fail on planted faults, on the 1.6 build
    make check-pins  # the final DEF's pins against flow/pins.tcl; make pin-file writes that file from release 1.5's final DEF
    make pins utilization clock-report integration-tables   # the integration figures of doc/integration.rst
    make fix-spare-map fix-spare-table layout-picture   # the README's pictures and the list of spare groups
    make model       # the protocol models, outside CI

Only `signoff run signoff/coriander_fair.toml` ending in SIGNOFF PASS signs release 1.6 off. The configurations of releases 1.0 to 1.4 (signoff/coriander.toml, coriander_eco.toml, coriander_leakage.toml, coriander_spare.toml, coriander_metal.toml) are those of their commits and are run at commit e167506, and that of release 1.5 (signoff/coriander_fix.toml) at commit 8c795e3.
