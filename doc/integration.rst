Integration notes
=================

The motion search subsystem is delivered as one hard block, ``motion_search``,
which contains four instances of the partition ``search_partition`` and 16
SRAMs. It has one supply pair, ``VDD`` and ``VSS``, the core and ring clocks,
and no pins on its north edge. The streams enter at the west edge and leave at
the east edge, the clock, reset, ring and test pins sit on the south edge, and
the supplies are taken on TopMetal2 at the west and east edges. The views
that come with the block are listed in the hand-off note, section "Views".

Pins
----

Signal pins sit on the die edge, on Metal3 at the west and east edges and on
Metal4 at the south edge, each 0.20 um wide and 0.72 um deep. Positions are
pin centres in the block's coordinates, with the origin at the lower-left
corner.

.. include:: generated/pins.rst

The halves of ``s_ref_tdata`` lie beside the reference and the background
strip buffers, and each current pixel lies next to its background pixel,
because they are subtracted right behind the pins.

Supplies and IR drop
--------------------

``VDD`` and ``VSS`` are the only supplies. The SRAM supplies (``VDD!``,
``VDDARRAY!`` and ``VSS!``) and the partitions' supply pins are joined to
them inside the block. The block's grid ends in TopMetal2 straps that run
east to west across the whole die, and the chip feeds every strap at both of
its ends.

.. include:: generated/supply_straps.rst

The straps run in pairs, each ``VDD`` strap 12 um above a ``VSS`` strap, and
the last ``VSS`` strap at 1,940.72 um has no partner. The pair at 980.72 and
992.72 um is centred in the 30 um channel between the partition rows, so both
nets cross the channel and feed its rows. No other TopMetal2 shape belongs to
the grid. The straps of a pair stand 6 um apart, more than the 5.0 um that the
kit asks between wide TopMetal2 lines, and the DRC check of the top's whole
sign-off in make signoff at c240473 finds no marker.

Each strap is a pin shape of its net that reaches both die edges, so a chip
strap on TopMetal2 that continues it at either edge joins it. The block's IR
figures assume both ends of every strap held at the supply, and they do not
hold for a feed on one edge only.

Of the chip's static IR budget the block takes the specification's limit of
2.5% a rail, counted from its TopMetal2 feed points to its cells. A drop in
the chip's grid up to the feed points is outside that share. The drops of
the block's two levels add, so the limit is shared out between them: 1.0% to
the top, from the feed points to the partitions' TopMetal1 supply pins, and
1.5% to each partition inside its own grid.

.. include:: generated/ir_drop.rst

The top's figures are estimates, because the partitions draw their current
in that analysis through their Liberty views only.

Routing above the block
-----------------------

The chip routes nothing over the block. The top routes signals on Metal2 to
TopMetal1 and the partitions on Metal2 to Metal5. The top's grid has
TopMetal1 straps that reach the rows and the SRAMs, and the TopMetal2 straps
above. The block's LEF therefore obstructs every layer from Metal1 to
TopMetal2 over the whole outline, and the chip reaches the block only at its
edge pins and at the ends of the TopMetal2 straps.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - modes
   * - ``core_clk``
     - ``core_clk``
     - 7.14 ns (140 MHz)
     - func, bist
   * - ``ring_clk``
     - ``ring_clk``
     - 50 ns (20 MHz), asynchronous to ``core_clk``
     - func, bist
   * - ``scan_clk``
     - ``core_clk`` and ``ring_clk``, one tester clock in phase
     - 40 ns (25 MHz)
     - shift

The clocks are timed with 0.2 ns of setup and 0.05 ns of hold uncertainty
and 5% early and late derates on cells and wires. Each clock pin drives a
single inverter (``sg13g2_inv_4``) at the root of its tree. The insertion
delay of a level is the mean arrival of its clock at its port registers,
measured from the clock pin, as the sign-off's clocks check reports it.
Every port budget counts from that arrival, so the chip's registers on the
other side of a port must be clocked at the pin's arrival plus the insertion
delay of the table. The chip's tree should treat each clock pin as a sink
with that delay.

.. include:: generated/insertion_delay.rst

