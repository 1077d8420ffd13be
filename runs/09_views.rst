Hand-off views and their checks
===============================

The hand-off views are built from the final database by ``make views`` and held to the layout by ``make check-views``. They were first built by hand on the routed layout of commit 8021c8d, where the checks found the final stage's abstract unusable and showed how the timing models split the derates. Both targets were then run by make in a clean checkout of commit 2ced6ef, on the signed-off candidate layout that the flow had built there from synthesis on. The second run is recorded first.

Signed-off candidate layout of commit 2ced6ef
---------------------------------------------

The checkout was a clone of the repository at commit 026f991 with a build folder of its own, and the flow built the layout there. The first ``make views`` in it stopped at the typical model, because nothing had unpacked the typical kit libraries. Commit 2ced6ef makes them prerequisites of the timing models. The clone was then brought to it, and the run recorded here began by unpacking them. The two commits in between changed only that rule and runs/runs.csv, so the layout is the one that commit 2ced6ef builds. The four mode constraint files are those of the first run, written from the same layout and constraint files. The second run wrote the three models and the abstract, ran ``make check-views``, and measured the integration figures (``make pins``, ``make utilization`` and ``make clock-report``). mode_sdc.tcl left out the same 501 driving cells of the model constraints as on the earlier layout.

flow/scripts/abstract.tcl reported:

::

   abstract: 724 signal pins, supplies VDD VSS on M9
   abstract: M4 307 obstruction rectangles
   abstract: M5 572 obstruction rectangles
   abstract: M8 30 obstruction rectangles

M1 to M3, M6 and M7 have one rectangle each over the whole outline. The abstract check on it:

::

   PASS outline: SIZE 405.27 BY 84.51 um against the DIEAREA 405.27 by 84.51 um
   PASS pins/shapes: 724 signal pins with equal layers and rectangles
   PASS pins/clear: no obstruction overlaps any of the 726 pins
   PASS supply/VDD: 74 straps on M9 equal the pin shapes, and 1184 shapes of VDD there lie within them
   PASS supply/VSS: 75 straps on M9 equal the pin shapes, and 1200 shapes of VSS there lie within them
   PASS obstructions/M4: 687276 routed shapes covered by 307 obstructions
   PASS obstructions/M5: 493511 routed shapes covered by 572 obstructions
   PASS obstructions/M8: 3375 routed shapes covered by 30 obstructions
   PASS obstructions/cells: 171582 placed cells and macros lie within the obstructions of their layers
   ABSTRACT LEF PASS (726 pins, 4555930 routed shapes on M1 to M8, 171582 components)

The timing model check passed at all three corners:

::

   PASS arcs/late: 448 latest delays within tolerance, the largest difference -1.72 ps (ren_ready rise against the rising edge of clk)
   TIMING MODEL PASS (slow corner, 2408 flat figures of 724 ports)
   PASS arcs/early: 448 earliest delays within tolerance, the largest difference -1.14 ps (ren_ready rise against the rising edge of clk)
   TIMING MODEL PASS (fast corner, 2408 flat figures of 724 ports)
   PASS arcs/early: 448 earliest delays within tolerance, the largest difference -1.55 ps (ren_ready rise against the rising edge of clk)
   TIMING MODEL PASS (typical corner, 2856 flat figures of 724 ports)

At every corner 980 setup and 980 hold constraints were compared, and the setup figures of ``rst_n`` and ``reg_rst_n`` (3 at each corner) were left out. The largest differences of each kind were these, with the tolerance of 5 ps or 2% of the flat figure:

.. list-table:: Largest differences between model and flat timing on the layout of commit 2ced6ef (``make check-views``)
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
     - latest delay (ps)
     - earliest delay (ps)
   * - SS
     - +1.11 (``rob_id_1[4]`` rise)
     - +0.01 (``lsu_value_0[17]`` fall)
     - -1.72 (``ren_ready`` rise)
     - 
   * - FF
     - +0.70 (``rob_id_1[4]`` rise)
     - -0.01 (``lsu_value_0[36]`` fall)
     - 
     - -1.14 (``ren_ready`` rise)
   * - TT
     - +0.71 (``rob_id_1[4]`` rise)
     - +0.01 (``lsu_value_0[7]`` rise)
     - -1.14 (``ren_ready`` rise)
     - -1.55 (``ren_ready`` rise)

