Partition budgets
=================

The partition ``search_partition`` is hardened once and placed four times in
the top. Every partition port is registered, and the top places a retiming
register at every partition port, so each path across the boundary runs from
a register of one level to a register of the other in one clock. The
specification's partition budget (section "Timing budgets") gives 60% of
each period to the top, where the longer wire and the skew between the two
trees lie, and 40% to the partition.

The same section puts the port registers within about 50 um of their pins
and the retiming registers within about 400 um of the partition's, and the
final layouts of make signoff at c240473 hold to neither. ``make
cell-classes`` measures each distance along the axes from the cell's origin
to the pin. On those layouts the partition's bus input registers stand a
median 548 um from their pins (at most 1,008 um) and its bus output
registers a median 232 um (at most 385 um). Of the top's 1,080 bus retiming
registers, 819 stand within 400 um of their partition pin and the farthest
3,021 um away.

The budgets count from the mean clock arrival at the partition's own
registers. Each delay is set with the options that ``at_mean_arrival`` of the
sign-off command's SDC procedures returns. Once the clock tree is built, they
name as reference pin the register clock pin nearest the mean arrival at
every corner. The two trees can therefore be built apart, and the top counts
the partition's insertion delay from its timing views. The figures below are
those of
``constraints/search_partition/functional.sdc``, ``func.sdc``, ``bist.sdc``
and ``shift.sdc``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - period, ns
     - modes
     - outside, 60%
     - inside, 40%
   * - ``core_clk``
     - ``core_clk``
     - 7.14 (``core_period``)
     - func, bist
     - 4.284 (``core_budget``)
     - 2.856
   * - ``ring_clk``
     - ``ring_clk``
     - 50.0 (``ring_period``), asynchronous to ``core_clk``
     - func, bist
     - 30.0 (``ring_budget``)
     - 20.0
   * - ``scan_clk``
     - ``core_clk`` and ``ring_clk``
     - 40.0 (``scan_period``)
     - shift
     - 24.0 (``shift_budget``)
     - 16.0

Every clock is timed with ``set_clock_uncertainty -setup 0.2`` and ``-hold
0.05``, and with derates of 0.95 early and 1.05 late on cells and nets. The
clocks are propagated once the tree is built. Of the 2.856 ns inside the
partition at ``core_clk``, the setup uncertainty leaves 2.656 ns for the
clock-to-output of a port register and its wire, or for the wire and setup at
an input.

Ports
-----

.. list-table:: Port budgets in func and bist
   :header-rows: 1

   * - group
     - ports
     - clock
     - ``-max``, ns
     - ``-min``, ns
   * - bus inputs
     - ``bc_data[127:0]``, ``bc_slot[2:0]``, ``bc_valid``, ``blk_data[31:0]``,
       ``blk_addr[6:0]``, ``blk_valid``, ``cmd_row[6:0]``, ``cmd_width[6:0]``,
       ``cmd_lambda[3:0]``, ``cmd_picture[7:0]``, ``cmd_valid``,
       ``out_credit`` (200 pins)
     - ``core_clk``
     - input delay 4.284
     - input delay 0.0
   * - bus outputs
     - ``sts_slot_release``, ``sts_buffer_release``, ``sts_cmd_taken``,
       ``sts_searching``, ``out_data[63:0]``, ``out_kind``, ``out_valid``
       (70 pins)
     - ``core_clk``
     - output delay 4.284
     - output delay 0.0
   * - test inputs
     - ``scan_in[3:0]``, ``scan_en``, ``test_mode``, ``bist_en``,
       ``bist_start``
     - ``core_clk``
     - input delay 4.284
     - input delay 0.0
   * - test outputs
     - ``scan_out[3:0]``, ``bist_done``, ``bist_fail``
     - ``core_clk``
     - output delay 4.284
     - output delay 0.0
   * - ring inputs
     - ``ring_rst_n``, ``ring_si``, ``ring_shift``, ``ring_capture``,
       ``ring_update``
     - ``ring_clk``
     - input delay 30.0
     - input delay 0.0
   * - ring output
     - ``ring_so``
     - ``ring_clk``
     - output delay 30.0
     - output delay 0.0
   * - reset
     - ``core_rst_n``
     - none, asynchronous
     - ``set_max_delay 7.14`` from the port
     - no hold check
   * - clocks
     - ``core_clk``, ``ring_clk``
     - 
     - 
     - 

