.. ===========================================================================
.. r13_btrx40.rst  the 40-tap derivative btrx40, first synthesis to layout
.. ===========================================================================

==========================================
Run 13: The 40-Tap Derivative btrx40
==========================================

1 Configuration
===============

btrx40 is the block with five channel-filter slices (40 taps, 19 macros). It
is built from ECO 1's patched copy of the RTL (build/eco1/src), so the
hop-channel limit of release 1.2 is part of its synthesis, with
BTRX_CF_MACS = 5 given in btrx40/design.json and in btrx40/config.mk. The
define enters rtl/btrx.v on the parameter's own line, so no line of the
block's RTL moves. The block's synthesis at that commit gave the netlist of
runs 06, 10 and 11 again (SHA-256 4fe1f562..., 110,049 cells).

``make signoff-btrx40`` builds the derivative into build/btrx40 with the
block's stages, constraints and settings. It differs from the block in the
fixed outline (DIE_WIDTH), the design description, and
btrx40/macro_hold.sdc, which the flow reads after the SDC (section 4).

2 First synthesis
=================

The first synthesis used the block's ORFS settings on the patched copy at
five slices. The table gives its figures beside the block's.

================================================  ==============  ==============
Figure                                            Block           btrx40
================================================  ==============  ==============
cells (Yosys statistics)                          110,049         118,500
chip area, macros included (um2)                  15,634.9        16,732.6
standard-cell area at the floorplan (um2)         13,030          13,988.8
macro area (um2)                                  2,870           3,033.6
macros                                            17              19
flip-flops swapped to scan flip-flops             5,343           5,431
flip-flops on the eight scan chains               5,305           5,393
synthesis time, one thread (this machine)         15:00           16:48
================================================  ==============  ==============

The derivative has 2.2% more cells than the 116,000 of its locked planned
size, which the size check allows (1.5 times). Both syntheses ran side by
side, each with ABC on one core. This machine takes about twice the time of
the one that ran releases 1.0 to 1.2 (6:50 for the block in run 11).

3 Floorplan
===========

flow/floorplan.tcl sized the outline by the block's rule: the smallest
multiple of 1.08 um for W whose L-shaped core holds cells and macros at 54%.

.. code-block:: text

   Outline: cells 13988.8 um2 + macros 3033.6 um2 at 54% need 31523.0 um2 -> W 292.68 um, H 146.34 um, core 31650.1 um2

The outline is then fixed as DIE_WIDTH = 292.68 um in btrx40/config.mk, and
signoff/btrx40.toml bounds the bounding box (42,830.8 um2) by a goal of
42,840 um2. The table compares the outlines.

====================================================  ==================  ==================
Figure                                                Block               btrx40
====================================================  ==================  ==================
outline (um)                                          282.96 x 141.48     292.68 x 146.34
bounding box (um2)                                    40,033              42,831
L-shaped core (um2)                                   29,568              31,650
chf columns, history macro x origin (um)              166.32 to 276.34    171.17 to 286.03
column pitch (um)                                     36.68               28.73
====================================================  ==================  ==================

The same script placed the 19 macros by query, the tuning macro at the inside
corner and five chf columns from its east side to the east edge, and every
port on the block's edges. runs/btrx40_floorplan.png shows the placed
database of section 4. The floorplan check passed on it:

.. code-block:: text

   pass die 292.68 x 146.34 um without its northeast quarter
   pass utilization 54.8% of the L-shaped core (31650 um2)
   pass 19 macros checked for orientation, region and halo
   pass 196 ports checked for edge and layer
   pass signal routing up to M7
   pass 5393 flops on 8 chains

4 Macro-input hold in the flow
==============================