Every figure is against the rising edge of ``clk``. The longest delay at SS is now that of ``ren_ready``, 582.0 ps, and ``tdo`` takes 266.1 ps from the falling edge of ``tck``.

The log of the run gives no run times. The files' modification times put each mode's constraints at about 4 s, the fast and typical models at about 13 s each, the abstract under 1 s, the abstract check and the slow corner's flat timing together at 32 s, and each further corner's flat timing with the comparison of the corner before at about 6 s. Everything from the unpacked libraries to the last clock report took under two minutes.

.. list-table:: Views and checks on the two layouts
   :header-rows: 1

   * - figure
     - layout of 8021c8d (by hand)
     - layout of 2ced6ef (``make views``, ``make check-views``)
   * - pins, of them signal pins
     - 726, 724
     - 726, 724
   * - obstruction rectangles
     - 910 (303 on M4, 572 on M5, 30 on M8)
     - 914 (307 on M4, 572 on M5, 30 on M8)
   * - routed shapes covered on M1 to M8
     - 4,500,868
     - 4,555,930
   * - placed components
     - 167,428
     - 171,582
   * - largest difference at SS, FF, TT (ps)
     - 1.83, 1.10, 1.48
     - 1.72, 1.14, 1.55
   * - reset setup figures not compared at each corner
     - 8
     - 3
   * - verdict
     - ABSTRACT LEF PASS, TIMING MODEL PASS at all corners
     - ABSTRACT LEF PASS, TIMING MODEL PASS at all corners

Most pins moved along their edges between the two layouts, which changes how the obstructions of M4 and M5 are cut into rectangles.

Layout of commit 8021c8d
------------------------

The views were written by the router scripts of the ``views`` target, run by hand with four threads on 6_final.odb, 6_final.def and 6_final.spef of that run: mode_sdc.tcl for the four modes (3 to 4 s each), timing_model.tcl for the three corners (13 to 14 s each) and abstract.tcl (1 s), 56 s in all.

Abstract
~~~~~~~~

The final stage wrote the abstract with every layer in use blocked over the whole outline, the six implant layers, M8 and M9 included. Its obstructions lay over all 724 signal pins, and the M9 obstruction lay over the 149 supply straps that are the VDD and VSS pins, so a top could reach none of them. The abstract check on that file:

::

   FAIL pins/clear: an obstruction on M5 overlaps pin clk, which the top could then not reach
   FAIL supply/clear: the abstract has obstructions on M9, the layer of the supply pins
   FAIL pins/clear: 706 more failures of this rule
   ABSTRACT LEF FAIL (726 pins, 4500868 routed shapes on M1 to M8, 167428 components)

flow/scripts/abstract.tcl now writes the abstract from the final database. Each signal layer (M1 to M7) is blocked over the outline except where a pin of that layer lies, and each cut-out is widened along the edge by the layer's minimum spacing, so that the top can land a wire on the pin from outside. M8 is blocked where its 30 straps run, and the M9 straps of VDD and VSS are the supply pins. The implant layers are left out.

.. list-table::
   :header-rows: 1

   * - abstract
     - obstruction layers
     - obstruction rectangles
     - pins under an obstruction
     - supply pins on M9
   * - final stage, every layer blocked
     - 15 (6 implants, M1 to M9)
     - 15
     - 726 of 726
     - 149, all blocked
   * - abstract.tcl
     - 8 (M1 to M8)
     - 910 (303 on M4, 572 on M5, 30 on M8)
     - 0 of 726
     - 149, clear

The check on the new abstract passed in 30 to 34 s and 181 MB. Its reading of the DEF was compared once with the database. For six nets (a clock net under its non-default rule, pin nets on M4 and M5, one signal net) and for VDD and VSS, every wire, special wire and via position that it derived from 6_final.def equalled the shapes that the router holds in 6_final.odb (126 and 277,550 shapes). The abstract also reads into OpenROAD as one block of 726 pins and 910 obstructions.

Timing models
~~~~~~~~~~~~~

The models were already written in one session per corner from constraints without driving cells, and the rebuilt models are byte for byte those of the run. mode_sdc.tcl now drops set_driving_cell as whole commands, continuation lines included, and reports the count (501), and timing_model.tcl stops on model constraints that still hold one. A slow model written with the 501 driving cells came out identical apart from its header. A fast model written with both corners loaded differed only in the minimum_period of the three clocks, which took the slow corner's values (875.2 ps against 660.9 ps on ``clk``). ``check-timing-model`` does not read minimum_period, so neither variant fails it.