Skew is the largest distance of a port register's clock from the mean. The
top's figures count only the top's own registers, and its analysis takes the
partitions through their timing views. A partition's registers are clocked
at the top tree's arrival at the partition's clock pin plus the partition's
own insertion delay.

Resets
------

.. list-table::
   :header-rows: 1

   * - pin
     - asserted
     - released
     - clears
   * - ``core_rst_n``
     - asynchronously, at any time
     - at any time, synchronized in two stages in the top and again in two
       stages in each partition
     - every core register but the snapshot registers
   * - ``ring_rst_n``
     - asynchronously, for at least two ring cycles
     - by the ring master on a ``ring_clk`` edge, timed as a ring port
       (recovery and removal), with no synchronizer
     - every ring frame, the held configuration, the update flag and any
       pending capture

At power-on both resets are asserted. The core loads the held configuration
once, a few cycles after its reset is released, and the held configuration
is defined only after a ring reset or an update. The ring reset must
therefore be applied before ``core_rst_n`` is released, or the core runs
with an undefined configuration until the first update. The bench
releases ``ring_rst_n`` first, after five ring cycles, and ``core_rst_n``
four core cycles later, with ``test_mode`` low. Releasing the core first at
power-on is not run.

Before that power-on sequence the bench starts both resets released, asserts
them before the first clock edge, releases them after three ring cycles and
asserts them again three ring cycles later. This is needed in simulation
only. A synchronized reset that starts low gives the flops behind it no
edge, and a flop behind a closed clock gate would then keep its random start
value, whereas silicon takes the asynchronous reset as a level.

A reset of one domain alone is specified in the interface specification,
section "Resets". A ring reset alone leaves the configuration that the core
is using until the next update, and the streams are not affected. In test
mode both resets come straight from their pins (the test note, section
"Scan").

After a core reset
------------------

A core reset abandons the picture. The frame-store DMA and the receiver on
``m_out_`` must then keep to the following.

* ``s_cur_tready`` and ``s_ref_tready`` are low from the assertion until the
  core has loaded its configuration. ``s_ref_tready`` rises at most 16 core
  cycles after ``core_rst_n`` rises, and ``s_cur_tready`` only once
  ``s_ref_`` has taken the first beat of a picture.
* The DMA must restart both streams from the first beat of the same picture,
  with ``tuser`` set on that beat of each stream. A beat without ``tuser``
  that is offered before it is taken and discarded.
* Pictures are counted from 0 again, so the ``picture`` field of the records
  restarts at 0.
* ``m_out_tvalid`` is low from the assertion, and an MB cut off by the reset
  is not completed. The receiver must discard a record whose 16 prediction
  beats did not all arrive.
* The configuration is reloaded from the ring's held configuration, so the
  ring master need not write it again. The event counters and the BIST
  results restart from zero, and a pending capture is cancelled. The
  snapshot registers keep their values until the next capture.

Port budgets
------------

Input and output delays count from the mean clock arrival at the top's port
registers (section "Clocks"). Every input is driven by ``sg13g2_buf_4`` and
every output is loaded with 10 fF. The outputs are driven mostly by small
cells (buffers of drive 1 and hold delay cells), so a longer chip wire needs
a buffer of the chip's near the pin.

.. list-table::
   :header-rows: 1

   * - ports
     - modes
     - clock
     - input delay, max and min
     - output delay, max and min
   * - ``s_cur_tdata``, ``_tvalid``, ``_tlast``, ``_tuser`` and the same of
       ``s_ref_``
     - func, bist
     - ``core_clk``
     - 2.9 ns, 0
     - 
   * - ``s_cur_tready``, ``s_ref_tready``
     - func, bist
     - ``core_clk``
     - 
     - 2.9 ns, 0
   * - ``m_out_tdata``, ``_tvalid``, ``_tlast``, ``_tuser``, ``_tid``
     - func, bist
     - ``core_clk``
     - 
     - 3.6 ns, 0
   * - ``m_out_tready``
     - func, bist
     - ``core_clk``
     - 3.6 ns, 0
     - 
   * - ``scan_in``, ``scan_en``, ``test_mode``, ``bist_en``, ``bist_start``
     - func, bist
     - ``core_clk``
     - 3.213 ns (45%), 0
     - 
   * - ``scan_out``, ``bist_done``, ``bist_fail``
     - func, bist
     - ``core_clk``
     - 
     - 3.213 ns (45%), 0
   * - ``ring_rst_n``, ``ring_si``, ``ring_shift``, ``ring_capture``,
       ``ring_update``
     - func, bist
     - ``ring_clk``
     - 25 ns, 0
     - 
   * - ``ring_so``
     - func, bist
     - ``ring_clk``
     - 
     - 25 ns, 0
   * - ``core_rst_n``
     - func, bist
     - none
     - asynchronous, at most 7.14 ns from the pin to its synchronizers, no
       hold check
     - 
   * - every input and every output
     - shift
     - ``scan_clk``
     - 18 ns (45%), 0
     - 18 ns (45%), 0

