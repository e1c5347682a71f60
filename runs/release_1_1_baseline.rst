Baseline for release 1.1
========================

Every figure below was read from the release build of commit bd70a0d
(release 1.0.1), with no layout stage run again. The cell classes, traces
and distances come from ``make cell-classes`` on the final DEF of each level
(``build/LEVEL/results/6_final.def``), and the power from ``make idle-power``
on the final netlists and typical parasitics of the same run. The partition
is counted once, and "all" is four partitions and the top.

Cells by class
--------------

A cell is classed by its master where the master says what it is (antenna
diode, tie cell, latch), and otherwise by the name that synthesis or the flow
gave it. Every cell of the logic class was found in the level's synthesized
netlist. Fill and decap cells are left out, and the macros are counted apart:
three SRAMs in the partition, and four SRAMs and four partitions at the top.

.. list-table:: Placed standard cells by class, release 1.0.1 (bd70a0d)
   :header-rows: 1

   * - class
     - top
     - partition
     - all
     - all, um2
   * - logic from synthesis
     - 7,227
     - 13,157
     - 59,855
     - 1,497,838
   * - repeaters and tree buffers
     - 4,047
     - 2,176
     - 12,751
     - 94,002
   * - hold delay cells and buffers
     - 3,519
     - 1,016
     - 7,583
     - 92,236
   * - clock tree
     - 1,280
     - 664
     - 3,936
     - 59,669
   * - antenna diodes
     - 1,198
     - 216
     - 2,062
     - 11,225
   * - tie cells
     - 856
     - 423
     - 2,548
     - 18,493
   * - port buffers
     - 428
     - 288
     - 1,580
     - 15,283
   * - cells remapped by the ECO
     - 583
     - 16
     - 647
     - 6,290
   * - lockup latches
     - 64
     - 24
     - 160
     - 4,646
   * - all standard cells
     - 19,202
     - 17,980
     - 91,122
     - 1,799,678

The totals match the release run's record. The closure record (section
Cells) splits the same partition total of 17,980 differently (12,741 logic,
2,634 repeaters, 383 tie cells, 662 clock cells). Its rules are not recorded.
Here every cell that kept its synthesis name is logic whatever its master,
and every tie cell counts as a tie cell, including the 415 in the partition
that the flow names after the cell whose pin it ties.

Hold cells
----------

Each chain of hold cells was followed from its first cell to the pins where
it ends, through any repeater or port buffer on the way. A chain whose ends
fall into more than one class is listed as mixed.

.. list-table:: Hold chains by the pin they end on
   :header-rows: 1

   * - end
     - top, chains
     - top, cells
     - partition, chains
     - partition, cells
   * - scan data input (SCD)
     - 1,084
     - 1,089
     - 4
     - 4
   * - flop D
     - 627
     - 986
     - 241
     - 245
   * - SRAM input
     - 253
     - 512
     - 225
     - 683
   * - output port
     - 48
     - 162
     - 55
     - 55
   * - lockup latch D
     - 31
     - 31
     - 0
     - 0
   * - partition input pin
     - 24
     - 25
     - 
     - 
   * - flop reset
     - 0
     - 0
     - 1
     - 2
   * - other gate
     - 6
     - 6
     - 27
     - 27
   * - mixed, SCD and output port
     - 97
     - 427
     - 0
     - 0
   * - mixed, SCD and other gate
     - 78
     - 78
     - 0
     - 0
   * - mixed, SCD and flop D
     - 51
     - 53
     - 0
     - 0
   * - mixed, SCD and SRAM input
     - 27
     - 83
     - 0
     - 0
   * - mixed, flop D and other gate
     - 19
     - 35
     - 0
     - 0
   * - mixed, other
     - 12
     - 32
     - 0
     - 0
   * - all
     - 2,357
     - 3,519
     - 553
     - 1,016

.. list-table:: SRAM pins at the end of hold chains
   :header-rows: 1

   * - macro
     - A_ADDR
     - A_DIN
     - A_BM
     - A_WEN, A_REN, A_MEN
     - A_BIST_*
   * - partition, reference window (256x64)
     - 8
     - 64
     - 0
     - 3
     - 74
   * - partition, background window (256x64)
     - 8
     - 64
     - 0
     - 2
     - 74
   * - partition, current difference (256x32)
     - 8
     - 32
     - 0
     - 2
     - 42
   * - top, reference strip buffer (256x64)
     - 8
     - 64
     - 0
     - 2
     - 75
   * - top, background strip buffer (256x64)
     - 8
     - 64
     - 0
     - 3
     - 75
   * - top, block staging 0 (256x32)
     - 8
     - 32
     - 0
     - 2
     - 43
   * - top, block staging 1 (256x32)
     - 8
     - 32
     - 0
     - 2
     - 42

Most of the A_BIST_* ends are A_BIST_DIN (160 in the partition, 192 at the
top), which the chains on the shared pattern bit reach. Of the partition's
683 hold cells in chains that end only on SRAM inputs, 520 serve A_DIN, 84
the BIST pins, 66 A_ADDR and 13 the enables. At the top the same split is
403, 63, 38 and 8 of 512.

