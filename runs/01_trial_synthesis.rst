Trial synthesis and the tracking buffer size
============================================

The first synthesis of the whole RTL was run at the slow corner with the tracking buffer at 64 entries, as the package then had it, and again at 48, 40 and 32 entries from copies of the package. Every other unit was at its final size.

.. list-table::
   :header-rows: 1

   * - entries
     - cells
     - flops
     - area (um2, cells and macros)
   * - 64
     - 84,293
     - 20,743
     - 21,260
   * - 48
     - 69,391
     - 16,999
     - 18,660
   * - 40
     - 62,739
     - 15,127
     - 17,462
   * - 32
     - 55,222
     - 13,255
     - 16,178

Each entry costs about 900 cells, 234 flops and 155 um2. At 64 entries the standard cells took 13,738 um2 and the 28 macros 7,522 um2. The units at 64 entries:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - cell area (um2)
   * - tracking buffer
     - 38,455
     - 14,607
     - 7,075
   * - trainer
     - 16,600
     - 1,050
     - 2,601
   * - verification
     - 7,644
     - 699
     - 1,118
   * - banks (two, without macros)
     - 8,822
     - 1,020
     - 1,023
   * - write scheduler
     - 5,513
     - 1,926
     - 952
   * - top-level glue
     - 2,780
     - 0
     - 266
   * - predict
     - 1,472
     - 567
     - 249
   * - request queue, register port, accuracy table, blacklist, TAP, BIST, LFSR, reset synchronizers
     - 2,979
     - 874
     - 455

Taps, the clock tree, port buffers and timing and hold repair add roughly 10 to 15% to the synthesized count. ``TRACK_ENTRIES`` is therefore set to 48, which gives 69,391 synthesized cells and should land near the planned 80,000 placed instances. The outline is derived from the synthesis at 48 entries in doc/floorplan.rst.

Synthesis's own layout estimate met 909 ps with about 6 ps to spare at 64 entries. The closest paths were the trainer's confidence update, the tail pointer of the buffer, the one-cycle buffer read with compare and difference, and the cycle-3 add. The synthesized netlist was proved equal to the RTL. The layout timing of these paths is recorded with the placement run.
