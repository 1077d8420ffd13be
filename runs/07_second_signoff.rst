Second whole sign-off run
=========================

The whole sign-off command was run again with ``--record`` on the layout rebuilt after run 06 (commit 8021c8d): the configuration and BIST-mode constraints of the fixes in run 06, and the scan stage that keeps its port buffers through repair.

::

   PASS  lock, size, placement, structure, design, grid, bench, macros, coverage, equiv, mutants,
         rtl, lvs, gatesim, drc, power, routing, parasitics, electrical, corners, ir
   OPEN  slack        81 of 84 items passed
         fail output_setup/shift/SS: -3.1739 ns, tap.tdo_falling$_SDFF_NP0_/QN to tdo (pending)
   FAIL  crossings    14 of 15 items passed
         fail reset/rst_n: reg_rst_n to reg_port.ack: stage 1 of 2 (reg_port.ack) must feed one
         flip-flop of its own clock and nothing else, and feeds reg_ack, reg_port.ack, ...

Structure, electrical and the unlisted crossings of run 06 now pass. Every port is buffered.

The reset crossing is new. This synthesis built each reset synchronizer's test-mode bypass (``test_mode ? rst_in_n : synced``) as one OA222 with the consensus term ``!rst_in_n & !synced`` beside the two selected terms (``reg_reset_sync`` drives ``_19346_`` in the netlist). That term is redundant in logic, but it joins the raw reset pin to the synchronous resets of the whole domain whatever ``test_mode`` holds, so the structural search sees the raw reset reach thousands of flops. The layout of run 06 had passed the same check in the functional mode. The fix is to keep the bypass as a plain mux cell through synthesis and repair, which needs a new synthesis and layout and was not made in this run. The item stands in signoff/pending.

The run took 43 minutes and ended in SIGNOFF FAIL with 26 checks passed: sdc, constrained, exceptions, clocks and goals passed after the audits, and the record wrote 20 figures to runs/signoff.csv. Setup met by +20.1 ps at SS in the functional, capture and BIST modes, hold by +7.4 ps at FF in every mode, the IR drop was 1.48% at 97.8 mW, coverage 99.8% of lines and 99.5% of branches, and the mutant draw was caught entirely (85% in control logic). The own checks passed on the same final netlist and DEF.