Every input, the clock ports included, is driven by ``set_driving_cell
-lib_cell sg13g2_buf_4 -pin X``, and every output is loaded by ``set_load
0.010`` (10 fF), in all three modes. The partition's sign-off configuration
asks for this driver and load at every port in func, bist and shift, and
holds each ``-min`` to at most 0 and each ``-max`` to at least 60% of the
period of its clock. The timing views carry no driver, so the top's own
timing takes its real drivers and wires through the views' tables.

The ``-min`` delays are the hold budget. At an input the partition tolerates
a change as early as its own mean register clock arrival, because its hold
checks put the 0.05 ns uncertainty on top of that. The top must therefore
hold each input until the partition's registers have been clocked. At an
output the partition guarantees that nothing changes before its mean register
clock arrival plus 0.05 ns, and a register of the top that captures the
output may need no more than that.

``scan_en``, ``test_mode`` and ``bist_en`` come straight from the top's pins,
and ``scan_out`` goes straight to them. The top's pins give them 45% of the
period (3.213 ns), so the same 4.284 ns leaves 1.071 ns for the top's wiring
between its pin and the partition's, provided the partition's registers are
clocked with the top's own.

``ring_update`` reaches no register of the partition, whose ring node holds
no configuration, and ends on its antenna diode. Its budget matches no path,
and the views carry no arc for it.

Input hold bound
----------------

An input's hold arc in the timing views is the late clock at the capturing
register plus its hold time, less the early delay from the pin to that
register. It counts from the clock pin, with the derates and without the
uncertainty. The partition's sign-off launches each ``-min`` delay from the
early clock at the reference pin, so an input keeps its hold only while its
arc is at most that arrival less the 0.05 ns of hold uncertainty. The
reference pin is a register's clock pin
(``u_columns.g_column[5].u_column.sum[8]$_DFF_PP0_/CLK`` at ``core_clk`` and
``u_ring_node.frame[106]$_DFFE_PN0P_/CLK`` at ``ring_clk``).