The block's flow repaired hold with a 15 ps margin after the tree and after
global route, and sign-off still read +5.5 ps at the worst macro input at FF,
which took ECO 1's delay cells to reach the 12 ps margin. The derivative must
meet that margin without an ECO, and its macro clock pins stay balanced with
the flip-flops (flow/macro_taps.tcl aims each macro's clock at the middle of
its domain's flip-flop arrivals and never earlier).

btrx40/macro_hold.sdc gives the macro clock pins 20 ps of hold uncertainty
in place of clk_d4's 8 ps, so the flow's hold repair aims at 27 ps at every
macro input, 12 ps more than elsewhere. A pin's uncertainty replaces its
clock's in OpenSTA, so the file sets clk_d4's setup uncertainty (113 ps) on
the same pins again. A timing session on the floorplan database showed the
20 ps at the macro pins for hold and 113 ps for setup. Sign-off and the
own checks read constraints/func.sdc and shift.sdc only.

5 CI
====

``.ci/run`` at ed0726b in a fresh clone with an empty HOME passed in
1,612 s (26.9 min). It ran at nice 19 beside the clock-tree stage of section
6 on this machine. The derivative's synthesis (16:50) and the block's
(16:07) ran side by side, and either chain of synthesis, global placement
(4:03 and 4:16) and the early sign-off run is about 25 minutes here, so the
20-minute aim is missed on this machine by the synthesis time alone. CI runs
every part of the derivative that section 3 of the statement asks for: its
lock, design and bench checks, its hop-latency and four-state tests, its
flow through CI placement, the floorplan check and its early run.

``.ci/run`` at 6b59423, in a fresh clone with an empty HOME and nothing else
on the machine, passed in 1,333 s (22.2 min). Its stage times were:

.. code-block:: text

   build/flow/synth.odb: 13:21.02 elapsed, 743944 KB peak
   build/btrx40/flow/synth.odb: 14:38.08 elapsed, 763424 KB peak
   build/btrx40/flow/floorplan.odb: 0:32.79 elapsed, 746836 KB peak
   build/flow/floorplan.odb: 0:31.32 elapsed, 682320 KB peak
   build/btrx40/flow/pdn.odb: 0:35.60 elapsed, 1059836 KB peak
   build/flow/pdn.odb: 0:29.26 elapsed, 965648 KB peak
   build/btrx40/flow/place_global_ci.odb: 2:55.32 elapsed, 1477528 KB peak
   build/flow/place_global_ci.odb: 2:36.04 elapsed, 1279100 KB peak

The derivative's chain is the longest, 18:42 to its CI placement and about
2:40 for its early run. The block's chain alone comes to about 19.6 minutes
here, so leaving the derivative's flow out would save under two minutes and
would not meet the aim with any margin. Each synthesis spends 88% of its time
in one ABC call; changing that would change the block's netlist. CI keeps
both products, and the aim stays missed on this machine.

6 Trial run 13.1
================

Trial 13.1 is ``make PRODUCT=btrx40 build/btrx40/flow/results/final.gds`` in
the working checkout, started at af1c7dd on the netlist of section 2, whose
RTL differed from af1c7dd's only in how the define entered rtl/btrx.v (the
same parameter value, with source attributes six lines apart). The netlist
and the floorplan were marked up to date with make's -o, so the run went on
from them. It is a closure trial, not the release run, and ran at 8 threads
beside CI, the testbench work and a timing probe. The stage times were:

.. code-block:: text

   build/btrx40/flow/floorplan.odb: 0:37.81 elapsed, 746336 KB peak
   build/btrx40/flow/pdn.odb: 0:37.71 elapsed, 1060376 KB peak
   build/btrx40/flow/place_global.odb: 33:40.75 elapsed, 2180576 KB peak
   build/btrx40/flow/place.odb: 5:59.13 elapsed, 2684684 KB peak
   build/btrx40/flow/cts_tree.odb: 3:19.38 elapsed, 4809988 KB peak
   build/btrx40/flow/cts.odb: 2:14:55 elapsed, 5270744 KB peak

