# Coriander-VP

Coriander-VP is the load value and stride predictor of one core of a wide out-of-order server. Rename sends it up to two loads a cycle with their PCs and path histories. It looks each load up in six tagged components of last values and strides (a context-based computational VTAGE after Ishii, 2018, without value compression), answers with a tracking buffer ID and, when confident, a predicted value, checks the load/store unit's results against the predictions, raises squashes on mispredictions, and trains on retirement. It is one flat level, `coriander`, in SystemVerilog, built for ASAP7 at 1.1 GHz with 28 SRAM macros, full scan, memory BIST and a TAP. Release 1.1 adds component disable bits (`CONTROL` bits 13:8), made as a functional ECO on the routed database of release 1.0. Release 1.2 cuts the standard cells' leakage at SS to a quarter by swapping cells to a higher threshold voltage on 1.1's routed database, with no cell, net or wire changed. Release 1.3 adds 46 groups of spare cells for later metal-only fixes and moves three registers of the 1.1 ECO off a clock leaf of clock gates, on 1.2's routed database. Release 1.4 adds an allocation disable bit (`CONTROL` bit 14), made on 1.3's routed database as a metal-only ECO through seven of those spares.

![routed layout of release 1.4, commit 2a33f1d](runs/layout.png)

Spares used by release 1.4 (orange, labelled with what each became), the unused spares (green), the new nets (yellow) and the nets that gained or lost a pin (cyan), over the logic (blue) and the macros (grey) (`make metal-map`, from the final DEF of commit 2a33f1d).

![spares used by release 1.4](runs/metal_map_1_4.png)

Spare cells of release 1.3 (green) and the three moved registers with the five buffers of their repair (magenta), over the logic (blue) and the macros (grey) (`make spare-map`, from the final DEF of commit 357ca89).

![spare cells of release 1.3](runs/spare_map_1_3.png)

Threshold voltage of each cell, release 1.1 (above) and release 1.2 (below): SLVT red, LVT amber, RVT blue, macros grey, taps, fillers and decaps dark grey (`make vt-map`, from the final DEFs of the run of commit f941479).

![threshold voltages of release 1.1](runs/vt_map_1_1.png)
![threshold voltages of release 1.2](runs/vt_map_1_2.png)

