.. ===========================================================================
.. r03_clock_tree_trial.rst  clock tree and routing trial on the run 02 placement
.. ===========================================================================

====================================
Run 03: Clock Tree and Routing Trial
====================================

1 Run
=====

The clock-tree stages (flow/cts.tcl, flow/cts_repair.tcl) ran on the run 02
placement at CF_MACS = 4, and global and detailed routing (flow/route.tcl) on
an earlier CF_MACS = 5 placement. The figures at the clock tree use placement
parasitics, those at global route global-route parasitics.

===========================  =========  ===========  ====================  ==========  ============
Stage                        Time       Peak memory  Setup WNS / TNS (ps)  Hold WNS    Hold buffers
===========================  =========  ===========  ====================  ==========  ============
tree, CF_MACS 4              1:00       4.6 GB       -                     -           -
repair, CF_MACS 4            24:45      4.8 GB       -139 / -659           +11.9 ps    2,422
repair, CF_MACS 5            28:22      5.0 GB       -191 / -2,115         -2.3 ps     2,224
global route, CF_MACS 5      13:20      6.1 GB       -215 / -2,788         +9.7 ps     141 more
===========================  =========  ===========  ====================  ==========  ============

2 Clock tree
============

The clock report at the slow corner in func mode counts flip-flop clock pins
and lists the macros apart. The table gives the figures.

=========  ===============================  ======================
Clock      Insertion at latest flop (ps)    Skew in domain (ps)
=========  ===============================  ======================
clk_adc    322 (target 350)                 19
clk_d2     354 (target 420)                 6
clk_d4     374 (target 420)                 64
clk_cfg    110                              3
clk_bt     199                              16
=========  ===============================  ======================

The skew at the cross-ratio flip-flops was 40 ps between clk_adc and clk_d2
and 71 ps between clk_adc and clk_d4, within 80 ps. The 17 macro clock pins
landed at 338 to 414 ps, so six of them put clk_d4's spread over 80 ps. The
two divider gates were placed 30 to 45 um from the clk_adc pin. The SLVT share
was 12.2%, and 190 hold buffers sat on the 1,313 macro inputs.

3 Diagnosis
===========

The remaining setup misses were the two RTL paths of run 02 (adc_valid into
the invalid count, the AXI readies), which the placement had not yet taken
up. Global route left no overflow on any layer (wire length 681,603 um, M2 at
48% and M3 at 41%).

Detailed routing did not finish. The router grew past 20 GB at 8 threads and
past 15 GB at 2 threads, each time about a tenth into its first iteration, and
was stopped there to keep within the memory shared with other runs. No
routed database, GDS or DRC count exists yet. The next routing run needs the
machine to itself, with about 30 GB, or a lighter first iteration.