Every SRAM is clocked ahead of its registers (the plan, section "Clock tree
and gating"), so the earliest sinks of ``core_clk`` are the three SRAM clock
pins, and the views' early arc of *L* is theirs. Both arcs of *L* also leave
out the derates that the constraint arcs include. At the slow corner the early
arc is 1.042 ns, the current store's early arrival of 0.990 ns divided by
0.95. The early arc less 0.05 ns, the bound used up to release 1.1, therefore
lies below the clock of every register in the partition. Counted from the
registers, the bound is the early arc with its derate, plus the memories'
smallest advance on their registers, less 0.05 ns. The plan gives that
advance as 0.33 ns at the slow corner and 0.13 ns at the fast one, late, or
0.30 and 0.12 ns early. The bound is then 0.990 + 0.30 - 0.05 = 1.24 ns at
slow and 0.430 + 0.12 - 0.05 = 0.50 ns at fast.

The table takes the bound from the reference pin. Its arrivals come from a
timing session outside ``make`` on the partition's sign-off netlist and
extraction with the constraints that the views were written from, at zero
clock slew as the arcs are read. The margin of an arc against this bound is
the partition's own hold slack at that input under those constraints, so the
bound holds wherever the partition's hold holds. Counted from the earliest register, the bound
would be 0.07 ns lower at slow and 0.02 ns lower at fast (1.172 and
0.489 ns). ``ring_clk`` reaches no SRAM, but its early arc also carries no
derate, so there the bound is 0.06 ns below the early arc less 0.05 ns.

.. list-table:: Clock arrivals and input hold bound, ns (views, netlists and extraction of make signoff at c240473, read with OpenROAD one corner a session)
   :header-rows: 1

   * - figure
     - slow
     - typ
     - fast
   * - early arc of *L* at ``core_clk``, from the views
     - 1.042
     - 0.662
     - 0.453
   * - SRAM clock pins, early
     - 0.990 to 1.017
     - 0.629 to 0.647
     - 0.431 to 0.441
   * - clock pins of the 3,213 registers on ``core_clk``, early
     - 1.222 to 1.381
     - 0.778 to 0.875
     - 0.539 to 0.592
   * - reference pin at ``core_clk``, early
     - 1.291
     - 0.817
     - 0.558
   * - bound at ``core_clk``
     - 1.241
     - 0.767
     - 0.508
   * - early arc less 0.05 ns, the bound up to release 1.1
     - 0.992
     - 0.612
     - 0.403
   * - reference pin at ``ring_clk``, early
     - 1.316
     - 0.833
     - 0.571
   * - bound at ``ring_clk``
     - 1.266
     - 0.783
     - 0.521

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - paths
     - exception
     - reason
   * - ``ring_clk`` to ``core_clk`` and ``core_clk`` to ``ring_clk``
     - ``set_max_delay 7.14 -ignore_clock_latency``, and ``set_false_path
       -hold`` between the two clocks
     - The capture request, the acknowledge and the snapshot cross as toggles
       through synchronizers of two or more stages, or as data held across
       them. One core period from the launching edge keeps every bit settled
       ahead of the stages that qualify it. The clocks are asynchronous, so
       the bound replaces the hold check.
   * - from ``core_rst_n``
     - ``set_max_delay 7.14 -ignore_clock_latency``, ``set_false_path -hold``
     - The reset is asserted asynchronously and released again by the local
       synchronizer. It also clears the ring node's core reset synchronizer,
       which must be asserted before an acknowledge cleared by the same reset
       has crossed its three ring stages, and in test mode it reaches every
       flop.
   * - ``ring_rst_n``
     - none
     - The ring master releases it on a ring clock edge, so it is timed as a
       ring input, for recovery and removal against ``ring_clk``, and passes
       through no synchronizer.

The top bounds its synchronized core reset to each partition's
``core_rst_n`` by 7.14 ns as well (``constraints/motion_search/functional.sdc``),
and flat timing bounds the whole path through the pin by 2 x 7.14 = 14.28 ns
(``constraints/motion_search/flat.sdc``).

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - constraints
     - case analysis
     - clocks
     - port budgets
   * - func
     - ``func.sdc``, then ``functional.sdc``
     - ``scan_en`` 0, ``test_mode`` 0
     - ``core_clk`` 7.14 ns, ``ring_clk`` 50 ns
     - as in the table of ports, with the exceptions above
   * - bist
     - ``bist.sdc``, then ``functional.sdc``
     - ``scan_en`` 0, ``test_mode`` 0, ``bist_en`` 1
     - as func
     - as func
   * - shift
     - ``shift.sdc``
     - ``scan_en`` 1, ``test_mode`` 1
     - ``scan_clk`` 40 ns on both clock ports
     - every input, ``core_rst_n`` included, and every output: ``-max`` 24.0
       and ``-min`` 0.0 from the mean arrival of ``scan_clk``, no exceptions

``scan_en`` and ``test_mode`` are held by case analysis in every mode, and
``bist_en`` in bist. ``bist_en`` reaches only registers (the two ingresses'
ready registers and one register at the top, and one in each partition),
which func and shift time at its budget. The flow times
one set of constraints, ``flow.sdc``, which is ``functional.sdc`` with
``test_mode`` held at 0 and setup cut from ``scan_en``, so that ``scan_en``
keeps its hold checks and hold repair. The timing views are written from
that set, which is why ``scan_en`` has hold arcs only, ``test_mode`` none,
and ``bist_en`` setup and hold arcs. In shift the top's pins give 45% of the scan period (18.0 ns), which
leaves 6.0 ns of the 24.0 for the top's wiring.

The top's side
--------------

The top's constraints hold no port budget for the partition. A path between a
retiming register and a partition port register is a register path of the
top in ``core_clk`` (or ``ring_clk``), timed with the same uncertainty and
derates as the partition (``constraints/motion_search/functional.sdc``), and
the top's sign-off takes the partition's side from its timing views. The two
budgets add up to one period only if the top clocks each retiming register
together with the partition's registers, whose arrival is the top's arrival
at the partition's clock pin plus the partition's insertion delay. With the skew
*d* as the retiming register's clock arrival less that of the partition's
registers, the top must meet the following.

.. list-table:: Conditions on the skew *d* at the retiming registers
   :header-rows: 1

   * - path
     - setup
     - hold
   * - retiming register to partition input
     - *d* + clock-to-output + wire at most 4.284 ns
     - *d* + clock-to-output + wire at least 0, early
   * - partition output to retiming register
     - wire + setup - *d* at most 4.284 ns
     - *d* at most wire - hold of the retiming register, early

The 804 retiming registers that drive partition inputs have a late
clock-to-output of 0.32 to 1.23 ns at the slow corner (median 0.79 ns), the
load of their wire and pin included. These figures come from a timing session
outside ``make`` on the netlists and extraction of make signoff at c240473,
loaded as for the delivered clock below. The setup conditions therefore leave
the top most of its 4.284 ns for the rest of the wire and for skew. The hold
conditions bind. A retiming register may be clocked earlier than the
partition's registers by no more than its own early clock-to-output and wire,
and later by no more than its early wire delay less its hold time. Each level
adds its own 0.05 ns of hold uncertainty.

At the clock pins the top must deliver the following.

* At each partition's ``core_clk`` and ``ring_clk`` pin, the retiming
  registers' arrival less the partition's insertion delay. The top's tree is
  built to place the partitions' registers, which lie behind their clock pins
  by the insertion delay of the views, at the mean arrival of the top's own
  registers.
* A slew near the one that the partition was signed off with. Its sign-off
  drives each clock pin from ``sg13g2_buf_4`` with no wire, which gives about
  0.05 ns at ``core_clk`` (13.5 fF) and 0.04 ns at ``ring_clk`` (6.8 fF) at
  the slow corner, from the cell's table. The insertion delay grows with the
  slew at the pin (at the slow corner, 1.454 ns at zero slew, 1.509 ns at
  0.097 ns and 1.548 ns at 0.174 ns, from the late arc of the slow view of
  make signoff at c240473), and the top's tree must count that growth.
* In shift, the same arrival at both clock pins of a partition, because the
  partition's shift constraints time both ports as one clock.

Measured figures
----------------

Timing views
   The table gives figures of the partition's timing views at the slow and the
   fast corner, ``search_partition_slow.lib`` and
   ``search_partition_fast.lib`` in ``build/motion_search/partition_views``,
   which the top's flow wrote from the sign-off command's extraction of the
   routed partition in make signoff at c240473. Constraint arcs are read at
   zero clock and data slew, and clock-to-output arcs at zero clock slew and
   no load beyond the pin's own. All arcs count from the partition's clock
   pin, so they include its insertion delay *L*, read from the rising arcs.
   The bound is what the budget allows, with whichever of the view's two arcs
   for *L* gives the tighter bound, and without the derates: a late
   clock-to-output of at most *L* + 2.656 ns, an early one of at least
   *L* + 0.05 ns, an input setup of at most 2.656 ns - *L* and an input hold
   of at most *L* - 0.05 ns (19.8 ns in place of 2.656 at ``ring_clk``). The
   input hold bounds of the table therefore take the early arc, which is the
   SRAMs' clock, and the bound that applies to the hold arcs is the one
   derived in section "Input hold bound".

.. include:: generated/timing_views.rst

Every figure lies inside its bound except input hold arcs against the
table's hold bounds. At the slow corner the hold arc of ``bc_data[47]`` is
0.997 ns against 0.992 ns, and at the fast corner the arcs of 71 of the 200
bus inputs and those of ``bist_en`` and ``bist_start`` exceed 0.403 ns, by up
to 0.023 ns. Against the bound derived from the reference pin, no arc of the
slow, typical or fast view misses, the ring inputs included. The table gives
the largest arc of each group and what the bound leaves above it.

.. list-table:: Largest input hold arc of each view against the input hold bound, ns (views of make signoff at c240473)
   :header-rows: 1

   * - inputs
     - slow
     - typ
     - fast
   * - bus inputs
     - 0.997 (``bc_data[47]``), 0.244 left
     - 0.617 (``bc_data[47]``), 0.150 left
     - 0.426 (``bc_data[47]``), 0.082 left
   * - test inputs at ``core_clk``
     - 0.916 (``scan_in[0]``), 0.325 left
     - 0.587 (``bist_start``), 0.180 left
     - 0.414 (``bist_start``), 0.094 left
   * - ring inputs except ``ring_update``
     - 0.623 (``ring_si``), 0.643 left
     - 0.418 (``ring_si``), 0.365 left
     - 0.303 (``ring_si``), 0.218 left
   * - bound at ``core_clk`` and ``ring_clk``
     - 1.241, 1.266
     - 0.767, 0.783
     - 0.508, 0.521

Neither the top's sign-off, which times these arcs, nor the flat timing finds
a hold violation. Clock-to-output grows with the real load and clock slew,
which the top's timing reads from the same tables, so the margins there are
smaller than these.

Note that the input capacitance is far larger than a 50 um wire and a flop
would give. The median over the bus inputs is 0.092 pF at the slow corner,
and ``bc_data[66]`` drives 0.20 pF of wire to its first cell, a hold delay
cell, so many inputs reach their first cell over a much longer wire than the
partition budget assumes. The setup and hold figures above already include
these wires.

Views against flat timing
   ``make view-correlation`` times each port of ``u_partition0`` through the
   views and flat, with the partition's netlist and parasitics, at both
   corners, and writes the comparison to
   ``build/checks_timing/views/table.txt``. A view may be at most 0.05 ns
   optimistic. The check compares 77 outputs and 209 inputs. ``core_rst_n``
   and ``scan_in[3]`` are left out, because their paths are bounded only by
   maximum delays, which a view cannot carry. A negative figure means that
   the view is pessimistic.

   Flat timing reads the partition's extraction beneath each instance with
   its coupling capacitance kept, which counts it at full value, as the
   partition's own reading and its views do. With the default reduction to
   ground, the coupling on the partition's port nodes is lost beneath an
   instance path and the boundary nets read light. ``make flat-parasitics``
   checks the reading at both corners: the wire capacitance of each net at a
   port of ``u_partition0`` must lie within 0.5% of the totals of the two
   nets that meet at the pin in the two extractions.

.. include:: generated/view_correlation.rst

The check passed, with every figure within the tolerance.

Delivered clock
   ``make delivered-clock`` reads the top's clock at each partition's clock
   pins on the sign-off netlists and extraction of both levels, loaded as the
   flat-timing check loads them, in func and at one corner a session, and
   writes ``build/checks_timing/delivered_clock_slow.txt`` and
   ``delivered_clock_fast.txt``. Each arrival is taken at the input of the
   partition's first clock cell behind its pin and is the late one, with the
   5% derate, so the early arrival is 0.95/1.05 of it. The last column is the
   mean late clock arrival at the partition's port registers less that at the
   registers at the other end of the same register paths across its pins. At
   ``core_clk`` these are the top's retiming registers, one at each of 273
   pins (the bus pins, ``bist_start``, ``bist_done`` and ``bist_fail``). The
   ``ring_clk`` paths carry only the ring frames, which pass from the top's
   ring node through P0, P1, P3 and P2 to ``ring_so``, so there the other end
   is the neighbouring ring node. The check fails where a pin, its clock cell
   or a register path across the pins is not found.

.. include:: generated/delivered_clock.rst

At ``core_clk`` each partition's port registers are clocked earlier than the
retiming registers on average, by 0.12 to 0.28 ns at slow and 0.02 to
0.07 ns at fast, so the mean skew *d* is positive at every partition. A
session outside ``make`` on the same netlists and extraction puts the mean
arrival at the partition's port registers 1.47 ns behind the ``core_clk``
pin at slow and 0.64 ns at fast, at every partition. The views' late arcs
give 1.47 ns and 0.63 ns at the measured slew. The slew at ``core_clk`` lies
between 0.030 and 0.031 ns, below the 0.05 ns that the partition was signed
off with, and at ``ring_clk`` it lies between 0.043 and 0.070 ns, above the
0.04 ns of the partition's sign-off. The flat timing counts both.
