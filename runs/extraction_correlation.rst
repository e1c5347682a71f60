Extraction correlation
======================

The top's ECO repairs setup on the router's own extraction of the routed
database, with a margin of 0.4 ns (``ECO_SETUP_MARGIN``), because that
extraction had read the worst path about 0.3 ns better than sign-off's. This
run compares the flow's extraction with sign-off's at both levels, finds the
cause of the difference and tries a fix.

Method
------

Sign-off extracts each level once, on the layout that it exports from the
flow's ``6_final.def`` with fresh technology and cell LEFs. It sets the cut
layers to the kit's via resistance (Cont 22, Via1 to Via4 20, TopVia1 4,
TopVia2 2.2 ohm), uses the rules file of the IHP platform
(``IHP_rcx_patterns.rules``, model 0) and writes one SPEF for each corner,
differing only in ``*C_UNIT``: 1.12 pF at slow, 1 pF at typical and 0.88 pF
at fast. The flow's final report extracts with the same rules file and the
same model, but once, into a single ``6_final.spef`` with a unit of 1 pF,
which the flow then reads at every corner.

``make extraction-correlation`` (``flow/correlation.mk``) extracts each
level's sign-off layout (``build/LEVEL/signoff/layout/final.def``) in the
router twice. The first extraction reproduces the flow's final report: the
platform's ``setRC.tcl`` is sourced after a Liberty file, then the design is
extracted. The second is the candidate fix: the cut layers get the
technology LEF's resistance back, and the SPEF is copied with its
capacitance unit scaled as sign-off scales it. The layout is taken from
sign-off's own export because the top's results were rebuilt during this
run, after its sign-off. For the partition, whose results are still those
that sign-off judged, the reproduced extraction matches the flow's own
``6_final.spef`` within 0.03% in total capacitance and 0.01% in total
resistance, and gives the same slack table within 1 ps.

``flow/scripts/extraction_correlation.tcl`` then times sign-off's netlist
(``layout/final.v``) in ``sta`` with ``func.sdc``, the slow libraries for
setup and the fast ones for hold, and the partition's routed timing views at
the top. It reads sign-off's SPEFs, takes the 20 worst setup endpoints at
slow and the 20 worst hold endpoints at fast by that slack, then reads the
flow's SPEF into the same corners and times the same endpoints again. It also
sums the capacitance and resistance of the largest nets on the 5 worst setup
paths in both files. The target fails if a SPEF, the sign-off layout or a
report is missing, and ``make test-extraction-correlation`` checks that it
fails without sign-off's extraction.

The figures come from the sign-off runs in ``build/search_partition/signoff``
(extraction at 18:38) and ``build/motion_search/signoff`` (extraction at
21:37), and from the scratch output in ``build/correlation``.

Results
-------

Slack difference is the flow's slack minus sign-off's at the same endpoint,
so a positive figure is the flow's optimism.

================  =====  ==============  ==============  ==============
Level             Check  Flow as built   Via resistance  Candidate fix
                                         only
================  =====  ==============  ==============  ==============
search_partition  setup  +0.075 ns       +0.070 ns       -0.008 ns
search_partition  hold   +0.024 ns       +0.011 ns       +0.003 ns
motion_search     setup  +0.668 ns       +0.489 ns       +0.059 ns
motion_search     hold   +0.041 ns       +0.030 ns       +0.023 ns
================  =====  ==============  ==============  ==============

Each figure is the largest difference over the 20 endpoints. The middle
column is the candidate extraction read without corner scaling. The worst
setup endpoints at the top were, as built and with the fix:

.. code-block:: text

   endpoint                                             flow   signoff      diff
   g_partition[1].u_retiming.bist_start$_DFF_PP0_/D    0.923     0.255    +0.668
   u_strip_broadcast.valid_q[0]$_DFF_PP0_/D            0.927     0.334    +0.594
   g_partition[1].u_retiming.u_cmd_gate.u_cell/GATE    0.791     0.449    +0.342

   g_partition[1].u_retiming.bist_start$_DFF_PP0_/D    0.206     0.255    -0.049
   u_strip_broadcast.valid_q[0]$_DFF_PP0_/D            0.393     0.334    +0.059
   g_partition[1].u_retiming.u_cmd_gate.u_cell/GATE    0.306     0.449    -0.143

One more is the partition's scan input (``u_partition0/scan_in[0]``, +0.201 ns
as built, -0.036 ns with the fix), and the 16 others are output ports
(``m_out_tdata``), which differ by at most 0.025 ns as built.

Totals over all nets, the flow's extraction against sign-off's typical
(nominal) file:

================  =============  ===========  ===========
Level             Extraction     Capacitance  Resistance
================  =============  ===========  ===========
search_partition  as built       1.037        0.221
search_partition  candidate fix  1.037        0.996
motion_search     as built       1.003        0.350
motion_search     candidate fix  1.003        0.996
================  =============  ===========  ===========

The largest nets on the worst top paths, as built, at slow:

.. code-block:: text

   net          flow_c  signoff_c  ratio   flow_r  signoff_r  ratio
   net13742     552.12     614.58  0.898   1836.1     5248.0  0.350
   net3630      285.46     320.00  0.892    928.5     2090.7  0.444
   net8203      222.58     253.47  0.878    666.9     2045.9  0.326

Capacitance is in fF and resistance in ohms. With the fix, the same nets come
to within 1.6% in capacitance and 0.6% in resistance, except net11701 at
1.136 in capacitance.

Cause
-----

Two settings differ, and both make the flow optimistic at the slow corner.

