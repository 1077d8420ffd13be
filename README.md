# Coriander-VP

Coriander-VP is the load value and stride predictor of one core of a wide out-of-order server. Rename sends it up to two loads a cycle with their PCs and path histories. It looks each load up in six tagged components of last values and strides (a context-based computational VTAGE after Ishii, 2018, without value compression), answers with a tracking buffer ID and, when confident, a predicted value, checks the load/store unit's results against the predictions, raises squashes on mispredictions, and trains on retirement. It is one flat level, `coriander`, in SystemVerilog, built for ASAP7 at 1.1 GHz with 28 SRAM macros, full scan, memory BIST and a TAP.

![routed layout](runs/layout.png)

The specification is doc/spec.rst (algorithm, pipelines, clocks, test), doc/interface.rst (ports, registers, resets and ordering rules) and doc/floorplan.rst (outline, macros, power grid). doc/layout.rst describes the layout stages, doc/verification.rst the testbench and its results, doc/checks.rst the project's own checks, doc/protocol_model.rst the protocol models, and doc/design_review.rst the review of the plan. runs/ keeps the table of runs (runs/runs.csv) and a record of each run that decided something.

## Status

Not signed off. The last whole sign-off run (runs/07_second_signoff.rst, layout of commit 8021c8d) ended in SIGNOFF FAIL with 26 checks passed, one failed and one open, both listed in signoff/pending:

- crossings: synthesis built the reset synchronizers' test-mode bypass with a redundant consensus term that joins the raw reset pins to the synchronous resets. The bypass must be kept as a plain mux cell through synthesis and repair; the layout of run 06 passed this check in the functional mode;
- slack (open): `tdo` in shift mode misses its 8 ns budget by 3.17 ns. The locked TAP budget also binds shift mode, where `tck` runs at 10 ns with the core clock and `tdo` changes on the falling edge as IEEE 1149.1 requires. The budget was set for TCK at 50 MHz.

runs/signoff.csv holds that run's recorded figures. The own checks (doc/checks.rst) pass on its final netlist and DEF.

RTL freeze is declared at commit 14d8710, the last RTL change (clearing the prediction fields in reset). The sign-off runs, the own checks and the review table have called for no further RTL change. Later RTL changes need a reason from a report, a review or a failing test, named in their commit.

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 1.1 GHz at SS, 5% OCV, 27 ps setup and 8 ps hold uncertainty | setup +20.1 ps (func, capture, mbist at SS), hold +7.4 ps (every mode at FF) | runs/07_second_signoff.rst, 8021c8d |
| every mode closes | all but `tdo` in shift (-3.17 ns, pending) | runs/07_second_signoff.rst, 8021c8d |
| about 80,000 placed instances | 87,815 placed cells (69,486 synthesized) | runs/07_second_signoff.rst, 8021c8d |
| 5:1 strip at 63% utilization | 400.95 x 80.19 um core, 63.0% at the floorplan, 68.5% routed | runs/02, runs/07, 8021c8d |
| SLVT at most 28% of cells | 8.0% | own check cell mix, 8021c8d |
| hold buffers under 7% of cell area | 4.04% | own check cell mix, 8021c8d |
| 24 scan chains within 2%, lockups at crossings | 708 to 709 flops (0.14%), 2 of 2 crossings with a lockup latch, shift through all 24 chains | own checks scan structure and scan shift, 8021c8d |
| two predictions, verifications and updates per cycle | 2.0, 2.0, 2.0 | bench run workload, runs/07, 8021c8d |
| prediction within 6 cycles, squash within 4 | 6 (5 when not a same-bank pair), 3 | bench, runs/07, 8021c8d |
| MBIST of all 28 macros within 2,000 cycles, through the TAP on the routed netlist | 1,406 cycles, 28 of 28 pass (1,398 in the RTL bench) | own check MBIST, 8021c8d |
| static IR drop within 2.4% at the workload's power | 1.48% at 97.8 mW, macro power as specified | runs/07_second_signoff.rst, 8021c8d |
| clean DRC and LVS | 0 DRC markers beyond the stock rules, LVS pass | runs/07_second_signoff.rst, 8021c8d |
| coverage 90% of lines and branches | 99.8% and 99.5% | runs/07_second_signoff.rst, 8021c8d |
| mutants | 100% of 30, 85% of 20 in control logic | runs/07_second_signoff.rst, 8021c8d |

The power and IR figures rest on the typical-only macro views and are estimates. The layout picture is the routed block of commit 8021c8d.

## Build and test

The tools the project needs are the sign-off command `signoff` (1.6d), the synthesis, layout, simulation and equivalence tools listed with their versions and steps in tools/README.rst, OpenROAD and KLayout for pictures and the GDS merge, and the ASAP7 platform of `$FLOW_HOME`. `build/` holds every generated file and may be a link to a cache folder.

    make ci          # the test command: sign-off's function checks, the flow to a routed block, the early sign-off,
                     # equivalence of the final netlist, the floorplan and scan targets and the slack gate
    make final gds   # synthesis to the routed database and the GDS
    make views       # hand-off views: LEF, Liberty per corner, netlist, SPEF and the SDC of each mode
    make signoff     # the whole sign-off run and the own checks, outside CI
    make checks      # the own checks on the final netlist
    make model       # the protocol models, outside CI

Only a `signoff run signoff/coriander.toml` ending in SIGNOFF PASS signs the design off.