Tie cells
---------

.. list-table:: Pins held by tie cells
   :header-rows: 1

   * - pin
     - top, pins
     - top, tie cells
     - partition, pins
     - partition, tie cells
   * - flop RESET_B
     - 3,062
     - 448
     - 570
     - 89
   * - SRAM A_BM
     - 192
     - 192
     - 160
     - 160
   * - SRAM A_BIST_BM
     - 192
     - 192
     - 160
     - 160
   * - SRAM A_DLY
     - 4
     - 4
     - 3
     - 3
   * - lockup latch RESET_B
     - 64
     - 50
     - 24
     - 21
   * - flop D
     - 15
     - 11
     - 6
     - 5
   * - all tie cells
     - 
     - 856
     - 
     - 423

.. list-table:: Loads per tie cell
   :header-rows: 1

   * - loads
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - top
     - 435
     - 28
     - 10
     - 8
     - 5
     - 4
     - 1
     - 365
   * - partition
     - 342
     - 7
     - 2
     - 1
     - 3
     - 1
     - 0
     - 67

Placement distances
-------------------

Distances are measured along the axes from the register's origin to the
pin. The partition's bus ports are ``bc_*``, ``blk_*``, ``cmd_*``, ``sts_*``
and ``out_*`` (200 inputs, 70 outputs). An input register is the flop that
the port reaches through buffers, or else through the fewest gates (at most
two) where synthesis merged the register's enable into other logic.

.. list-table:: Registers against their pins
   :header-rows: 1

   * - registers
     - count
     - median, um
     - max, um
     - beyond 400 um
   * - partition bus input registers
     - 200
     - 547
     - 1,008
     - 
   * - partition bus output registers
     - 70
     - 232
     - 385
     - 
   * - top retiming registers at partition bus pins
     - 1,080
     - 126
     - 3,021
     - 261
   * - top lockup latches against the pin they feed
     - 64
     - 629
     - 3,758
     - 

The partition budgets document gives a median of 520 um for the input
registers of the same layouts. The output registers and the retiming
registers agree with it, so the difference lies in which registers behind
enable logic were counted.

Power
-----

Typical corner, workload run's load and idle windows, as ``make idle-power``
reports them. The verdict is unchanged: idle standard-cell power is 12.0% of
full load (12.210 against 102.154 mW), within the limit of 15%.

.. list-table:: Power by level
   :header-rows: 1

   * - level
     - load, mW
     - idle, mW
     - idle share
   * - top, own standard cells
     - 8.024
     - 6.999
     - 87.2%
   * - each partition, standard cells
     - 23.50 to 23.55
     - 1.302 to 1.303
     - 5.5%
   * - four partitions, standard cells
     - 94.135
     - 5.211
     - 5.5%
   * - top, memories
     - 0.067
     - 0.001
     - 
   * - each partition, memories
     - 1.88 to 1.89
     - 0.000
     - 
   * - all
     - 109.757
     - 12.212
     - 

Where the cells can be reduced
------------------------------

Hold cells. At the top, 1,342 of the 3,176 pins at the end of hold chains
are scan data inputs, and 833 of those join two flops on the same clock leaf
buffer (504 on different leaf buffers, 5 start at a scan port). Skew
between leaf buffers cannot explain those 833, which points at the top's
shift hold margin (``SHIFT_HOLD_MARGIN``, 0.2 ns) on short Q to SCD
connections rather than at the order of the chains. In the
partition, 683 of the 1,016 hold cells serve the SRAM inputs, 520 of them on
A_DIN, about three cells a pin where the plan (section Timing budgets)
budgets two. The partition's port buffers also include
113 delay cells (99 sg13g2_dlygate4sd2_1), which hold repair sized in place
of buffers, so the port buffer class hides another share of the hold fixes.

Tie cells. The SRAM mask pins take one tie cell each: 320 of the partition's
423 and 384 of the top's 856 tie cells hold A_BM and A_BIST_BM high. One
tie cell a macro, or a shared tie net, would remove about 315 a partition
and 380 at the top. The flop reset ties already share up to 8 pins a cell.

Repeaters. Timing repair's rebuffers are the largest share (1,392 in the
partition, 2,936 at the top). The scan enable tree takes 476 in the
partition and the scan enable ring 418 at the top.

Antenna diodes. The top places one diode at each of the 864 partition input
pins and 312 beside top gates that a partition drives. The partition places
one at each of its 216 input ports.

Distances and power. The partition's input registers stand a median 547 um
from their pins against the plan's 50 um, and 261 of the top's retiming
registers stand beyond 400 um. The top's lockup latches stand a median
629 um from the pin they feed. In the idle window the top's own cells take
7.0 of the 12.2 mW, 87% of their load power, while each partition drops to
5.5%. The top's free-running branches are therefore where idle power can
still be cut.

Unchecked
---------

The classes rest on naming rules, so a cell that keeps its synthesis name
after repair resized it counts as logic, and only the ECO's remapped cells
(``remap*``) are counted as ECO cells. Clock arrivals are not in the DEF, so
scan hold chains are compared by leaf buffer only. The partition's input
register distances depend on the rule for registers behind enable logic.
