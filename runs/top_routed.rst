Top routed
==========

The top was taken from its placed database through the clock tree, routing,
fill and the GDS merged with the partition's, with the routed partition's
views written one corner per session (commit 537d257's scripts). Seven
layouts were made; the rows below are those that decided something, with
sign-off's own timing (``--only timing,layout``).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS, TNS, func, ns
     - worst hold, ns
     - electrical
   * - 1
     - first route
     - -0.879, -0.892
     - -0.614 (shift removal)
     - ``scan_in[2]`` without a port buffer
   * - 2
     - hold repair against the shift constraints, port buffers
     - -1.196, -1.345
     - -0.246 (shift, ``scan_in[4]``)
     - pass
   * - 3
     - every shift hold cell kept
     - -2.158, -2.758
     - +0.029
     - 388 fF on a bus strip net
   * - 6
     - capacitance and slew margins in every stage
     - -3.440, -3.894
     - +0.062
     - pass, but clock latency rose to 5.4 ns
   * - 7
     - margins at global routing only
     - -2.150, -2.154
     - +0.044
     - 362 and 330 fF against 300 fF, ``s_ref_tvalid`` without a buffer

Run 7 has 16,753 placed cells (366,456 um2), a global route that ended with
9,306 overflowed tracks, most of them in the bus strips (an earlier version
of this record said there was none), no router violation, a clock latency of 3.95 ns (core mean) and 4.69 ns
(ring), 1.04 ns of skew, shift setup +1.37 ns and a static drop of 0.22%
against the top's 1.0% share. The drop is an estimate, because the
partitions' power reaches the top only through their Liberty.

The two setup misses are ``scan_in[4]`` into
``u_ring_node.held_config[15]``, a ring-domain flop at the start of chain
4, in func and bist mode. The crossing is bounded at one core period with
``-ignore_clock_latency``, but the port's input delay counts from the mean
clock arrival (3.95 ns) plus 45% of the period, which already passes
7.14 ns. Layout can't mend it: a chain must start on a core-clock flop, or
the scan input into ring-domain flops needs its own reasoned bound. The
capacitance misses sit on long nets of the bus strips, and the missing
port buffer on ``s_ref_tvalid`` was removed by repair after the tree.
DRC, LVS and a whole sign-off run of the top were not run.
