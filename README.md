# Coriander-VP

Coriander-VP is the load value and stride predictor of one core of a wide out-of-order server. Rename sends it up to two loads a cycle with their PCs and path histories. It looks each load up in six tagged components of last values and strides (a context-based computational VTAGE after Ishii, 2018, without value compression), answers with a tracking buffer ID and, when confident, a predicted value, checks the load/store unit's results against the predictions, raises squashes on mispredictions, and trains on retirement. It is one flat level, `coriander`, in SystemVerilog, built for ASAP7 at 1.1 GHz with 28 SRAM macros, full scan, memory BIST and a TAP.

![routed layout of commit 2a11cbf](runs/layout.png)

The specification is doc/spec.rst (algorithm, pipelines, clocks, test), doc/interface.rst (ports, registers, resets and ordering rules) and doc/floorplan.rst (outline, macros, power grid). doc/integration.rst is the reference for the core's integration team (outline, pins, supply, clocks, budgets, resets, test and the hand-off files). doc/layout.rst describes the layout stages, doc/verification.rst the testbench and its results, doc/checks.rst the project's own checks, doc/protocol_model.rst the protocol models, and doc/design_review.rst the review of the plan. runs/ keeps the table of runs (runs/runs.csv) and a record of each run that decided something. The tools and their versions are listed in tools/README.rst.

## Status

Signed off. The whole sign-off run of commit 2a11cbf, made by `make signoff SIGNOFF_FLAGS=--record` from a clean checkout with build/ linked to an empty cache folder, ended in SIGNOFF PASS (runs/11_signoff.rst), and the own checks and both view checks passed on its netlist, DEF and views. signoff/pending is empty. runs/signoff.csv holds the run's recorded figures, and the table, the picture and the figures below come from that run and that commit. CI (.ci/run, which calls `make ci`) passed from a fresh clone of 2a11cbf with an empty HOME in 20.6 minutes.

Closed since the whole sign-off run of 8021c8d (runs/07_second_signoff.rst): the reset synchronizers' test-mode bypass is kept as kit cells (the crossing check passes in every mode), the chain crossings are timed in shift, `tdo` meets the TAP's share of the 10 ns shift TCK, the outline is fixed, the block routes with a 10% capacity reserve, no mutant survives, and the abstract leaves its pins and supply straps open.

Open: the routing margin aim was missed narrowly. With 10% of M2 to M7 held in reserve, between 2 and 13 gcell edges stay one track over the reserve (all within the real capacity) at bank 0's macro pin edges and in the centre (runs/08_routing_margin.rst).

RTL freeze is declared at commit 14d8710. Since then one RTL change was made, for a failing sign-off check: the reset bypass as kit cells (9247b82, crossings in runs/07_second_signoff.rst).

| target (specification) | measured | run, commit |
|---|---|---|
| core clock 1.1 GHz at SS, 5% OCV, 27 ps setup and 8 ps hold uncertainty | setup +34.5 ps (func, capture, mbist at SS), hold +4.6 ps (at FF) | runs/11_signoff.rst, 2a11cbf |
| every mode closes: func, shift at 10 ns, capture, mbist | all four at SS and FF; shift setup +0.79 ns, hold +8.4 ps | runs/11_signoff.rst, 2a11cbf |
| TAP budget 40% of TCK (8 ns at 20 ns, 4 ns in shift) | met in every mode | runs/11_signoff.rst, 2a11cbf |
| about 80,000 placed instances | 91,516 placed cells (70,135 synthesized) | runs/11_signoff.rst, 2a11cbf |
| 5:1 strip at 63% utilization, die at most 34,250 um2 | 405.27 x 84.51 um die (34,249 um2), 400.95 x 80.19 um core, 63.2% at the floorplan, 69.4% routed (cells, taps and macros over the core, flow/utilization.py) | runs/11_signoff.rst, 2a11cbf |
| SLVT at most 28% of cells | 9.8% | own check cell mix, 2a11cbf |
| hold buffers under 7% of cell area | 5.03% | own check cell mix, 2a11cbf |
| 24 scan chains within 2%, lockups at crossings | 708 to 709 flops (0.14%), 2 of 2 crossings with a lockup latch, shift through all 24 chains | own checks scan structure and scan shift, 2a11cbf |
| two predictions, verifications and updates per cycle | 2.0, 2.0, 2.0 | bench run workload, runs/11, 2a11cbf |
| prediction within 6 cycles, squash within 4 | 6 (5 when not a same-bank pair), 3 | bench, runs/11, 2a11cbf |
| MBIST of all 28 macros within 2,000 cycles, through the TAP on the routed netlist | 1,406 cycles, 28 of 28 pass (1,398 in the RTL bench) | own check MBIST, 2a11cbf |
| static IR drop at most 3% per rail at 1.25 times the workload's power | 1.46% (VDD) and 1.54% (VSS) at the workload's 97.5 mW, so 1.82% and 1.92% at 1.25 times, since static drop is linear in the load current | runs/11_signoff.rst, 2a11cbf |
| clean DRC and LVS | 0 DRC markers beyond the stock rules, LVS pass | runs/11_signoff.rst, 2a11cbf |
| coverage 90% of lines and branches | 99.8% and 99.5% | runs/11_signoff.rst, 2a11cbf |
| mutants | 100% of 30, 100% of 20 in control logic | runs/11_signoff.rst, 2a11cbf |
| routing margin (10% reserve on M2 to M7, no overflow) | 10% reserve, 13 gcell edges one track over it, detailed route clean | runs/08_routing_margin.rst, 2a11cbf |
| clock latency and skew at the port registers | clk mean 274 ps, skew 32 ps over all registers, 13 to 18 ps over each interface's port registers at SS (flow/scripts/clock_report.tcl) | doc/integration.rst, 2a11cbf |

The power and IR figures rest on the typical-only macro views and are estimates, and so are the timing figures of paths through the macros. The layout picture is the routed block of commit 2a11cbf.

## Releases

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

    make ci          # the test command: sign-off's function checks, the flow to a routed block, the early sign-off,
                     # equivalence of the final netlist, the floorplan and scan targets and the slack gate
    make final gds   # synthesis to the routed database and the GDS
    make views       # hand-off views: abstract LEF, Liberty per corner, netlist, SPEF, the SDC of each mode, chain order
    make check-views # the abstract and the timing models against the layout
    make signoff     # the whole sign-off run, the own checks, the views and their checks, outside CI
                     # (SIGNOFF_FLAGS=--record writes runs/signoff.csv, SIGNOFF_FLAGS=--release applies the release bars)
    make checks      # the own checks on the final netlist
    make pins utilization clock-report   # the integration figures of doc/integration.rst
    make model       # the protocol models, outside CI

Only a `signoff run signoff/coriander.toml` ending in SIGNOFF PASS signs the design off.