flow/scripts/port_timing.tcl times the block flat at each corner with the model constraints and writes the figures that the model should hold. The first comparison took every figure with the constraints' derates and failed every output delay at SS:

::

   FAIL arcs/late: lsu_squash[0] fall against the rising edge of clk: latest delay 412.4 ps in the model and 433.1 ps in flat timing (-20.7 ps, tolerance 8.7 ps)
   FAIL arcs/late: 428 more failures of this rule
   TIMING MODEL FAIL (slow corner, 2408 flat figures of 724 ports)

All 448 latest delays at SS were exactly 1/1.05 of the flat figures, and the earliest at FF exactly 1/0.95, while the setup and hold constraints agreed within 0.9 ps. The model therefore holds its setup and hold constraints with the block's derates and its delays without them. A top derates the delay arcs of a model as it derates every cell, and derates no setup or hold arc, so with the same 5% at the top both kinds reach the flat figures once. port_timing.tcl follows that split, with the derates of the constraints on the input constraints and none on the output delays. The integrator must therefore apply the block's derates to the model's delay arcs and none to its checks.

The setup figures of ``rst_n`` and ``reg_rst_n`` are not compared. Their paths run under the set_max_delay of the asynchronous resets, which leaves out the clock arrival at the register, and the model subtracts that arrival (436.0 ps in the model against 678.0 ps flat for ``rst_n`` on ``clk`` at SS). No model can hold that exception. Hold is false on these paths.

The comparison is made at zero slew on the inputs and the clock pins, which is the first index of every table, and at the interface load of 10 fF on the outputs. The constraints are therefore read on a table point, and only the delays are interpolated, between load points that lie between 2.88 and 46.08 fF around 10 fF. Timed flat at 2.88 and 46.08 fF, the straight line between the two misses the delay at 10 fF by at most 1.4 ps at SS, and the largest difference that the check found was 1.8 ps. The tolerance is 5 ps or 2% of the flat figure, whichever is larger. The 2% keeps the same relative room on the longest delays (``ren_ready`` at 637.7 ps and ``tdo`` at 599.2 ps at SS on that layout).

.. list-table::
   :header-rows: 1

   * - corner
     - setup constraints
     - hold constraints
     - latest delays
     - earliest delays
     - largest difference (ps)
     - run time (s)
   * - SS
     - 980
     - 980
     - 448
     - 
     - 1.83 (late, ``prd_value_0[49]``)
     - 8.1
   * - FF
     - 980
     - 980
     - 
     - 448
     - 1.10 (early, ``prd_value_0[49]``)
     - 6.6
   * - TT
     - 980
     - 980
     - 448
     - 448
     - 1.48 (early, ``prd_value_0[49]``)
     - 6.4

All three corners passed, with 8 setup figures of the two resets not compared at each.

Planted faults
--------------

The fault scripts ran on the views of the layout of commit 8021c8d and were not run again on the layout of commit 2ced6ef. tests/cases/abstract_lef_faults.sh caught all six of its faults in about 2.5 minutes: a pin moved by 0.1 um, a pin left out, the M3 obstruction taken out, a VDD strap missing from the pin, a pin turned by 90 degrees in the DEF, and a DEF cut off before its nets. tests/cases/timing_model_faults.sh caught all five of its faults in 28 s, each with the flat timing taken again: a setup constraint 20 ps short, a hold arc taken out, the fast model handed over as the slow one, a model cut off halfway, and no routed database to time.

Not checked
-----------

The checks leave out the models' combinational arcs (from ``rst_n`` and ``reg_rst_n`` to ``ren_ready``, ``tdo``, ``reg_ack`` and ``reg_rdata``), their minimum_period, min_pulse_width and clock tree arcs, their pin capacitances and transition limits, and the reset setup figures above. Each model session warned that exceptions given with -through or -to are not carried into the model. The mode constraints, the GDS, the netlist, the SPEF and the chain order are handed over as the run wrote them and are not checked here. No top has yet placed or routed the abstract. The drop from 8 to 3 uncompared reset figures between the two layouts was not traced. On the layout of commit 8021c8d the mode constraints were written with the current constraint files, in which the TAP budget in shift is 4 ns, while the run's own shift view had 8 ns there.
