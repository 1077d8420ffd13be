Allocation disable by metal ECO (release 1.4)
=============================================

Release 1.4 adds ``CONTROL`` bit 14, allocation disable, to the final database of release 1.3 in metal and vias alone, through 7 of its 506 spare cells. The edit list comes from eco/metal_edits.py (``make metal-edits``), the stage is eco/metal.tcl with its settings in eco/metal.mk, and the method is described in doc/layout.rst (Allocation disable by metal ECO). The figures below come from the stage's log, the own checks and a whole sign-off run of the 1.4 layout on the working build of commit 7d1ab29 (``signoff run signoff/coriander_metal.toml``), whose testbench patch was not yet final. That run passed every check but ``record``, which had no row for the new configuration yet. The clean run of the release is runs/19_signoff_1_4.rst.

Edit list
---------

The 1.4 RTL was synthesized on its own (70,407 cells) and compared with 1.3's final netlist by simulation, registers paired by name. Four endpoints differ: the new register ``reg_port.alloc_disable``, ``reg_port.core_rdata[14]`` (the read-back) and ``stage3_alloc`` of both trainer lanes. ``make metal-edits`` wrote this list (build/coriander_metal/edits.txt), and the patched 1.3 netlist agreed with the 1.4 netlist at every endpoint on four further seeds.

::

   # register reg_port.alloc_disable is spare_x394_y016_flop; its QN (metal_reg_port_alloc_disable_n) is the register inverted
   # reg_port.alloc_disable next state = ao22(reg_port._0102_, eco_net_240, eco_net_239, state) on spare_x394_y016_ao22
   # reg_port.core_rdata[14]: reg_port._0163_ -> ao22[x, !s, x, !state] on spare_x388_y042_ao22, 1 load moved to metal_reg_port_core_rdata_14_d
   # trainer.gen_lane[0].stage3_alloc: trainer._12148_ -> and2[x, !state] on spare_x203_y043_and2, 1 load moved to metal_trainer_gen_lane_0_stage3_alloc_d
   # trainer.gen_lane[1].stage3_alloc: trainer._12032_ -> and2[x, !state] on spare_x208_y063_and2, 1 load moved to metal_trainer_gen_lane_1_stage3_alloc_d
   # spare_x295_y043_buf drives 2 loads of metal_reg_port_alloc_disable_n from 102 um on
   # spare_x394_y016_flop clocked from clknet_leaf_174_clk, the leaf of the nearest ordinary register verify.squash_count[12]
   # spare_x394_y016_flop spliced into chain 4 after verify.squash_count[12] and before reg_port.predict_enable
   spare spare_x203_y043_and2 and2 trainer.gen_lane[0].stage3_alloc
   spare spare_x208_y063_and2 and2 trainer.gen_lane[1].stage3_alloc
   spare spare_x295_y043_buf buf reg_port.alloc_disable_far_loads
   spare spare_x388_y042_ao22 ao22 reg_port.core_rdata[14]
   spare spare_x394_y016_ao22 ao22 reg_port.alloc_disable
   spare spare_x394_y016_flop flop reg_port.alloc_disable
   spare spare_x394_y016_inv inv reg_port.alloc_disable
   pin spare_x394_y016_flop QN - metal_reg_port_alloc_disable_n
   pin spare_x394_y016_ao22 A1 spare_x394_y016_tielo reg_port._0102_
   pin spare_x394_y016_ao22 A2 spare_x394_y016_tielo eco_net_240
   pin spare_x394_y016_ao22 B1 spare_x394_y016_tielo eco_net_239
   pin spare_x394_y016_inv A spare_x394_y016_tielo metal_reg_port_alloc_disable_n
   pin spare_x394_y016_inv Y - metal_spare_x394_y016_inv_y
   pin spare_x394_y016_ao22 B2 spare_x394_y016_tielo metal_spare_x394_y016_inv_y
   pin spare_x394_y016_ao22 Y - metal_spare_x394_y016_flop_d
   pin spare_x394_y016_flop D spare_x394_y016_tielo metal_spare_x394_y016_flop_d
   pin reg_port._0539_ A reg_port._0163_ metal_reg_port_core_rdata_14_d
   pin spare_x388_y042_ao22 A1 spare_x388_y042_tielo reg_port._0163_
   pin spare_x388_y042_ao22 A2 spare_x388_y042_tielo reg_port._0283_
   pin spare_x388_y042_ao22 B1 spare_x388_y042_tielo reg_port._0163_
   pin spare_x388_y042_ao22 B2 spare_x388_y042_tielo metal_reg_port_alloc_disable_n
   pin spare_x388_y042_ao22 Y - metal_reg_port_core_rdata_14_d
   pin trainer.gen_lane[0].stage3_alloc$_SDFF_PP0_ D trainer._12148_ metal_trainer_gen_lane_0_stage3_alloc_d
   pin spare_x203_y043_and2 A spare_x203_y043_tielo trainer._12148_
   pin spare_x203_y043_and2 B spare_x203_y043_tielo metal_spare_x295_y043_buf_y
   pin spare_x203_y043_and2 Y - metal_trainer_gen_lane_0_stage3_alloc_d
   pin trainer.gen_lane[1].stage3_alloc$_SDFF_PP0_ D trainer._12032_ metal_trainer_gen_lane_1_stage3_alloc_d
   pin spare_x208_y063_and2 A spare_x208_y063_tielo trainer._12032_
   pin spare_x208_y063_and2 B spare_x208_y063_tielo metal_spare_x295_y043_buf_y
   pin spare_x208_y063_and2 Y - metal_trainer_gen_lane_1_stage3_alloc_d
   pin spare_x295_y043_buf A spare_x295_y043_tielo metal_reg_port_alloc_disable_n
   pin spare_x295_y043_buf Y - metal_spare_x295_y043_buf_y
   pin spare_x394_y016_flop CLK spare_x394_y016_tielo clknet_leaf_174_clk
   pin spare_x394_y016_flop SI spare_x394_y016_tielo _00206_
   pin spare_x394_y016_flop SE spare_x394_y016_tielo net5934
   pin reg_port.predict_enable$_SDFFE_PP1P_ SI _00206_ metal_reg_port_alloc_disable_n

