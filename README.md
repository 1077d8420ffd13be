# Coriander-VP

Coriander-VP is the load value and stride predictor of one core of a wide out-of-order server. Rename sends it up to two loads a cycle with their PCs and path histories. It looks each load up in six tagged components of last values and strides (a context-based computational VTAGE after Ishii, 2018, without value compression), answers with a tracking buffer ID and, when confident, a predicted value, checks the load/store unit's results against the predictions, raises squashes on mispredictions, and trains on retirement. It is one flat level, `coriander`, in SystemVerilog, built for ASAP7 at 1.1 GHz with 28 SRAM macros, full scan, memory BIST and a TAP. Release 1.1 adds component disable bits (`CONTROL` bits 13:8), made as a functional ECO on the routed database of release 1.0.

![routed layout of release 1.1, commit f714c4f](runs/layout.png)

The specification is doc/spec.rst (algorithm, pipelines, clocks, test), doc/interface.rst (ports, registers, resets and ordering rules) and doc/floorplan.rst (outline, macros, power grid). doc/integration.rst is the reference for the core's integration team (outline, pins, supply, clocks, budgets, resets, test and the hand-off files). doc/layout.rst describes the layout stages, doc/verification.rst the testbench and its results, doc/checks.rst the project's own checks, doc/protocol_model.rst the protocol models, and doc/design_review.rst the reviews of the plan and of the release 1.1 change. eco/ holds the ECO of release 1.1: the RTL and testbench patches, which make applies to copies of rtl/ and tb/ (both left as release 1.0 has them), the derivation of the netlist edits (eco/cones.py) and the ECO stage on the 1.0 final database (eco/eco.tcl). runs/ keeps the table of runs (runs/runs.csv) and a record of each run that decided something. The tools and their versions are listed in tools/README.rst.

## Status

Signed off, release 1.1. The whole sign-off run of commit f714c4f, made by `make signoff SIGNOFF_FLAGS=--record` from a clean checkout with build/ linked to an empty cache folder, rebuilt release 1.0 to GDS, applied the ECO and ended in SIGNOFF PASS for both configurations, `signoff/coriander.toml` (28 checks) and `signoff/coriander_eco.toml` (29 checks), with the own checks passing on both netlists and DEFs and both view checks passing on the views of the ECO's layout (runs/13_signoff_1_1.rst). The release run of the ECO's configuration, `signoff run signoff/coriander_eco.toml --release` in the same checkout on the same build, ended in SIGNOFF PASS with 30 checks passed and nothing open, its record check finding the recorded figures again. signoff/pending is empty. runs/signoff.csv holds the recorded figures of both configurations. The table, the picture and the figures below come from that run and that commit.