Placement met setup at every clock on placement parasitics (clk_adc +2.2 ps
after detailed placement). In the clock-tree stage, about an hour went to the
macro clock taps, which moved 16 of the 19 macro clocks nearer the middle of
the clk_d4 flip-flop arrivals, and about an hour to hold repair, which
inserted 2,388 hold buffers (2,108 at the block's tree in run 06) and left
the flow's worst hold at +12.9 ps with setup met. Global routing had no
overflow on any layer (M2 at 48.9% and M3 at 42.2% of their resources,
707,017 um of wire), with setup at -20.8 ps and hold at -7.8 ps before its
repair:

.. code-block:: text

   Total          4117361        906432           22.01%             0 /  0 /  0
   tns max -75.60
   wns max -20.78
   worst slack min -7.84

The repair at global route inserted 9 buffers for slew and 207 hold buffers,
which left the flow's setup at -2.1 ps and its hold at +4.5 ps, with both
corners in one session:

.. code-block:: text

   tns max -2.09
   wns max -2.09
   worst slack min 4.45

Detailed routing went on, since setup was above the stage's -50 ps floor.
The session was stopped in the fourth iteration (iteration 3), about two
hours into the route stage, while CI and the bench work shared the machine.
Each iteration had taken 15 to 45 minutes, and detailed routing used about
34 GB.

The next session resumed the trial from the saved global route. A script of
its own, outside the repository, opened route_global.odb through
flow/open.tcl, checked that it held the global route, and ran the same
``detailed_route`` command as flow/route.tcl, at 8 threads, with nothing else
on the machine. Its iterations are listed below, with the stopped run's and
run 06's for the block, which reached 0 in seven.

=========  ====================  ====================  =============
Iteration  btrx40, stopped       btrx40, resumed       block, run 06
=========  ====================  ====================  =============
0          23,620                23,331                21,913
1          2,496                 2,716                 -
2          1,715                 1,485                 -
3          1,354 at 50%          52                    -
4          -                     5                     -
5          -                     5                     -
6          -                     0                     0 (iteration 6)
=========  ====================  ====================  =============

The two runs differ from iteration 0 on: the stopped run went on in the
session that had written route_global.odb, and the resumed one read it
back, so the resumed run did not repeat the stopped one exactly. The
resumed detailed route took 1 h 22 min (1 h 30 min for the session, 34.9 GB
peak) and left 536,639 um of wire, 1,164,741 vias, no DRC violation and no
antenna violation. The finish stage then took 6 min 29 s, and read setup
met at both corners and hold at +9.2 ps in the flow's view (both corners in
one session).

7 Trial 13.1: views, own checks and sign-off
=============================================

On the routed database the trial ran the rest of ``make signoff-btrx40`` in
the working checkout, with make's -o on every stage before final.odb. It ran
in two makes, since scan-shift and the read-back name no prerequisite (section
10): ``make PRODUCT=btrx40 -j4`` of final.odb, final.gds, views,
checks-derivative and checks-bad-derivative (25 min 48 s), then ``make -j2``
of views-readback and views-readback-bad (18 min 53 s). Sign-off was run
beside them with --record (below). The view sessions took:

.. code-block:: text

   build/btrx40/flow/results/final.odb: 6:28.70 elapsed, 5903856 KB peak
   build/btrx40/flow/results/final.gds: 0:28.20 elapsed, 974516 KB peak
   build/btrx40/views/btrx40_slow.spef: 3:26.85 elapsed, 2334624 KB peak
   build/btrx40/views/btrx40_slow.lib: 3:20.76 elapsed, 1782856 KB peak
   build/btrx40/views/btrx40_shift_slow.lib: 3:49.26 elapsed, 1783264 KB peak
   build/btrx40/views/btrx40_typ.lib: 3:50.79 elapsed, 1792132 KB peak
   build/btrx40/views/btrx40_fast.lib: 3:43.84 elapsed, 1798064 KB peak
   build/btrx40/views/btrx40_func.sdc: 1:57.69 elapsed, 1821300 KB peak