In words: the new register is the scan flop of group x394_y016, beside the register port. Its next state is one AO22 over the load term (``eco_net_240``) and hold term (``eco_net_239``) that the ``CONTROL`` write already forms for bit 13, ``held_wdata[14]`` (``reg_port._0102_``), and the register's own value through the group's inverter. Its inverted output gates each lane's allocation request with an AND2 near the trainer, through a buffer halfway, and joins the read data of ``core_rdata[14]`` with an AO22 that also takes the inverted ``CONTROL`` address decode (``reg_port._0283_``), which the release netlist has. A function ``ao22[x, !s, x, !state]`` is x and not (s and the register): the read data net before its inverter is low when the bit is set and ``CONTROL`` is read.

Gating points
-------------

.. list-table::
   :header-rows: 1

   * - point
     - why there
     - setup at SS before (1.3 sign-off)
     - spare, distance
   * - input of ``stage3_alloc``, lane 0
     - one register per lane decides both allocation and decay; the bit is read in update cycle 2, as specified
     - +329.8 ps
     - AND2 of x203_y043, 5 um
   * - input of ``stage3_alloc``, lane 1
     - as lane 0
     - +327.3 ps
     - AND2 of x208_y063, 21 um (x203_y043's is taken)
   * - read data of ``core_rdata[14]``, before its inverter
     - the only cone that the read-back changes; the decode's complement exists
     - +214.2 ps
     - AO22 of x388_y042, 20 um
   * - the register, its next state
     - beside the ``CONTROL`` write terms and bit 13's register
     - new
     - flop, AO22 and inverter of x394_y016, 11 um

A detour of 35 um through an x2 spare costs about 37 ps at SS (doc/layout.rst, Spare cells and clock repair), so every point had several times its cost in slack. Gating the snapshot's target valid bit instead would apply the bit at lookup, and gating the write requests would need a gate for each request of a lane.

.. image:: metal_map_1_4.png

The picture (``make metal-map``) shows the used spares in orange, labelled with what each became, the unused spares in green, the new nets in yellow, the nets that gained or lost a pin in cyan and the clock leaf in a thin line, over the logic in blue and the macros in grey. The long yellow wire runs 190 um from the register at the east end through the buffer at x = 296 um to the two AND2s at the trainer.

Stage
-----

The stage found every pin on the net that the list names, moved 29 pins, and routed 22 nets again: the 7 new nets, the 10 release nets that gained or lost a pin (``_00206_``, ``eco_net_239``, ``eco_net_240``, ``net5934``, ``reg_port._0102_``, ``reg_port._0163_``, ``reg_port._0283_``, ``trainer._12032_``, ``trainer._12148_`` and the clock leaf ``clknet_leaf_174_clk``) and the 5 tie nets. The detailed router started with 141 violations and ended with 0 after its first optimization round. The cell count (91,797) and every cell's master, place and orientation were the same after the edit. Sign-off counts 163 nets rerouted, since the router also moved the wires of neighbours of the changed nets.

Touched paths, sign-off's slack before (1.3, runs/17_signoff_1_3.rst) and after (the run above), the least over the modes (``make metal-touched-endpoints``, flow/touched_endpoints.py):

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup at SS, 1.3
     - setup at SS, 1.4
     - hold at FF, 1.3
     - hold at FF, 1.4
   * - ``trainer.gen_lane[0].stage3_alloc`` D
     - +329.8 ps
     - +289.8 ps
     - +53.9 ps
     - +71.3 ps
   * - ``trainer.gen_lane[1].stage3_alloc`` D
     - +327.3 ps
     - +268.7 ps
     - +59.8 ps
     - +86.0 ps
   * - ``reg_port.core_rdata[14]`` D
     - +214.2 ps
     - +215.3 ps
     - +52.0 ps
     - +52.1 ps
   * - the new register (``spare_x394_y016_flop``) D
     - 
     - +269.0 ps
     - 
     - +75.5 ps
   * - the new register, SI
     - 
     - +738.2 ps
     - 
     - +31.4 ps
   * - ``reg_port.predict_enable`` SI (next on chain 4)
     - +740.8 ps
     - +669.0 ps
     - +30.5 ps
     - +55.7 ps

``make metal-touched-paths`` gives the same comparison on the flow's own extraction for every net that the list changed (build/coriander_metal/reports/touched_paths.tsv). The read-back's data net ``reg_port._0163_`` went from +368.0 to +259.5 ps at SS there, and the nets that gained a spare input lost up to 26 ps (``eco_net_240``, +263.1 to +237.1 ps). None is near the worst paths of the block.

Worst paths at sign-off, both unchanged from 1.3: setup at SS +20.0 ps, a bank 1 tag macro to ``g_bank[1].bank.result_snap[80]`` in func, capture and mbist; hold at FF +6.3 ps, a shift path into the scan input of ``g_bank[0].bank.disabled[1]`` in every mode. Shift setup is +0.73 ns. Of the 37,461 setup endpoints at SS (two more than 1.3, the new register's D and SI), 1 lies within 25 ps of zero and 1,068 within 50 ps (1.3: 1 and 1,060; flow/slack_gap.py's reader on sign-off's tables).

Clock and scan
--------------

The new register hangs on ``clknet_leaf_174_clk``, the leaf of its nearest ordinary register. ``make clock-report`` on the 1.4 layout gives it 268.9 ps at SS, 5.3 ps before the mean of the 16,835 ``clk`` registers, whose skew stays 32.1 ps; sign-off gives 28.5 ps of skew and the port registers within 12.8 ps of the mean, as for 1.3. It sits on chain 4 between ``verify.squash_count[12]`` and ``reg_port.predict_enable``, and the chains hold 708 to 714 flops (0.84%). The chain order file of the final stage lists it.

Checks
------

- Own checks on the 1.4 netlist and DEF (``make metal-checks``): scan shift through all 24 chains (17,012 flops), the four-state reset check on the 1.4 RTL and netlist, MBIST through the TAP with 28 of 28 macros passing, the cell mix (SLVT 1.7%, hold buffers 5.01% of cell area) and the scan structure, the 45 unused spare flops off every chain.
- Spare cells (``make metal-check-spares``): the 7 used spares wired as the list says, the other 499 as release 1.3 left them. What the next fix has left: 41 full groups; in the five used groups, x203_y043 and x208_y063 lack only the AND2, x295_y043 the buffer, x388_y042 the AO22, and x394_y016 the flop, AO22 and inverter. The farthest logic cell from a full group is now ``scan_in_buffer_0`` at 61.99 um, and 1,189 of 92,122 logic cells are more than 35 um from one.
- Equivalence (``make metal-equivalence``): the 1.4 final netlist with the used spare flop taken out and its output tied so that bit 14 reads 0, unused spares left out, against 1.3's without its spares, registers paired, ``scan_en`` and ``test_mode`` held at 0: EQUIVALENT in 2.6 s (17,163 registers paired, 72,783 compare points).
- Sign-off's equiv (against the 1.4 synthesized netlist) and rtl (against the 1.4 RTL) passed: the new register, named ``spare_x394_y016_flop`` in the layout and ``reg_port.alloc_disable`` in the RTL, was matched without a setting. frozen passed with the flop as its only exception (a new clock tree sink), and cells_added, cells_removed, cells_moved and cells_resized were all 0.
- Routing margin (``make metal-routing-margin``, every signal net of each final database routed again in guides with the 10% reserve): 26 gcell edges over the reserve on 1.3 and 20 on 1.4. The change adds 22 short nets and one long one, so the difference is the global router's spread between runs, not room gained.
- Leakage of the standard cells at SS (``make metal-leakage-report``) and the views of the 1.4 layout with both view checks and the integration notes check are recorded with the clean run.

What failed or went unchecked
-----------------------------

- The first stage run stopped at the first pin connection: the spares and their tie nets are dont-touch in the database, which forbids a connection. The stage now lifts dont-touch for the edit and sets it again.
- The first form of the edit list took the rectification's second input only from the cone of the changed register, where the ``CONTROL`` decode does not appear, and found no form for ``core_rdata[14]``. It now also offers the release nets that the new netlist's cone meets.
- The edit list's functions are found by simulation on random, near-miss and sparse patterns; they rest on the equivalence run and on sign-off's equiv and rtl checks for proof.
- Timing of the stage itself is the flow's, with both corners in one session; the figures above are sign-off's.
- After this fix, 1,189 logic cells are more than 35 um from a full group. A later fix there takes a partly used group's free cells or accepts a longer detour.