The specification is doc/spec.rst (algorithm, pipelines, clocks, test), doc/interface.rst (ports, registers, resets and ordering rules) and doc/floorplan.rst (outline, macros, power grid). doc/integration.rst is the reference for the core's integration team (outline, pins, supply, clocks, budgets, resets, test and the hand-off files). doc/layout.rst describes the layout stages, doc/verification.rst the testbench and its results, doc/checks.rst the project's own checks, doc/protocol_model.rst the protocol models, and doc/design_review.rst the reviews of the plan and of the release 1.1 and 1.4 changes. eco/ holds the ECO of release 1.1: the RTL and testbench patches, which make applies to copies of rtl/ and tb/ (both left as release 1.0 has them), the derivation of the netlist edits (eco/cones.py) and the ECO stage on the 1.0 final database (eco/eco.tcl); the threshold-voltage swap of release 1.2 (eco/vt_swap.tcl, its settings in eco/vt_swap.mk, its policy in doc/layout.rst, Leakage recovery); and the spare cells and clock repair of release 1.3 (eco/spare.tcl with eco/spare_sites.py, its settings in eco/spare.mk, its plan in doc/layout.rst, Spare cells and clock repair, and the list of groups in doc/spares.rst); and the metal-only ECO of release 1.4 in eco/metal (its RTL and testbench patches and design description, applied after 1.1's), with the derivation of its edit list (eco/metal_edits.py), the stage (eco/metal.tcl) and its settings (eco/metal.mk), described in doc/layout.rst, Allocation disable by metal ECO. runs/ keeps the table of runs (runs/runs.csv) and a record of each run that decided something. The tools and their versions are listed in tools/README.rst.

## Status

Signed off, release 1.4. The whole sign-off run of commit 2a33f1d, made by `make signoff SIGNOFF_FLAGS=--record` in one call from a clean checkout with build/ linked to an empty cache folder, rebuilt release 1.0 to GDS, applied the ECO of release 1.1, the swap of release 1.2, the spare stage of release 1.3 and the metal stage of release 1.4, and ended in SIGNOFF PASS for all five configurations: `signoff/coriander.toml` (28 checks), `signoff/coriander_eco.toml` (29), `signoff/coriander_leakage.toml` (29), `signoff/coriander_spare.toml` (29) and `signoff/coriander_metal.toml` (29), with the own checks passing on the five netlists and DEFs, the spare cell checks, the leakage report (1.4's standard cells leak 26.0% of 1.1's at SS), the equivalence runs of 1.2 against 1.1, of 1.3 against 1.2 and of 1.4 (bit 14 held at 0) against 1.3, the clock report, the views of the 1.4 layout and the view checks with the integration notes check, and the five final DEFs equal byte for byte to the checksums of runs/def_checksums.txt (runs/19_signoff_1_4.rst). The target took 166 minutes and needed no step by hand. The release run of the 1.4 configuration, `signoff run signoff/coriander_metal.toml --release` in the same checkout on the same build, ended in SIGNOFF PASS with 30 checks passed and nothing open, its record check finding the recorded figures again. `make check-faults` passed as a whole on the same build, every one of its 91 planted faults caught. signoff/pending is empty. runs/signoff.csv holds the recorded figures of all five configurations. The table and the pictures come from that run and commit 2a33f1d; later commits change documents, the recorded figures and a document generator only.

CI (.ci/run, which calls `make ci`) runs the function checks of all five configurations (the lock and design checks of 1.2 and 1.3, whose design and bench are release 1.1's, and the lock, design and bench checks of 1.4), the 1.0 flow through detailed routing with its gates, the ECO stage on that routed database, the swap, spare and metal stages each on the one before, each with the gate on slack and router violations, the spare cell checks and the equivalence runs of 1.2 against 1.1, 1.3 against 1.2 and 1.4 against 1.3. It passed from a fresh clone of 2a33f1d with an empty HOME in 26.6 minutes, while the whole sign-off run shared the machine's cores, so the metal stage runs in CI as well as in `make signoff`.

Open, and listed with the releases below: the routing margin aim of release 1.0 (gcell edges over the 10% reserve, runs/08_routing_margin.rst; 26 on the 1.3 layout and 20 on 1.4 when routed again at once, the difference being the router's spread), the project's own equivalence run on the 1.1 netlist against the patched RTL, which ends with no answer, the thousand or so setup endpoints within 50 ps of zero at SS since release 1.2 (1,068 on 1.4), and the spares' reach of 35 um rather than 20 um, with their clearance from the straps kept by the 1.3 stage and not measured. Two mutants of release 1.0 logic stay survivors with a written argument (doc/verification.rst, Release 1.4), and no mutant draw taken holds a mutant of the 1.4 register's write or reset or of its allocation gate.

| target (specification, and the release 1.4 change) | release 1.4 (metal ECO), measured | release 1.3 (spares) | release 1.2 (swap) | release 1.1 (ECO) | release 1.0 | run, commit |
|---|---|---|---|---|---|---|
| core clock 1.1 GHz at SS, 5% OCV, 27 ps setup and 8 ps hold uncertainty; 1.4: setup at SS not below 1.1's +18.4 ps, hold at FF not below 0 | setup +20.0 ps (func, capture, mbist at SS), hold +6.3 ps (at FF) | +20.1 ps, +6.2 ps | +20.1 ps, +7.9 ps | +18.4 ps, +5.1 ps | +34.5 ps, +4.6 ps | runs/19_signoff_1_4.rst, 2a33f1d |
| every mode closes: func, shift at 10 ns, capture, mbist | all four at SS and FF; shift setup +0.73 ns, hold +6.3 ps | shift +0.73 ns, +6.2 ps | +0.73 ns, +7.9 ps | +0.79 ns, +5.9 ps | hold +8.4 ps | runs/19, 2a33f1d |
| setup endpoints near zero at SS, recorded (func, capture and mbist) | 1 within 25 ps, 1,068 within 50 ps, of 37,461 | 1 and 1,060 | 2 and 1,040 | 2 and 38 | | runs/19, 2a33f1d |
| 1.4: the paths that the change touches, at SS and FF before and after | the two allocation gates +329.8/+327.3 to +289.8/+268.7 ps setup at SS, hold at FF +53.9/+59.8 to +71.3/+86.0 ps; the new register +269.0 ps, +75.5 ps | | | | | runs/18_metal_eco.rst |
| 1.4: metal and vias only, no cell added, removed, moved or resized, fill included | 0 of each; 7 spares used, 29 pins moved, 22 nets routed by the stage (163 rerouted per sign-off); frozen check with base layers pass | 511 added, 0 moved | 0 added, 82,711 swapped | 675 added, 81 removed | | runs/19, 2a33f1d |
| 1.4: the new register within 20 ps of the mean latency of `clk` at SS, skew of all `clk` registers at most 40 ps, port registers within 12.9 ps | 5.3 ps before the mean; skew 32.1 ps (`make clock-report`), 28.5 ps (sign-off); port registers within 12.8 ps (sign-off) | 32.1 ps, 12.8 ps | 131.0 ps, 12.9 ps | 131.1 ps, 12.8 ps | 32.0 ps | runs/18, runs/19 |
| 1.4: spares left for the next fix | 41 full groups of 46; farthest logic cell 62 um from a full group, 1,189 cells beyond 35 um | 46 full groups, every logic cell within 33.5 um | | | | own check spare cells, runs/18 |
| standard-cell leakage at SS (0.63 V, 100 C) at most half of 1.1's | 0.4296 mW, 26.0% of 1.1's 1.6534 mW | 0.4296 mW, 26.0% | 0.4236 mW, 25.6% | 1.6534 mW | | own check leakage report, runs/19 |
| power at TT on the workload not above 1.1's 97.65 mW | 95.26 mW | 95.25 mW | 95.25 mW | 97.65 mW | 97.51 mW | runs/19, 2a33f1d |
| router violations 0, no overflow, routing margin (10% reserve on M2 to M7) | 0 violations, no congestion in the stage's global route; 20 gcell edges over the reserve when every net is routed again at once (1.3: 26, the router's spread) | 26 edges | 1.1's wires | the ECO routed incrementally | 13 edges one track over the reserve | runs/18, runs/19 |
| about 80,000 placed instances | 92,621 placed cells (70,407 synthesized from the 1.4 RTL) | 92,621 | 92,110 | the same | 91,516 (70,135) | runs/19, 2a33f1d |
| 5:1 strip at 63% utilization, die at most 34,250 um2 | 405.27 x 84.51 um die (34,249 um2), 69.76% routed | 69.76% | 69.57% | the same | 69.42% | runs/19, 2a33f1d |
| SLVT at most 28% of cells | 1.7% | 1.7% | 1.7% | 9.9% | 9.8% | own check cell mix, 2a33f1d |
| hold buffers under 7% of cell area | 5.01% | 5.01% | 5.03% | 5.03% | 5.03% | own check cell mix, 2a33f1d |
| 24 scan chains within 2%, lockups at crossings | 708 to 714 flops (0.84%), the new register on chain 4, 2 of 2 crossings with a lockup latch, shift through all 24 chains | the same | the same | the same | 708 to 709 | own checks scan structure and scan shift, 2a33f1d |
| two predictions, verifications and updates per cycle | 2.0, 2.0, 2.0 with bit 14 at 0 | the same | the same | the same | the same | bench run workload, runs/19, 2a33f1d |
| prediction within 6 cycles, squash within 4 | 6 (5 when not a same-bank pair), 3 | the same | the same | the same | the same | bench, runs/19, 2a33f1d |
| MBIST of all 28 macros within 2,000 cycles, through the TAP on the routed netlist | 1,406 cycles, 28 of 28 pass (1,398 in the RTL bench) | the same | the same | the same | the same | own check MBIST, 2a33f1d |
| static IR drop at most 3% per rail at 1.25 times the workload's power | 1.53% on the worst rail at the workload's 95.26 mW, so 1.91% at 1.25 times | 1.53% | 1.45% (VDD), 1.53% (VSS) | 1.46%, 1.54% | the same | runs/19, 2a33f1d |
| clean DRC and LVS | 0 DRC markers beyond the stock rules, LVS pass | the same | the same | the same | the same | runs/19, 2a33f1d |
| coverage 90% of lines and branches | 99.8% and 99.5% (the 1.4 bench on the 1.4 RTL) | 1.1's bench on 1.1's RTL | the same | the same | the same | runs/19, 2a33f1d |
| mutants | 100% of 30, 100% of 20 in control logic in the default draw; the draw of seed 10 reaches the new logic (doc/verification.rst, Release 1.4) | 100%, 100% | the same | the same | the same | runs/19, 2a33f1d |

The power and IR figures rest on the typical-only macro views and are estimates, and so are the timing figures of paths through the macros. The leakage figures are the timer's with its default activity, standard cells only. The layout picture is the routed block of release 1.4, commit 2a33f1d.

## Releases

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

    make ci          # the test command: sign-off's function checks of the five releases, the flow to a routed block, the early
                     # sign-off, equivalence of the final netlist, the floorplan and scan targets, the slack gate, the ECO stage,
                     # the swap stage, the spare stage and the metal stage with their gates, the spare cell checks of 1.3 and
                     # 1.4, and the equivalence runs of 1.2 against 1.1, of 1.3 against 1.2 and of 1.4 against 1.3
    make eco-build   # release 1.1: the patched sources, their synthesis, the patch, the ECO on the 1.0 database, its GDS
    make eco-checks  # the own checks on the ECO's netlist and DEF and on the patched RTL
    make leakage-build   # release 1.2: the threshold-voltage swap on the 1.1 database, its finish and GDS
    make leakage-checks  # the own checks on the 1.2 netlist and DEF
    make spare-build     # release 1.3: the spare cells and clock repair on the 1.2 database, its finish and GDS
    make spare-checks    # the own checks on the 1.3 netlist and DEF, and the spare cell check
    make metal-build     # release 1.4: the 1.4 sources and synthesis, the edit list, the metal stage on the 1.3 database, its finish and GDS
    make metal-checks    # the own checks on the 1.4 netlist and DEF, and the spare cell check with the edit list
    make metal-equivalence  # the 1.4 final netlist with bit 14 held at 0 against 1.3's
    make metal-touched-paths metal-touched-endpoints metal-routing-margin   # the stage's paths and routing margin, before and after
    make leakage-report  # standard-cell leakage of 1.1 to 1.4 at SS and TT, and the bound of half at SS
    make leakage-equivalence spare-equivalence   # the 1.2 final netlist against 1.1's, the 1.3 one against 1.2's
    make routing-margin  # the 1.2 and 1.3 layouts routed again in guides with the 10% reserve
    make leakage-guard GAP_SIGNOFF=build/signoff/coriander-eco/timing   # the guard band's measurement on 1.1
    make final gds   # synthesis to the routed database and the GDS
    make views       # hand-off views of 1.4: abstract LEF, Liberty per corner, netlist, SPEF, the SDC of each mode, chain order
    make check-views # the abstract and the timing models against the layout, and the sections of the integration notes
    make signoff     # the five releases: the whole sign-off runs, the own checks, the leakage report, the equivalence runs,
                     # the clock report, the views of 1.4 and their checks, and the final DEFs against runs/def_checksums.txt,
                     # outside CI (SIGNOFF_FLAGS=--record writes runs/signoff.csv, SIGNOFF_FLAGS=--release applies the release bars)
    make checks      # the own checks on the final netlist
    make check-faults  # each own check seen to fail on planted faults
    make pins utilization clock-report integration-tables   # the integration figures of doc/integration.rst
    make vt-map spare-map metal-map metal-spare-table layout-picture   # the README's pictures and the list of spare groups
    make model       # the protocol models, outside CI

Only `signoff run signoff/coriander.toml` for release 1.0, `signoff run signoff/coriander_eco.toml` for release 1.1, `signoff run signoff/coriander_leakage.toml` for release 1.2 `signoff run signoff/coriander_spare.toml` for release 1.3 and `signoff run signoff/coriander_metal.toml` for release 1.4, each ending in SIGNOFF PASS, sign the design off.