Each partition gives 60% of every period to the top (4.284 ns of input and
output delay at ``core_clk``) and keeps 40%, counted from its own mean port
register arrival. The top places a retiming register in front of every
partition port, so the partition budgets are met inside the block and ask
nothing of the chip.

Flat timing
-----------

The top's sign-off times the partitions through their timing views, so paths
across the partition boundary must also be judged flat, with the partition's
own netlist and parasitics. The flat-timing check (``make flat-timing``) links
the partition's routed netlist into each of its four instances
(``u_partition0`` to ``u_partition3``), reads the top's sign-off parasitics
and, for each instance, the partition's sign-off parasitics under that
instance's path, and times each mode of the top at the slow and at the fast
corner, one corner a session. It judges paths between registers, inside and
across the partitions, because the ports are judged against the top's own mean
arrival by the top's sign-off. Chip integration that times the block flat must
read it the same way, never the partitions' timing views.

Each mode's constraints are read with ``constraints/motion_search/flat.sdc``,
which restates two exceptions that end on the partitions' pins, since those
pins are module pins when flat. The synchronized core reset is bounded from
the top's synchronizer through each partition's ``core_rst_n`` by two core
periods (14.28 ns), the sum of both levels' bounds. In shift, hold is cut at
the D pins of the scan flops whose ``SCE`` the timer finds held at 1, since
those flops take their scan input and do not sample D.

.. include:: generated/flat_timing.rst

Every mode passes at both corners. The worst register paths across the
partition boundary keep +0.409 ns of setup at the slow corner and +0.217 ns
of hold at the fast corner in func and bist, and +15.880 ns and +0.425 ns in
shift.

Antenna protection
------------------

Inside the partition a diode (``sg13g2_antennanp``) stands beside every
input port. The routed partition's LEF gives each input pin the gate area
behind it and that diode's diffusion area, and each output pin the metal
areas of its wire inside the partition and its driver's diffusion area. The
top's database keeps the placed partition's abstract, which has none of
these values, so before global routing the top copies them from the routed
LEF onto the partition's pins. Antenna repair after global routing at both
levels then sees every wire that crosses a partition boundary whole, and
keeps a 30% margin on the ratios. Every wire into a partition ends on the
partition's own input diode, and the top adds a diode only where the rule
needs one: 35 at the top in make signoff at c240473. The antenna check of
both levels' whole sign-off in make signoff at c240473 finds no net over a
rule. ``make antenna-strict`` runs the kit's antenna deck on the top's
merged GDS, with a diode counted only on its own net, and finds no
marker.

Release 1.0.1 placed a diode just outside every one of the 864 partition
input pins and beside every top gate that a partition output drives (1,198
diodes). On 77 of those pins a repair cell came to stand between the diode
and the pin, so that wire already ended only on the partition's diode. In
this release every such wire does, and the stricter deck checks it on the
merged GDS.

The block's own pins have no diode, except the 23 input pins where the
router's antenna repair added one in make signoff at c240473. ``s_cur_tlast``
and ``s_ref_tlast``, which the design does not read, end on no gate. Every
other input pin drives a single cell (a buffer, an inverter or a hold delay
cell), and each output pin is driven by one. The block's LEF gives for each of
these pins the gate or diffusion area behind it and the partial metal areas of
the wire inside the block, so the chip's antenna check can count the chip's
wire on that pin. Where that check asks for it, the chip places the diode or
the layer change on its own side of the pin.