Every own check passed, and each failed on its broken input
("own-checks-bad: every check failed on its broken input", "PASS
scan-shift-bad", "check-floorplan-bad: the check failed on both bad inputs
as planned", "views-readback-bad: every read-back check failed on its broken
view"):

.. code-block:: text

   PASS SLVT share 12.2% of 118060 standard-cell instances (limit 35%)
   PASS hold buffers: 197 at 1446 inputs of 19 macros (0.14 an input), 814 buffers in all on those inputs, 2595 hold buffers in the block
   INFO final utilization 56.2% of the L-shaped core (17784 of 31650 um2, 122624 instances)
   PASS scan_shift                      (chains 0 and 3: 872 flops, 1, 2, 4 and 5: 873, 6: 96, 7: 61)
   PASS hop_latency: 128 strobes, worst 23778 ps against 34160 ps
   PASS xstate: no control output unknown after the standard start, 40 words exact
   PASS macro hold: every timed input at least 12 ps (func, 1028 macro inputs, worst hold 22.81 ps at FF, worst setup 2813.95 ps at SS)
   PASS macro hold: every timed input at least 12 ps (shift, 1028 macro inputs, worst hold 22.81 ps at FF, worst setup 8862.24 ps at SS)
   PASS views-readback: every view read back as the block

The clock report at SS in func mode (build/btrx40/views/btrx40_clocks_slow_func.rpt):

.. code-block:: text

   slow     func   clk_adc     982      280.2      298.2       18.0
   slow     func   clk_bt       82      114.8      122.7        7.9
   slow     func   clk_cfg     108      100.7      111.5       10.8
   slow     func   clk_d2      278      328.8      335.3        6.5
   slow     func   clk_d4     4004      288.0      359.6       71.6
   slow     func   clk_d4 macros     19      310.8      356.3          -
   PASS slow func clk_adc/clk_d2: skew 46.7 ps over 174 cross-ratio flip-flops
   PASS slow func clk_adc/clk_d4: skew 55.2 ps over 311 cross-ratio flip-flops

The 19 macro clocks arrive between 310.8 and 356.3 ps, inside the clk_d4
flip-flops' 288.0 to 359.6 ps, so the domain with its macros spans the
flip-flops' 71.6 ps (block: 66.4 ps, 70.7 with its 17 macros). That is the
headroom that DV-8 asked about: 8.4 ps. In shift mode, where all 5,264
flip-flops behind clk_adc share one clock, the spread is 79.4 ps at SS;
shift has no skew limit of its own, as for the block (66.4 ps there).

The read-back found the abstract, the GDS (19 macros: 5 fakeram7_128x64,
5 fakeram7_64x21, 9 fakeregfile_32x46) and the SPEF (118,690 of 118,690
nets) as the block, and the models within +2.9 ps of the block at every
port group, func and shift, at three corners.

``signoff run signoff/btrx40.toml -j 8 --record`` (53 min 6 s, 12.5 GB) gave:

.. code-block:: text

   SIGNOFF PASS btrx40: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: bench_d4_cycles_per_output=33.181 synth_cells=1.1848e+05 die_area_um2=42831 core_area_um2=42358 cell_area_um2=14618 wire_length_um=5.3664e+05 power_mw=65.099 period_ns=0.94118 setup_slack_ns=0.022519 hold_slack_ns=0.002368 timed_endpoints=23941 exceptions=38 excepted_endpoints=1323 max_delays_ns=31.401

Its record check wrote the 14 figures into runs/signoff.csv (DV-7). Setup
was +22.5 / +256.9 / +313.6 ps at SS / TT / FF in func, hold +31.2 / +19.2 /
+9.2 ps in func and +23.5 / +8.7 / +2.4 ps in shift; the worst hold (shift,
FF) is the figure recorded. Static IR drop was 1.49% on VDD and 1.00% on
VSS, power 65.1 mW on the workload at TT (an estimate: the macros have
typical views only), and DRC ran on 90 of the die's 450 windows with no
violation in the judged rules. The bench passed on the RTL and gatesim
(18 items) on the synthesized and the final netlist; mutants 93.3% / 95%,
coverage 99.8% / 98.8%.

8 Machine time of a release run
===============================

The stage times of this machine (a 2.0 GHz host, about twice as slow as the
one of runs 01 to 12) add up, for one clean ``make signoff-btrx40``, to:

==========================================  ===========  ==========================
Stage                                       Time         Measured in
==========================================  ===========  ==========================
Synthesis                                   17 min       CI, section 5
Floorplan, grid, global placement, place    41 min       trial 13.1
Clock tree and its repair                   2 h 18 min   trial 13.1, beside CI
Global route and repair                     29 min       trial 13.1
Detailed route                              1 h 22 min   trial 13.1, resumed, alone
Finish, GDS, views, own checks, read-back   45 min       section 7, with make -j
Sign-off                                    53 min       section 7
Total                                       about 7 h
==========================================  ===========  ==========================

A session here must end its runs within six hours, so one clean run of the
derivative does not fit in a session on this machine, and nor does the
block's ``make signoff`` (old machine: 3 h 18 min in run 07 without ECO 1;
about twice that here, with ECO 1's route and a second sign-off on top).

9 The block at this commit, measured
====================================

To time the block's ``make signoff`` on this machine, it was started in a
fresh clone of 93b4433 with an empty build folder and nothing else running,
and stopped by its process group in the hold repair of the clock-tree stage,
so that the session could land. It reached:

.. code-block:: text

   build/flow/synth.odb: 13:40.48 elapsed, 743980 KB peak
   build/flow/floorplan.odb: 0:31.69 elapsed, 682440 KB peak
   build/flow/pdn.odb: 0:38.67 elapsed, 965932 KB peak
   build/flow/place_global.odb: 31:24.42 elapsed, 2015248 KB peak
   build/flow/place.odb: 5:51.38 elapsed, 2486272 KB peak
   build/flow/cts_tree.odb: 2:54.78 elapsed, 4231540 KB peak

The synthesized netlist's SHA-256 began 4fe1f562ffa528d8, the netlist of
runs 06, 10, 11 and 12. In the clock-tree repair the root padding and the
macro taps took 46 minutes, and hold repair had run 40 minutes when the run
was stopped (1,893 endpoints with hold violations at its start). The taps
left the 17 macro clocks between 313.5 and 375.3 ps and the clk_d4
flip-flops between 311.2 and 376.4 ps, the figures that run 06's record
gives; its log has 12 "moved" and 5 "kept" lines, where run 06's record says
11 of the 17 moved. The stages reached took 1.8 to 2.8 times as long as in
run 11 on the old machine (place_global 31:24 against 17:10, synthesis
13:40 against 6:50), which bears out section 8's estimate for the block
too.

10 Not done
===========

- Neither release run was made: one clean ``make signoff`` of the block and
  ECO 1, and one clean ``make signoff-btrx40``, each followed by its
  ``--release`` run. Neither fits in a session on this machine (section 8),
  and their detailed routes can't share its 47 GB.
- The figures of section 7 come from a trial that was stopped and resumed at
  the global route, with make's -o over every stage before final.odb: the
  synthesis, whose settings file gained the fixed outline after it ran, and
  the floorplan, whose script has changed since in comments only. They are
  not a release run's, which makes every stage again at one commit.
- The final netlist's bench and scan results rest on the trial's layout only.
- ``make -j`` of signoff-derivative is not safe: scan-shift and
  views-readback name none of the files they read as prerequisites (so that
  they don't rebuild the layout), and run before those files exist. A serial
  make, as in the releases so far, orders them by the prerequisite list.
- Run 12's final.def was lost with its machine, so the block's release run
  can be compared with run 12 through the netlist's SHA-256, the stage logs
  and the recorded figures only.
