Scan stitching, macro clocks and hold buffers
=============================================

The placed block of run 02 was stitched into 24 chains and given its clock trees. Stitching took 12 s and the clock tree stage with its repair under a minute, on 8 threads.

Stitching
---------

The 16,993 scan flops form 24 chains of 708 or 709, with two lockup latches, both on chain 11, which carries the 179 flops of ``tck`` and ``reg_clk`` at its head. The shift wires add up to about 30 mm, 1.75 um a hop. The new SI loads slowed the flops on the late paths, so placed timing went from -38.0 ps (TNS -158 ps) to -46.5 ps (TNS -318 ps), mostly on the value plus stride add of ``predict``. A setup repair in the scan stage brought it back to 0 in 11 s, so that the stage hands on the timing it received.

Macro clock pins
----------------

The first tree disconnected the macros' clock pins, built the register tree and then gave each macro a ``BUFx12f`` driven from the net above the nearest ungated register leaf. That net already carried 107 fF at a slew of 132 ps, and the macro buffer took 104 ps to drive its 50 fF, so the macros were clocked late:

::

   clkbuf_4_0__f_clk/Y (BUFx12f_ASAP7_75t_L)      82.79  272.64
   clock_macro_buffer_10/Y (BUFx12f_ASAP7_75t_L) 103.52  376.16
   g_bank[0].bank.g_component[3].tag_ram.macro/rclk 4.45  380.61

against a register mean of 346 ps at SS. Every macro input then missed its 50 ps hold check, and hold repair stopped at its cap of 16,968 buffers with hold still failing. The tree builder, given the macros' clock pins as sinks, balances them with the registers: their arrivals came out at 339 to 352 ps at SS and 216 to 227 ps at FF, inside the registers' 336 to 358 ps and 209 to 232 ps. The macros now stay on the tree.

Hold buffers and chain order
----------------------------

With the macros on the tree, hold repair at a 10 ps margin still took 8.25% of the cell area, over the specification's 7%. At the fast corner 10,009 ends were under the margin, and counted at 0 ps margin they were:

.. list-table::
   :header-rows: 1

   * - ends missing hold at FF
     - count
   * - SI of a flop fed by a flop on another leaf of the tree
     - 2,768
   * - SI of a flop fed by a flop on the same leaf
     - 0
   * - inputs from ports
     - 469
   * - macro inputs
     - 409

A shift path within a leaf keeps its whole clock path in common and passes with about 17 ps. One between leaves gets the leaves' difference and 5% derates on their separate branches, and its single wire between QN and SI has no delay to set against them. The chains in placement order changed leaf 11,240 times. The clock tree stage now regroups each chain's core clock part by leaf, in the leaves' order along the chain, which cut the changes to 3,814.

.. list-table::
   :header-rows: 1

   * - tree
     - hold buffers
     - share of cell area
     - cell area (um2)
     - worst hold after repair (ps)
   * - macros hung by hand, placement order
     - 16,968 (cap reached)
     - 9.30%
     - 14,789
     - -1.3
   * - macros on the tree, placement order
     - 14,886
     - 8.25%
     - 14,693
     - 9.6
   * - macros on the tree, chains regrouped by leaf
     - 7,311
     - 4.32%
     - 14,080
     - 10.0

Setup was met at both corners after each repair.

Not checked
-----------

The shift itself was not simulated here; the chain order file is traced from each stage's netlist for the project's shift check. Hold of the crossings between ``tck``, ``reg_clk`` and ``clk`` through the lockup latches is not timed, because the constraints leave hold between these clocks out.
