Global and detailed routing, and the bank 0 column
==================================================

The clock tree of run 03 was routed on M2 to M7. Each candidate was judged at global route, and detailed routing was started only without overflow.

Routing capacity
----------------

With the platform's capacity cut of 25% on every layer, global routing gave up after 24 rounds with 11,823 tracks of overflow, 6,774 of them on M6, 3,247 on M4 and 1,765 on M2. Without the cut there was no overflow. The router's own measure of what detailed routing can fill was then exceeded on 28.5% of the die, at most 122%, against 8.5% with the cut, which forced the wires apart without giving any more room. The placed design had routed in detail with no violations at that level, so the cut was dropped. Global routing took 16 s, and repair on the global routes brought setup from -47.8 ps (TNS -921 ps) to -2.1 ps at SS with hold met at FF. Detailed routing finished with no violations in 65 s, and on the extracted wires setup and hold met at both corners.

The bank 0 column
-----------------

After the RTL change of the prediction fields' reset, the same settings gave 81 gcell edges of overflow, at most 3 tracks each, all at x = 87 to 92 um over the whole height of the block:

::

   [INFO GRT-9011] Tightest area (90.1, 41.0) (92.3, 43.3) um: 145% of what detailed routing can fill; 33.1% of the die is above 100%.
   [ERROR GRT-0116] Global routing finished with congestion.

This column is bank 0's last macro, next to the centre, and over a macro M6 is the only horizontal layer. Setup on the global routes was -182 ps before repair and -89 ps after it, on the buffer read by ID in ``verify`` and the compare and select of bank 0. Routed in detail anyway, the block still had 4,072 violations when the router stopped after 7.5 minutes.

Every net with pins on both sides of the column has to cross it. Their number rose from 1,378 to 1,656 with the new netlist, and 651 of them were driven by bank 0's own cells. Of bank 0's 4,799 cells, 2,672 had been placed in the centre, and 2,020 cells of the centre stood inside the bank 0 group. The bank's logic and the centre's had mixed across the group's edge, and each cell that changed sides pulled its nets over the macro column.

.. list-table::
   :header-rows: 1

   * - placement
     - nets across the column
     - bank 0 cells in the centre
     - centre cells in the group
     - overflow (gcell edges)
     - tightest
     - die over what detail can fill
   * - group density cap 35%
     - 1,656
     - 2,672
     - 2,020
     - 81
     - 146%
     - 33.5%
   * - bank logic fenced into its group, cap 35%
     - 1,792
     -
     -
     - 12,552
     - 216%
     - 58.3%
   * - cap 40%
     - 1,576
     - 2,174
     - 2,193
     - 0
     - 135%
     - 32.3%
   * - cap 30%
     - 1,487
     - 2,211
     - 1,510
     - 0
     - 125%
     - 27.0%
   * - cap 25%
     - 1,350
     - 2,134
     - 1,324
     - 0
     - 122%
     - 28.7%

Fencing each bank's cells into its group made matters much worse (placed setup -202 ps), because half of the bank's logic talks mainly to the centre. A lower density cap over the groups keeps both sides apart where they meet. The cap is now 30%, which gives the fewest cells out of place on both sides short of starving the groups. At 30% placed setup is -40.4 ps (TNS -251 ps) against -26.9 ps at 35%. On the global routes setup went from -56.0 ps (TNS -2,077 ps) to 0 after repair, with hold met, and detailed routing finished with no violations in 241 s.

Not checked
-----------

The margin on the bank 1 side, whose columns carried no overflow in any of these runs, was not measured on its own. The caps were compared on one netlist and one placement seed each.
