# Coriander-VP

Coriander-VP is the load value and stride predictor of one core of a wide out-of-order server. Rename sends it up to two loads a cycle with their PCs and path histories. It looks each load up in six tagged components of last values and strides (a context-based computational VTAGE after Ishii, 2018, without value compression), answers with a tracking buffer ID and, when confident, a predicted value, checks the load/store unit's results against the predictions, raises squashes on mispredictions, and trains on retirement. It is one flat level, `coriander`, in SystemVerilog, built for ASAP7 at 1.1 GHz with 28 SRAM macros, full scan, memory BIST and a TAP.

![routed layout](runs/layout.png)

The specification is doc/spec.rst (algorithm, pipelines, clocks, test), doc/interface.rst (ports, registers, resets and ordering rules) and doc/floorplan.rst (outline, macros, power grid). doc/layout.rst describes the layout stages, doc/verification.rst the testbench and its results, doc/checks.rst the project's own checks, doc/protocol_model.rst the protocol models, and doc/design_review.rst the review of the plan. runs/ keeps the table of runs (runs/runs.csv) and a record of each run that decided something.

## Status

Not signed off. The last whole sign-off run (runs/07_second_signoff.rst, layout of commit 8021c8d) passed every check it had finished when this README was written except two: crossings, where synthesis built the reset synchronizers' test-mode bypass with a redundant consensus term that joins the raw reset pins to the synchronous resets, and slack, where only the pending `tdo` item misses. Both stand in signoff/pending:

- crossings: keep the bypass as a plain mux cell through synthesis and repair (the layout of run 06 passed this check in the functional mode);
- slack: `tdo` in shift mode misses its 8 ns budget by 3.17 ns. The locked TAP budget also binds shift mode, where `tck` runs at 10 ns with the core clock and `tdo` changes on the falling edge as IEEE 1149.1 requires. The budget was set for TCK at 50 MHz.

The record (runs/signoff.csv) is written by that run's `--record`; it is committed with the run where the run had finished.

RTL freeze is declared at commit 14d8710, the last RTL change (clearing the prediction fields in reset). The sign-off runs, the own checks and the review table have called for no further RTL change. Later RTL changes need a reason from a report, a review or a failing test, named in their commit.

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 1.1 GHz at SS, 5% OCV, 27 ps setup and 8 ps hold uncertainty | setup +12.4 ps (func, capture, mbist at SS), hold +5.6 ps (every mode at FF) on d2a8a4d; met again on 8021c8d | runs/06_whole_signoff.rst, runs/07_second_signoff.rst |
| every mode closes | all but `tdo` in shift (-3.17 ns, pending) | runs/07_second_signoff.rst, 8021c8d |
| about 80,000 placed instances | 87,747 placed cells (69,486 synthesized) | runs/06_whole_signoff.rst, d2a8a4d |
| 5:1 strip at 63% utilization | 400.95 x 80.19 um core, 63.0% at the floorplan, 68.4% routed | runs/02, runs/06, d2a8a4d |
| SLVT at most 28% of cells | 7.55% | runs/runs.csv, d2a8a4d |
| hold buffers under 7% of cell area | 4.19% | runs/runs.csv, d2a8a4d |
| 24 scan chains within 2%, lockups at crossings | 708 to 709 flops (0.14%), 2 lockup latches | doc/checks.rst, 2d1b0b1 |
| two predictions, verifications and updates per cycle | 2.0, 2.0, 2.0 | bench run workload, runs/06, d2a8a4d |
| prediction within 6 cycles, squash within 4 | 6 (5 when not a same-bank pair), 3 | bench, runs/06, d2a8a4d |
| MBIST of all 28 macros within 2,000 cycles, through the TAP | 1,398 cycles (RTL bench), 1,406 cycles on the stitched netlist | runs/06, d2a8a4d; doc/checks.rst, 2d1b0b1 |
| static IR drop within 2.4% at the workload's power | 1.34% (9.4 mV) at 97.6 mW, macro power as specified | runs/06_whole_signoff.rst, d2a8a4d |
| clean DRC and LVS | 0 DRC markers beyond the stock rules, LVS pass | runs/07_second_signoff.rst, 8021c8d |
| coverage 90% of lines and branches | 99.3% and 98.7% | runs/06_whole_signoff.rst, d2a8a4d |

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
