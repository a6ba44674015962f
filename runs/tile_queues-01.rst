tile_queues 01: trial route of the first floorplan
===================================================

The first floorplan stacked each queue's six SRAMs in a column, three
columns across a 132.732 x 201.96 um block, every column facing a strip of
cells 10.962 um wide. It was placed at 52% starting utilization (59.4%
placed, WNS -0.025 ns) and routed globally with ``make
congestion-tile_queues``.

.. code-block:: text

   M3              266343        341655          128.28%             0 / 75 / 104496
   M5              693480        701067          101.09%             0 / 32 / 119175
   M6              452760        444575           98.19%             9 /  0 / 77046
   Total          1744882       1740845           99.77%            34 / 107 / 336970

The global router judged 66% of the die over what detailed routing can
fill, up to 551% near (11.4, 0.0) um.

Summed over 10 um squares, the vertical overflow lay in the three strips over
the low data words (y below 80 um), and the horizontal overflow along the
whole south edge. Two causes showed in the map and the picture:

* The two banks of a word sat one above the other, 50 um apart, so each of
  the 540 write data nets of a queue ran 50 um up its strip between the two
  SRAM pins, beside the read pairs and the 540-bit buses in and out. An 11 um
  strip has 305 M3 and 229 M5 tracks, and the SRAMs block M1 to M4 beside it.
* The inject class mux was confined to the lowest 15 um of the block, where
  the SRAMs left only the three strip ends. It pulled every prefetch
  register output of both classes down to the edge (3,240 nets), and the
  1,080 bus pins on that edge lay over SRAMs.

The fix is a new arrangement rather than a setting: the two banks of each
word face each other across one channel, so each bit's pins share an M4
track, and the mux stays with the prefetch registers (run 02).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - outline
     - 132.732 x 201.96 um
   * - cells placed
     - 23,658
   * - WNS, TNS at placement
     - -0.025 ns, -0.058 ns
   * - WNS at global route
     - -0.544 ns
   * - routing demand
     - 99.8%
   * - overflow
     - 336,970 tracks

The report file lists only the first 20,000 congested cells, so the map
leaves out part of the north of the block.