The platform's ``setRC.tcl`` gives each via a resistance with
``set_layer_rc -via`` (2.0E-3 kOhm on Via1 to Via4, 0.4E-3 on TopVia1,
0.22E-3 on TopVia2). In the router this writes the resistance of the cut
layers in the database, where the extraction then reads it: the final
database holds 2.0, 0.4 and 0.22 ohm, a tenth of the kit's LEF values. The
flow's total net resistance is therefore 22% of sign-off's at the partition
and 35% at the top. Setting the cut layers back to the LEF's values alone
brings both totals within 0.4% of sign-off's, so via resistance accounts for
the whole difference in resistance. Metal resistance and capacitance come
from the rules file in both extractions.

The flow also reads one nominal extraction at every corner, where sign-off
scales capacitance by 1.12 at slow and 0.88 at fast. The flow's nominal
capacitance is within 0.3% (top) and 3.7% (partition) of sign-off's, so at
slow it is 7% to 10% low. The share of each cause differs from path to
path. At ``bist_start`` the via resistance is worth 0.47 ns and the scaling
0.25 ns, at ``valid_q[0]`` 0.11 ns and 0.43 ns. Both paths cross the die on
long wires. The partition's paths are shorter, and there the difference stays
below 0.08 ns. The split between ground and coupling
capacitance differs too (sign-off grounds couplings below 0.1 fF), which the
timer does not see, since it grounds every coupling.

Fix
---

The smallest fix is in the ECO's own extraction, the only one that decides
a repair. In ``flow/scripts/top_eco.tcl``, ``extract_routed`` becomes:

.. code-block:: tcl

   proc extract_routed {} {
     # the platform's RC settings leave a tenth of the kit's via resistance on the cut
     # layers, which the extraction takes, so the technology LEF's values go back first
     foreach {layer ohms} {Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
       [[ord::get_db_tech] findLayer $layer] setResistance $ohms
     }
     define_process_corner -ext_model_index 0 X
     extract_parasitics -ext_model_file $::env(RCX_RULES)
     write_spef $::env(RESULTS_DIR)/5_4_eco.spef

     # max RC at slow and min RC at fast, as sign-off scales its one extraction
     set channel [open $::env(RESULTS_DIR)/5_4_eco.spef]
     set text [read $channel]
     close $channel
     foreach {corner scale} {slow 1.12 fast 0.88} {
       regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled
       set spef $::env(RESULTS_DIR)/5_4_eco_$corner.spef
       set channel [open $spef w]
       puts -nonewline $channel $scaled
       close $channel
       read_spef -corner $corner $spef
     }
   }

and in ``flow/motion_search/config.mk`` the margin becomes
``ECO_SETUP_MARGIN = 0.1``, with its comment changed to say that the ECO
extracts as sign-off does. The ECO writes its database with the kit's via
resistance, and the next stage sources ``setRC.tcl`` again, so the later
stages keep their present behaviour. The repair's estimates for the nets
that it moves may also take the kit's via resistance while the ECO runs,
which was not checked.

The final report's ``6_final.spef`` of both levels has the same two faults.
A ``PRE_FINAL_REPORT_TCL`` hook that sets the cut layers as above would
mend its resistance, but its single file can't be scaled per corner
without a change to the report script. Its users are the partition's timing
views for the top, made at each corner from the one file, and the timing
checks of the Makefile, which take sign-off's extraction whenever it is
newer than the layout.

Remaining margin
----------------

With the fix, the worst setup difference over both levels is +0.059 ns
(``u_strip_broadcast.valid_q[0]`` at the top), left by the difference in
capacitance between the two extractors (net11701 is 13.6% higher in the
flow's). An allowance of 0.04 ns covers endpoints beyond the 20 compared and
the repair's own timer, which was not correlated here. The ECO's setup
margin can therefore come down from 0.4 ns to 0.1 ns. Note that as built the
flow was optimistic by 0.668 ns at the top's worst endpoint, more than the
present 0.4 ns margin covers. The top passed sign-off all the same, with
0.255 ns of slack there.

What was not checked
--------------------

The fix was tried on copies of the extraction only. The ECO itself was not
rerun with it, so its effect on the repair and on sign-off is unmeasured.
The partition's timing views, which the top's correlation uses for the four
partitions, were made from the flow's optimistic ``6_final.spef``; their
internal paths were not corrected. The top's sign-off extraction leaves 2
drivers without parasitics that the flow's extraction annotates, and they were
not looked into. Only the functional mode was compared. Reading a
second SPEF into the same corners depends on the timer replacing each net's
parasitics. The script checks this by reading sign-off's file again and
comparing the first endpoint's slack.

On the closing run
------------------

The fix went into the flow (the final report's extraction takes the LEF's
via resistance, and the views and the ECO take it scaled per corner), the
ECO margin became 0.1 ns, and the partition's views were written again from
the scaled extraction. ``make extraction-correlation`` on the closing run's
layouts and sign-off extractions (commit 17d782e) gives:

.. list-table:: Worst flow minus sign-off slack over the 20 worst endpoints, ns
   :header-rows: 1

   * - level, check
     - the platform's extraction
     - the flow's extraction as it now is
   * - partition, setup (slow)
     - +0.075
     - -0.008
   * - partition, hold (fast)
     - +0.024
     - +0.003
   * - top, setup (slow)
     - +0.511
     - +0.052
   * - top, hold (fast)
     - +0.021
     - +0.003

The target's labels keep the names of the first comparison: "flow" is the
platform's extraction, which the flow no longer uses, and "candidate" the
flow's extraction as it now is. The ECO on the closing layout ended at
+0.12 ns on the flow's extraction, and sign-off read +0.133 ns.
