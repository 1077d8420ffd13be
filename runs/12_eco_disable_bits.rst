Run 12: the component disable ECO
=================================

Release 1.1 adds the component disable bits as a functional ECO on the final database of release 1.0 (commit 2a11cbf). The patched RTL is synthesized on its own, eco/cones.py derives the edits from the release and patched netlists, and eco/eco.tcl applies them to the 1.0 database with every release cell locked. The first forms of the patch missed setup by 80 to 480 ps in bank 0, and the ECO closed once the patch reused the release allocation selects and the new cells were placed by the router's incremental placer. The figures below are the flow's own timing at the end of the ECO stage (SS and FF, extracted wires), one trial at a time, all at eight threads.

Cause
-----

The allocation target of a lookup (the component that a mispredicted load allocates into) is chosen in lookup cycle 2, after the tag compare, and feeds the selects of 46 snapshot bits per bank. In release 1.0 these paths had 50 to 135 ps of slack. The first patch replaced every register whose next value changed with the patched netlist's fan-in cone, cut where a patched net equals a release net. That brought in the whole target logic and the 46 selects behind it (422 cells), and placed them in the space that the sweep had freed, across bank 0 between x = 97 and 230 um. The worst path then ran from a tag macro through the release compare and 14 new cells, several of them driving 15 to 60 fF of wire:

::

     526.09 ^ g_bank[0].bank.g_component[5].tag_ram.macro/rdata_out[24]
     697.04 v eco_29/Y (OR2x2_ASAP7_75t_SL)      16.19 fF
     ...
    1411.60 ^ eco_241/Y (OR3x1_ASAP7_75t_L)
    1419.09 ^ g_bank[0].bank.result_snap[92]$_DFF_P_/D
                               -310.4   slack (VIOLATED)

A second cause was the disable register itself: one register in the register port fed the valid gates of both banks, 200 um apart, through six buffers, and arrived after the macros' read data.

Fixes
-----

* The allocation target is written in the RTL as a choice among precomputed targets, one for each possible provider, from usefulness and the disable bits alone (eco/rtl.patch). Only the provider select follows the tag compare.
* Each bank keeps its own copy of the disable bits, one cycle behind ``CONTROL``. The specification states the cycle.
* The target one-hot is a net of its own in both netlists. eco/cones.py now drives each release target net from the patched target logic, so that the release selects behind it stay where they are, and brings in endpoint cones only for what still differs. The patch fell from 428 to 269 cells and from 382 to 81 removed cells.
* The new cells are placed first at the mean of their connections (an endpoint's new driver where its old driver stood), then by the router's incremental timing-driven placement among the locked cells.
* A second repair runs on the extracted wires of the first route. The post-route miss of the first round (-30.9 ps, 37 endpoints) was wire that the estimates had not seen.
* Hold repair pads only the ends that miss the margin. The first version padded 353 release ends that met it narrowly, with 439 buffers.
* Each new register takes the nearest leaf of its neighbour's clock branch, and joins the scan chain of its nearest release register on that branch. The first version found the branch by its root port without naming the port, so one register was clocked from ``reg_clk``, which the crossing check reported.
* The edit list braces every name. Unbraced, the new registers lost the backslashes of their escaped names, and sign-off read 70 nets of the DEF as partly unconnected (parasitics check) and a scan hop into ``write_sched.tag_addr[2][1]`` 7.7 ps short of hold.

Equivalence
-----------

With timing met, sign-off's equiv and rtl checks (``--only equiv,rtl``) found 47 registers of bank 0 whose next state differed: every allocation field except the decay and valid marks. The equivalence checker, run on the final and the patched synthesized netlists with registers paired, gave 16 counterexamples. In one of them three components are disabled, no load hits and the target's usefulness bit differs:

::

    fail registers: 47 of 17017 registers' next states differ from the synthesised netlist:
      g_bank[0].bank.result_snap[47], g_bank[0].bank.result_snap[48], ... and 42 more

The patch had matched a net of the patched netlist (a partial tag compare, ``g_bank[0].bank._1603_``) to a different partial compare of the release netlist (``_1815_``), because its patterns stored either the lookup's tag or random bits in a tag macro, and never a tag that was one bit off. Both compares agreed on every such pattern. The patterns now also store the tag with one bit flipped, and draw the other sources at densities of 1/2, 1/8 and 7/8. The wrong match is then refused, and the patch agrees with all 16 counterexamples and with six further seeds of its own check.

.. list-table::
   :header-rows: 1

   * - trial
     - patch cells
     - setup WNS at SS after placement (ps)
     - setup WNS at SS at the end (ps)
   * - endpoint cones, placed by connection, every cell free to change
     - 428
     - -709
     - -82, with 1,609 repair buffers (907 for hold)
   * - the same, release cells locked and kept
     - 428
     - -1,613
     - -137
   * - target for each provider in the RTL
     - 463
     - not recorded
     - -178
   * - and nearest clock leaf, endpoint drivers where the old ones stood
     - 463
     - -3,377
     - -482
   * - bank copies of the bits
     - 545
     - -391
     - -310
   * - and the router's incremental placement
     - 545
     - 0
     - -38
   * - target nets driven anew, incremental placement
     - 287
     - -15
     - -31
   * - and a second repair on the extracted wires
     - 287
     - -15
     - 0 (439 hold buffers)
   * - and hold repair of the missing ends alone
     - 287
     - -15
     - 0 (5 hold buffers)

The patch cells count the 18 new registers from the bank copies on.

Result
------

The final form of the ECO adds 251 logic cells and 18 registers to the release database and removes 81 cells, and its two repair rounds add buffers and resize cells. Sign-off's frozen check counts 675 cells added (the repair's cells included) against the goal of 1,000, 81 removed, none moved or resized, and 3,729 nets routed again. Detailed routing ended with no violation in both rounds. From ``eco/eco.tcl``'s log and the own and sign-off checks on this layout, which the whole sign-off run of commit f714c4f rebuilt byte for byte (runs/13_signoff_1_1.rst):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1 (ECO)
   * - setup WNS at SS, sign-off (ps)
     - +34.5
     - +18.4
   * - hold WNS at FF, sign-off (ps)
     - +4.6
     - +5.1
   * - cells (flow count, fill excluded)
     - 90,738
     - 91,332
   * - cell area (um2)
     - 14,421.9
     - 14,467.8
   * - hold buffers (% of cell area)
     - 5.05
     - 5.05
   * - SLVT (% of cells)
     - 9.92
     - 9.98
   * - utilization (flow/utilization.py)
     - 69.42%
     - 69.57%
   * - scan chain lengths
     - 708 to 709
     - 708 to 714 (0.84%)

The sign-off figures are those of ``signoff run signoff/coriander_eco.toml --only parasitics,slack`` on the working build of the same commit, whose final DEF equals the clean run's. The frozen, structure, crossings, equiv and rtl checks passed in runs of the same kind before the clean run. Not checked in these runs: the trials before the last were judged by the flow's timing alone, and their sign-off timing was not taken.
