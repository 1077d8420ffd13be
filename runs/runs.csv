run,record,stage reached,setup WNS at SS (ps),setup TNS at SS (ps),hold WNS at FF (ps),overflow (gcell edges),router violations,cell area (um2),hold buffers (% of cell area),SLVT (% of cells),note
placement,02_floorplan_and_placement.rst,place,-38.0,-158,,0,0,13142,0.00,,ideal clocks; trial detailed route clean
macros hung by hand,03_scan_and_clock_tree.rst,cts,0.0,0,-1.3,,,14789,9.30,5.8,macro clocks 35 ps late; hold repair stopped at its buffer cap
macros on the tree,03_scan_and_clock_tree.rst,cts,0.0,0,0.0,,,14693,8.25,6.9,chains in placement order; 11240 changes of clock leaf
chains regrouped by leaf,03_scan_and_clock_tree.rst,cts,0.0,0,0.0,,,14080,4.32,6.4,3814 changes of clock leaf
capacity cut 25%,04_routing.rst,groute,-15.2,-38,0.0,11472,,14282,4.44,11.2,global route gave up after 24 rounds
full capacity,04_routing.rst,final,0.0,0,0.0,0,0,14309,5.34,8.4,sign-off timing: clk setup +4.9 ps and hold +7.3 ps; tdo in shift -3189 ps; 312 ports without buffer
port buffers,05_signoff_timing.rst,eco,0.0,0,0.0,0,0,14198,4.77,7.3,buffer_ports in the scan stage
new netlist cap 35%,04_routing.rst,route,-89.4,-2176,0.0,81,4072,14198,4.25,11.4,router stopped after 7.5 min
bank logic fenced,04_routing.rst,groute,-202.0,-3834,,12552,,,,,placed timing; global route only
cap 40%,04_routing.rst,groute,,,,0,,,,,global route only
cap 25%,04_routing.rst,groute,-35.1,-202,,0,,,,,placed timing; global route only
cap 30%,04_routing.rst,final,0.0,0,0.0,0,0,14081,4.19,7.55,placed -40.4 ps; detailed route 160 s; whole sign-off: scan_in[10] without buffer; tdo in shift
scan port buffers kept,05_signoff_timing.rst,final,0.0,0,0.0,0,0,14138,4.05,8.12,detailed route 177 s; synthesis to GDS 6.8 min
whole sign-off d2a8a4d,06_whole_signoff.rst,signoff,12.4,0,5.6,0,0,14115,4.19,7.55,SIGNOFF FAIL: structure crossings electrical sdc record; slack open (tdo in shift)
whole sign-off 8021c8d,07_second_signoff.rst,signoff,20.1,0,7.4,0,0,14171,4.04,8.0,SIGNOFF FAIL: crossings (reset bypass consensus term); slack open (tdo in shift)
reserve 0 baseline,08_routing_margin.rst,groute,0.0,0,0.0,0,,14443,5.03,9.96,placed -44.2 ps; 31.7% of the die above capacity; first route -5.3 ps
reserve 10%,08_routing_margin.rst,groute,0.0,0,0.0,9,,14472,5.12,10.69,12 edges on the first route; 30.9% above capacity
M6 straps 0.160 um,08_routing_margin.rst,groute,0.0,0,0.0,20,,14474,4.91,7.93,placed -46.0 ps; 8 edges first route; 34 after incremental routes; placed IR 1.25/1.43%
placer keeps the reserve,08_routing_margin.rst,groute,0.0,0,0.0,13,,14387,4.92,9.13,placed -32.2 ps; 9 edges first route; 4 after incremental routes; 28.5% above capacity
M6 pitch 10.8 um,08_routing_margin.rst,groute,0.0,0,0.0,8,,14374,4.48,5.08,placed -30.7 ps; 24.7% above capacity; placed IR 2.03/1.92%; rejected for IR
reserve 10% production,08_routing_margin.rst,final,0.0,0,0.0,13,0,14422,5.05,9.92,one track over the reserve on 13 edges; detailed route 65 s
whole sign-off 2ced6ef,10_third_signoff.rst,signoff,34.5,0,4.6,13,0,14456,5.03,9.8,SIGNOFF FAIL: constrained (shift crossings into scan D pins unbounded); all else passed
whole sign-off 2a11cbf,11_signoff.rst,signoff,34.5,0,4.6,13,0,14456,5.03,9.8,SIGNOFF PASS: 28 checks; own checks and view checks pass
release run 2a11cbf,11_signoff.rst,signoff,34.5,0,4.6,13,0,14456,5.03,9.8,SIGNOFF PASS with --release: 29 checks; record 22 of 22
ECO endpoint cones,12_eco_disable_bits.rst,eco,-136.7,-5587,0.0,,0,,,,release cells locked; 428 patch cells; new allocation logic deep and spread over bank 0
ECO bank copies of the bits,12_eco_disable_bits.rst,eco,-310.4,-20626,0.0,,0,,,,545 patch cells; placed by connection only
ECO target nets driven anew,12_eco_disable_bits.rst,eco,-30.9,-331,0.0,,0,,,,287 patch cells; incremental placement; miss from wires that the estimates missed
ECO second repair round,12_eco_disable_bits.rst,eco,0.0,0,0.0,,0,14498.3,5.24,9.95,flow timing met; 439 hold buffers padding release ends that met the margin
ECO final form,12_eco_disable_bits.rst,eco,0.0,0,0.0,,0,14467.8,5.05,9.98,hold repair of missing ends alone; sign-off equiv and rtl pass after the patterns were mended
whole sign-off f714c4f,13_signoff_1_1.rst,signoff,18.4,0,5.1,,0,14502,5.03,9.9,release 1.1 (coriander-eco) SIGNOFF PASS: 29 checks; coriander SIGNOFF PASS: 28 checks; own checks and view checks pass
release run f714c4f,13_signoff_1_1.rst,signoff,18.4,0,5.1,,0,14502,5.03,9.9,SIGNOFF PASS with --release: 30 checks; record 22 of 22
swap trial 1 bulk rounds,14_leakage_swap.rst,swap,,,,,0,14467.8,5.05,7.50,seven bulk rounds with reverts: 47963 cells swapped; SS standard-cell leakage 67% of 1.1's (target 50%) missed
swap trial 2 bulk and greedy,14_leakage_swap.rst,swap,,,,,0,14467.8,5.05,1.72,one bulk round and two greedy rounds: 82711 cells swapped; SS leakage 25.6% of 1.1's; partial sign-off setup +20.1 ps hold +7.9 ps
whole sign-off f941479,15_signoff_1_2.rst,signoff,20.1,0,7.9,,0,14502,5.03,1.7,release 1.2 (coriander-leakage) SIGNOFF PASS: 29 checks; coriander 28 and coriander-eco 29 SIGNOFF PASS; own checks and view checks pass; leakage report after the prerequisite fix 1aa242d
spare trial clock move without buffers,16_spare_cells.rst,spare,-53.8,-4674,,,0,14526.2,5.01,1.7,three registers moved to ordinary leaves; router's setup repair added no buffer on release cells; stage timing
spare trial 46 groups and five buffers,16_spare_cells.rst,spare,20.1,0,6.2,26,0,14562.9,5.01,1.7,46 spare groups within 35 um of every logic cell; trial sign-off of the working build of 59d372a: all checks pass but frozen (two unmatched except patterns) and record (no row yet)
whole sign-off 357ca89,17_signoff_1_3.rst,signoff,20.1,0,6.2,,0,14562.9,5.01,1.7,release 1.3 (coriander-spare) SIGNOFF PASS: 29 checks; coriander 28 and coriander-eco and coriander-leakage 29 each SIGNOFF PASS; own checks spare check leakage report equivalence views and DEF checksums pass; make signoff in one call 142 min
release run 357ca89,17_signoff_1_3.rst,signoff,20.1,0,6.2,,0,14562.9,5.01,1.7,SIGNOFF PASS with --release: 30 checks; 22 of 22 items passed
metal stage 7 spares,18_metal_eco.rst,metal,20.0,0,6.3,20,0,14562.9,5.01,1.7,allocation disable bit through 7 spares; 29 pins moved and 22 nets routed; no cell added moved or resized; whole sign-off of the working build of 7d1ab29: all checks pass but record (no row yet)
whole sign-off 2a33f1d,19_signoff_1_4.rst,signoff,20.0,0,6.3,,0,14562.9,5.01,1.7,release 1.4 (coriander-metal) SIGNOFF PASS: 29 checks; coriander 28 and coriander-eco coriander-leakage coriander-spare 29 each SIGNOFF PASS; own checks spare checks leakage report equivalence views and DEF checksums pass; make signoff in one call 166 min
release run 2a33f1d,19_signoff_1_4.rst,signoff,20.0,0,6.3,,0,14562.9,5.01,1.7,SIGNOFF PASS with --release at b22d441: 30 checks; 22 of 22 items passed; make check-faults 91 faults caught
trial 1.4 sources laid out anew,20_mends_1_5.rst,fix,,,,,0,,,,flow swap and spare stages of flow/fix.mk on the 1.4 sources in 25 min; timing met; leakage 24.4% of the layout before the swap; 42 spare groups within 32.67 um
release 1.5 layout 308a76c,20_mends_1_5.rst,fix,,,,29,0,14721.5,4.79,1.6,mended RTL laid out anew; 72710 cells synthesized; flow timing met; 82978 cells swapped; 42 spare groups; own checks pass but scan structure (synchronizer names) fixed in 2c3bc58
whole sign-off 2c3bc58,21_signoff_1_5.rst,signoff,21.7,0,9.4,29,0,14757.3,4.78,1.6,release 1.5 (coriander-fix) SIGNOFF PASS: 28 checks; own checks spare check leakage report equivalence views and DEF checksum pass; make signoff in one call 58 min
release run 9f70717,21_signoff_1_5.rst,signoff,21.7,0,9.4,29,0,14757.3,4.78,1.6,SIGNOFF PASS with --release: 29 checks; record 22 of 22; bench with scheduler_sweep and allocations_at_clear_end
release 1.6 first layout 2dbca66,22_choice_1_6.rst,fix,,,,5,0,14628.4,4.55,2.6,choice from the LFSR laid out with the pins of 1.5; the swap first stopped with 4 endpoints up to 0.76 ps below their starting slack; with the routed repair's 25 ps setup margin every stage passed; 81169 cells swapped; 41 spare groups
whole sign-off 2dbca66,22_choice_1_6.rst,signoff,20.2,0,9.9,5,0,14664,,,SIGNOFF FAIL coriander-fair: 27 checks passed; power goal 98.22 mW over 97.65 (clock 8.44 mW from 1244 x12 and x24 tree buffers)
release 1.6 layout 8b7bd53,22_choice_1_6.rst,fix,,,,11,0,14593.8,5.22,3.0,clock leaf buffers sized x4 to x12: 1208 tree buffers in 7 levels; 82145 cells swapped; 44 spare groups; 676 pins held
whole sign-off 8b7bd53,23_signoff_1_6.rst,signoff,14.5,0,9.9,11,0,14629.7,5.21,3.0,release 1.6 (coriander-fair) SIGNOFF PASS: 28 checks; power 95.88 mW; own checks pin check spare check leakage report equivalence views and DEF checksum pass; make signoff in one call 56 min
release run 7aaafa8,23_signoff_1_6.rst,signoff,14.5,0,9.9,11,0,14629.7,5.21,3.0,SIGNOFF PASS with --release: 29 checks; record 22 of 22; make check-faults passed on the working build with the pin check's five faults
