# Coriander-VP

Coriander-VP is the load value and stride predictor of one core of a wide out-of-order server. Rename sends it up to two loads a cycle with their PCs and path histories; it looks each load up in six tagged components of last values and strides (a context-based computational VTAGE, after Ishii, 2018, without value compression), answers with a tracking buffer ID and, when confident, a predicted value, checks the load/store unit's results against the predictions, raises squashes on mispredictions, and trains on retirement. It is one flat level, `coriander`, in SystemVerilog, built for ASAP7 at 1.1 GHz with 28 SRAM macros and full scan, memory BIST and a TAP.

![placed layout](runs/place.png)

The specification is doc/spec.rst (algorithm, pipelines, clocks, test), doc/interface.rst (ports, registers, resets and ordering rules) and doc/floorplan.rst (outline, macros, power grid). doc/design_review.rst keeps the review of the plan, doc/protocol_model.rst the protocol models, and doc/checks.rst the project's own checks.

## Status

Not signed off. The RTL, testbench, constraints and the flow through placement are in place at full size; the placed design meets the placement timing target. Scan stitching, clock tree, routing and the whole sign-off run are in progress, and every open item is listed in signoff/pending.

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 1.1 GHz (0.909 ns), placed WNS within 45 ps at SS | WNS -38 ps, TNS -158 ps, ideal clocks | runs/02_floorplan_and_placement.rst, 4c7042e |
| about 80,000 placed instances | 80,231 standard cells, 6,414 taps, 28 macros | runs/02_floorplan_and_placement.rst, 4c7042e |
| 5:1 strip at 63% utilization | 400.95 x 80.19 um core, 63.0% | runs/02_floorplan_and_placement.rst, 4c7042e |
| SLVT at most 28% of cells | 14.8% (stitched placement) | doc/checks.rst, 2d1b0b1 |
| 24 scan chains within 2% | 708 to 709 flops (0.14%) (stitched placement) | doc/checks.rst, 2d1b0b1 |
| MBIST of 28 macros within 2,000 cycles, through the TAP on the netlist | 1,406 cycles, 28 of 28 pass (stitched placement netlist) | doc/checks.rst, 2d1b0b1 |
| predictions, verifications, updates per cycle at least 2 | not yet measured | |
| prediction latency at most 6, squash latency at most 4 | 5 (6 for a same-bank pair) and 3 by design; bench figures pending | |
| static IR drop within 2.4% at the workload's power | 1.47% estimate before the clock tree | runs/02_floorplan_and_placement.rst, 4c7042e |
| hold buffers under 7% of cell area | not yet measured | |
| clean DRC and LVS | not yet run | |

## Build and test

The tools the project needs are the sign-off command `signoff` (1.6d) and the synthesis, layout, simulation and equivalence tools listed with their versions in tools/README.rst, with the ASAP7 platform of the flow scripts in `$FLOW_HOME`. `build/` holds every generated file and may be a link to a cache folder.

    make ci          # the test command: sign-off's function checks, the flow at full size, the early sign-off, equivalence and the own checks
    make place       # synthesis, floorplan, power grid and placement
    make model       # the protocol models (outside CI)
    make checks      # the own checks on the final netlist

Only a `signoff run signoff/coriander.toml` ending in SIGNOFF PASS signs the design off.