CI (.ci/run, which calls `make ci`) runs the function checks of both configurations, the 1.0 flow through detailed routing with its gates, and the ECO stage on that routed database with the same gate on slack and router violations. It passed from a fresh clone of fd76d5a (the release commit's design and flow, with this CI) with an empty HOME in 13.6 minutes.

Open, and listed with release 1.1 below: the routing margin aim of release 1.0 (2 to 13 gcell edges one track over the 10% reserve, runs/08_routing_margin.rst), and three of the ECO's new registers clocked about 100 ps early (runs/13_signoff_1_1.rst).

| target (specification) | release 1.1 (ECO), measured | release 1.0 | run, commit |
|---|---|---|---|
| core clock 1.1 GHz at SS, 5% OCV, 27 ps setup and 8 ps hold uncertainty | setup +18.4 ps (func, capture, mbist at SS), hold +5.1 ps (at FF) | +34.5 ps, +4.6 ps | runs/13_signoff_1_1.rst, f714c4f |
| every mode closes: func, shift at 10 ns, capture, mbist | all four at SS and FF; shift setup +0.79 ns, hold +5.9 ps | shift hold +8.4 ps | runs/13, f714c4f |
| TAP budget 40% of TCK (8 ns at 20 ns, 4 ns in shift) | met in every mode | met | runs/13, f714c4f |
| ECO: at most 1,000 cells added, nothing moved, ports, pins, outline and clock tree kept | 675 added, 81 removed, none moved, frozen check pass | | runs/13, f714c4f |
| about 80,000 placed instances | 92,110 placed cells (71,166 synthesized from the patched RTL) | 91,516 (70,135) | runs/13, f714c4f |
| 5:1 strip at 63% utilization, die at most 34,250 um2 | 405.27 x 84.51 um die (34,249 um2), 69.57% routed (flow/utilization.py) | 69.42% | runs/13, f714c4f |
| SLVT at most 28% of cells | 9.9% | 9.8% | own check cell mix, f714c4f |
| hold buffers under 7% of cell area | 5.03% | 5.03% | own check cell mix, f714c4f |
| 24 scan chains within 2%, lockups at crossings | 708 to 714 flops (0.84%), 2 of 2 crossings with a lockup latch, shift through all 24 chains | 708 to 709 | own checks scan structure and scan shift, f714c4f |
| two predictions, verifications and updates per cycle | 2.0, 2.0, 2.0 | the same | bench run workload, runs/13, f714c4f |
| prediction within 6 cycles, squash within 4 | 6 (5 when not a same-bank pair), 3 | the same | bench, runs/13, f714c4f |
| MBIST of all 28 macros within 2,000 cycles, through the TAP on the routed netlist | 1,406 cycles, 28 of 28 pass (1,398 in the RTL bench) | the same | own check MBIST, f714c4f |
| static IR drop at most 3% per rail at 1.25 times the workload's power | 1.46% (VDD) and 1.54% (VSS) at the workload's 97.65 mW, so 1.82% and 1.92% at 1.25 times | the same at 97.51 mW | runs/13, f714c4f |
| clean DRC and LVS | 0 DRC markers beyond the stock rules, LVS pass | the same | runs/13, f714c4f |
| coverage 90% of lines and branches | 99.8% and 99.5% | the same | runs/13, f714c4f |
| mutants | 100% of 30, 100% of 20 in control logic, drawn on the patched RTL | the same | runs/13, f714c4f |
| routing margin (10% reserve on M2 to M7, no overflow) | release 1.0's margin, the ECO routed incrementally with no router violation | 13 gcell edges one track over the reserve | runs/08, runs/12 |
| clock latency and skew at the port registers | clk mean 272.3 ps, port registers within 12.8 ps of it at SS (sign-off) | the same | runs/13, f714c4f |

The power and IR figures rest on the typical-only macro views and are estimates, and so are the timing figures of paths through the macros. The layout picture is the routed block of release 1.1, commit f714c4f.

## Releases

### 1.1 (commit f714c4f)

Release 1.1 adds the component disable bits: `CONTROL` bits 13:8, one for each tagged component, reset 0, which make a lookup treat that component as missing (doc/spec.rst, Component disable, and doc/interface.rst). With all six at 0 the block behaves as release 1.0. The change was made as a functional ECO on the final database of release 1.0 (runs/12_eco_disable_bits.rst): the patched RTL is synthesized on its own, eco/cones.py gates each tag macro's valid bit with the bank's copy of its disable bit, drives the release netlist's allocation target nets from the patched target logic and brings in the fan-in cones of the registers that still differ, and eco/eco.tcl places the new cells among the locked release cells, repairs, routes incrementally and fills. `make signoff` rebuilds release 1.0 and applies the ECO, and `make views` builds the hand-off files from the ECO's layout. The release rests on the whole sign-off run of commit f714c4f (runs/13_signoff_1_1.rst) and on the release run of the ECO's configuration in the same checkout on the same build. The change to the specification was reviewed before the RTL change, and its findings are in doc/design_review.rst.

Known weaknesses:

- Those of release 1.0 below, which the ECO keeps.
- Three new registers (`g_bank[0].bank.disabled[0]`, `[1]` and `[5]`) hang on a clock leaf that otherwise clocks clock gates, and are clocked about 100 ps before the mean. Their paths meet timing and they are not port registers, but the skew over all `clk` registers reads 131.1 ps against 28.7 ps in release 1.0 (runs/13_signoff_1_1.rst).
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

    make ci          # the test command: sign-off's function checks of both releases, the flow to a routed block, the early
                     # sign-off, equivalence of the final netlist, the floorplan and scan targets, the slack gate, and the ECO stage
    make eco-build   # release 1.1: the patched sources, their synthesis, the patch, the ECO on the 1.0 database, its GDS
    make eco-checks  # the own checks on the ECO's netlist and DEF and on the patched RTL
    make final gds   # synthesis to the routed database and the GDS
    make views       # hand-off views: abstract LEF, Liberty per corner, netlist, SPEF, the SDC of each mode, chain order
    make check-views # the abstract and the timing models against the layout
    make signoff     # both releases: the whole sign-off runs, the own checks, the views of 1.1 and their checks, outside CI
                     # (SIGNOFF_FLAGS=--record writes runs/signoff.csv, SIGNOFF_FLAGS=--release applies the release bars)
    make checks      # the own checks on the final netlist
    make pins utilization clock-report   # the integration figures of doc/integration.rst
    make model       # the protocol models, outside CI

Only `signoff run signoff/coriander.toml` for release 1.0 and `signoff run signoff/coriander_eco.toml` for release 1.1, each ending in SIGNOFF PASS, sign the design off.
