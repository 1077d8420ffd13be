Routing margin
==============

Until this run the block routed only with the global router's capacity reserve at zero, and about 30% of the die stood above what the router expects detailed routing to fill. A block that will take metal ECOs needs a reserve. The aim was no overflow at global route with 10% of M2 to M7 held back, with IR drop, setup and hold still met. Every attempt below was judged at global route on the same netlist (70,163 cells after synthesis with the kept reset bypass cells) in the fixed outline, each in a build folder of its own (``make trial-groute`` for a changed routing setting on the current clock tree, a whole build folder for a changed grid or placement). IR drop is the flow's own static analysis on the placed database (``flow/scripts/ir.tcl``, 20% activity, the bump points as sources), which read 10% below sign-off on the previous layout. WNS is at the slow corner.

Cause
-----

The congestion report of the baseline at 10% reserve names single-track overflows on gcell edges at the pin edges of bank 0's macros (x = 72 to 74 um and 92 um), at the edge between the centre and bank 1 (286 um) and in the middle of the centre. All of them are horizontal. The router's layer summary shows why:

::

   Layer         Resource        Demand        Usage (%)
   M2              713352        291101           40.81%
   M3              990368        383771           38.75%
   M4              760552        470444           61.86%
   M5              797072        168511           21.14%
   M6              680913        424905           62.40%
   M7              720222        160690           22.31%

In a 5:1 strip almost every net runs east to west, so M2, M4 and M6 carry the load and the vertical layers stay at a third of theirs. Over a macro M1 to M4 are blocked, which leaves M6 as the only horizontal layer across each macro column, and the core grid's M6 straps took 0.576 um of every 5.4 um there (11% of the layer, 13% of its tracks with spacing). Near a macro's pin edge the gcells that straddle the macro keep only part of their capacity, and the cells placed against the halo fill it.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - build
     - overflow, first route (gcell edges)
     - overflow after repair
     - die above capacity
     - placed WNS (ps)
     - IR VDD / VSS, placed
     - setup and hold after repair
   * - baseline, reserve 0
     - 0
     - 0
     - 31.7%
     - -44.2
     - 1.06% / 1.33%
     - met
   * - baseline, reserve 10%
     - 12
     - 9
     - 30.9%
     - -44.2
     - 1.06% / 1.33%
     - met
   * - 1: M6 straps 0.160 um wide
     - 8
     - 34 (20 routed again whole)
     - 28.3%
     - -46.0
     - 1.25% / 1.43%
     - met
   * - 2: and the placer keeps the reserve
     - 9
     - 4 (13 routed again whole)
     - 28.5%
     - -32.2
     - 1.25% / 1.43%
     - met
   * - 3: and M6 straps at 10.8 um
     - 7
     - 7 (8 routed again whole)
     - 24.7%
     - -30.7
     - 2.03% / 1.92%
     - met

Attempt 1 narrows the core grid's M6 straps from 0.288 um to 0.160 um, the next width that the kit's width table allows, which returns 5% of M6 over the whole die. The first route lost a third of its overflow, but the incremental routes after repair left more, now at the hold buffers that repair put into the centre. Routing the repaired block again as a whole brought 34 edges down to 20, so the groute stage now ends with a complete global route.

Attempt 2 gives the placer's routability mode the same reserve as global routing, so that it spreads cells where the reserve would overflow. Placed WNS improved by 14 ps and the overflow after repair fell to between 4 and 13 edges.

Attempt 3 doubles the M6 strap pitch as well. It had the fewest overflowing edges and the smallest share of the die above capacity, but the placed drop on VDD rose to 2.03%, which would leave too little of the 2.4% limit at sign-off (sign-off read 1.48% where this analysis read 1.33%). It was not taken.

Result
------

The flow now keeps attempt 2: M6 straps of 0.160 um at 5.4 um, a 10% reserve on M2 to M7 for global routing and for the placer, and a whole global route after repair. The aim was missed narrowly. Between 4 and 13 gcell edges, each by one track, exceed the reserved capacity, all within the real capacity, so the router finishes without error. They stand at bank 0's macro pin edges and in the centre, where every east-west net crosses. The remaining lever is the number of nets that cross bank 0's macro column, which belongs to the split of the bank logic between its group and the centre (run 04) and was not changed here.

The production build with these settings (placed WNS -32.2 ps) left 5 edges over the reserve on the first route, 2 after the incremental routes of repair and 13 after the whole route, with 30.3% of the die above what detailed routing can fill. Detailed routing then finished with no violations in 65 s of wall time, against 160 to 241 s with no reserve (run 04), and setup and hold met at both corners on the extracted wires.

Not checked
-----------

Each attempt ran on one placement. The difference between the incremental and the whole route after repair (34 against 20, 4 against 13) shows that single runs vary by about ten edges, so the ranking of attempts 1 and 2 rests on the placed timing as much as on the overflow. IR drop was compared with the flow's analysis only. Sign-off's figure for the chosen grid is in the record of the whole sign-off run.