Partition views after the ECO
-----------------------------

Release 1.2 brings the zero-vector bias (interface specification, section
"Search result") as a functional ECO on the routed partition of release
1.1, and the top's layout stays that of release 1.1. The partition's port
list, pins, outline and obstructions do not change; in the LEF the antenna
values of 11 input pins change, since nets next to them were routed again. A record word on the output port
now carries ``zero_bias`` on ``out_data[33]``, which was zero in every
record word before, so the function behind that pin and its timing arcs
change. In prediction words the pin carries pixel data as before.

The partition's timing views are written again from the ECO'd layout and
its sign-off extraction. The top is signed off again on these views with
its layout unchanged, and it cannot be repaired while frozen, so the views'
port arcs must stay within the +0.056 ns of setup slack that the top kept
in release 1.1. In the release run at 35e851b the slow view's latest clock
tree path grew by 0.026 ns (rise) and 0.050 ns (fall), from the new flops on
leaves late in the tree, and the output arcs of ``out_data`` moved by up to
0.17 ns, since the new cones load those registers' outputs. The top's
sign-off on these views kept setup +0.056 ns and hold +0.075 ns, and the
views lie within 0.027 ns of flat timing. Flat timing links the ECO'd netlist and parasitics into
each of the four instances, and the top's GDS is merged with the ECO'd
partition's GDS.

Release 1.2's layouts carry no spare cells, and the ECO placed its new
cells in sites freed of filler. A change of function after masks would
therefore have needed new cells, and so new base layers. From release 2.0
both levels carry spare cells (section "Spare cells").

Spare cells
-----------

From release 2.0 both levels contain spare cells, so that a change of
function after masks can be made in the metal layers alone. They stand in
groups spread over the whole core of each level, outside the macros, the
partitions with their keep-outs and the placement blockages, and each group
stands in one row with its cells side by side. A group contains eight cells
and its own two tie cells.

.. list-table:: Cells of a spare group
   :header-rows: 1

   * - cell
     - name
     - inputs
   * - ``sg13g2_nand2_1``
     - ``spare_N_nand``
     - tied low
   * - ``sg13g2_nor2_1``
     - ``spare_N_nor``
     - tied low
   * - ``sg13g2_inv_2``
     - ``spare_N_inv``
     - tied low
   * - ``sg13g2_a21oi_1``
     - ``spare_N_aoi``
     - tied low
   * - ``sg13g2_mux2_1``
     - ``spare_N_mux``
     - tied low
   * - ``sg13g2_xor2_1``
     - ``spare_N_xor``
     - tied low
   * - ``sg13g2_buf_2``
     - ``spare_N_buf``
     - tied low
   * - ``sg13g2_sdfrbpq_1``
     - ``spare_N_flop``
     - ``D``, ``SCD`` and ``SCE`` tied low, ``RESET_B`` tied high, ``CLK``
       on a gated branch of the tree
   * - ``sg13g2_tielo``
     - ``spare_N_tielo``
     - drives net ``spare_N_low``
   * - ``sg13g2_tiehi``
     - ``spare_N_tiehi``
     - drives net ``spare_N_high``

``N`` is the group's number, from 0. The gates, the tie cells and both tie
nets are marked dont_touch, so no repair step removes or resizes them. The
flops are not, because a dont_touch flop stops the tree builder on its
clock. Each flop is clocked from a branch behind a clock gate that is seldom
open, the BIST controller's gate in a partition and the picture settings
gate of the strip ingress at the top, so the spares draw no idle power and
still have a clock that is timed like any other. The spares are added after
the scan chains are stitched and lie on no chain.

A level takes one group for every 8 cells of 1% of the cells placed before
the spares, rounded up. A partition counts 22,700 cells at that point and
takes 29 groups, 232 spare gates and flops and 58 tie cells. The top takes
19 groups for the 15,053 cells placed before them, 152 spare gates and flops and 38 tie cells. ``make cell-classes`` reports the spares as the class
"spare cells, not of the function", and its line "cells of the function"
leaves them out, so they never count toward the design's size.
