.. ===========================================================================
.. r09_closure.rst  shift clocks, utilization, hold margin and CI time
.. ===========================================================================

==========================================
Run 09: Closure Under the Frozen Limits
==========================================

1 Run
=====

The locked limits changed at RTL freeze. The planned size is now 110,000
cells, from the first synthesis at CF_MACS = 4 (110,049 cells), and a goal
holds the die's bounding box to 40,040 um2, which is the 282.96 x 141.48 um
outline of runs 05 to 07. The statement of work's estimate of 50,000
instances and 19 macros stands beside it in the specification, section
4.1. The planned-size row of signoff/pending is closed by the new lock, and
both pending lists are empty.

No new layout was made. The five cases below (C-1 to C-5 of the design
review) were shown on the layout of runs 06 and 07 and fixed in the checks,
the views and CI. The whole sign-off command then ran on that layout with
the new lock, with ``--release`` and from ``make signoff``.

2 Shift-mode clocks (C-1)
=========================

The clock report left out 4,211 of the 5,383 register clock pins in shift
mode. The kit's ICG views give GCLK a conditional fall arc from CLK, with
``when : "(ENA) + (!ENA * SE)"``, beside the unconditional arc that carries
both edges. With SE held at 1 by test_mode, OpenSTA enables the conditional
arc by its condition and drops the unconditional one, so no rising edge
passes the two divider gates. Sign-off reads its own copy of the sequential
views with that one condition removed, and the flow times func with
test_mode and scan_en free, so neither lost the clock. Both show the same
hold check at the fast corner on a clk_d4 scan flip-flop. In sign-off's
shift session (build/signoff_full/timing/shift/FF/hold.rpt) it reads:

.. code-block:: text

   Startpoint: u_bkest.power[0]$_SDFFE_PP0P_ (clocked by clk_adc)
   Endpoint: u_lms.save_channel[2]$_DFFE_PP_ (clocked by clk_adc)
     0.0583 ^ u_clkgen.u_gate_d4.u_icg/GCLK (ICGx2_ASAP7_75t_L)
     0.1425 ^ u_bkest.power[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
     0.1822 v u_lms.save_channel[2]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
     0.1757 ^ u_lms.save_channel[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     0.0057    0.1730   library hold time
     0.0092   slack (MET)

In the flow's own views and SDC (constraints/flow.sdc) at the fast corner,
with the final layout's fast SPEF, the same path is clocked by clk_d4:

.. code-block:: text

   11.2   58.3 ^ u_clkgen.u_gate_d4.u_icg/GCLK (ICGx2_ASAP7_75t_L)
    1.6  142.5 ^ u_bkest.power[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
    0.7  182.2 v u_lms.save_channel[2]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
    2.9  175.7 ^ u_lms.save_channel[2]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
    5.7  173.0   library hold time
          9.2   slack (MET)

The clock report now reads sequential views edited the same way
(scripts/icg_views.py, whose copy of the RVT fast view is byte-identical to
sign-off's), judges every register clock pin in every corner and mode, and
adds two sessions with the flow's views and SDC. It fails on the kit's
views in shift mode (``make own-checks-bad``). ``make clock-report`` gave:

.. code-block:: text

   PASS slow shift: all 5383 register clock pins have one propagated clock
   PASS slow flow: all 5383 register clock pins have one propagated clock
   PASS fast flow: all 5383 register clock pins have one propagated clock

The table gives the shift-mode trees. clk_adc there reaches the clk_adc,
clk_d2 and clk_d4 registers and the 17 macros.

=========  ==========================  ======================  ======================  ======================
Clock      Sinks                       Slow (ps), skew         Typical (ps), skew      Fast (ps), skew
=========  ==========================  ======================  ======================  ======================
clk_adc    5,176 flip-flops            280.8 to 347.2, 66.4    201.5 to 265.2, 63.6    157.6 to 221.7, 64.1
clk_adc    17 macros                   291.7 to 351.5          213.3 to 260.4          170.3 to 211.4
clk_cfg    108 flip-flops              100.2 to 103.7, 3.6     70.5 to 74.0, 3.5       54.1 to 57.8, 3.7
clk_bt     82 flip-flops               153.7 to 161.0, 7.3     109.1 to 117.3, 8.2     85.1 to 93.9, 8.8
=========  ==========================  ======================  ======================  ======================

The flow's hold repair saw these paths as clk_adc to clk_d4 transfers,
whose hold check falls on the same clk_adc edge as in shift, so no new
layout run was needed.

3 Hold at the fast corner (C-3)
===============================

The worst hold check at the fast corner, +5.5 ps in both modes, is into a
canceller weight macro, whose timing rests on its typical-only view. The
table breaks it down from sign-off's func session (FF, hold.rpt), where the
launch is u_axi_regs.u_file.tbl_data1[22] and the capture pin
u_lms.g_weight[0].u_weight.u_ram/wd_in[54].

==========================================  ==========  ===============================================
Part                                        Time (ps)   Note
==========================================  ==========  ===============================================
launch clock arrival                        142.5       clk_adc port, root buffers, clk_d4 gate and
                                                        tree, early derate 0.95
data path                                   120.5       clock to QN 47.4, NAND2 5.6, BUFx5 18.6,
                                                        OA21 44.0, wires 4.9
data arrival                                263.0
macro clock arrival                         211.4       the same root, clk_d4 tree and the macro's own
                                                        clock buffer (54.8), late derate 1.05
hold uncertainty                            8.0         constraints/func.sdc
clock reconvergence pessimism               -11.9       the shared root and clk_d4 trunk
macro hold requirement                      50.0        typical view, the same at every corner; the
                                                        0.90 and 1.10 macro derates act on its delays,
                                                        not on this check
data required                               257.5
slack                                       5.5
==========================================  ==========  ===============================================

The macro's clock arrives 69 ps after the launching flip-flop's, and the
50 ps hold requirement of its view comes on top. A top that times the block
flat may read a few ps less. No layout run was made for this case alone.

4 Utilization (C-2)
===================

The check held the final layout to a CORE_UTIL_MAX of 66%, which the
specification does not give. It now holds the floorplan to the
specification's 54%: the synthesized cells and macros that the floorplan
stage sizes the outline from must fit the L-shaped core at 54% or less, and
the outline one grid step narrower must not. The final utilization is
reported beside it:

.. code-block:: text

   PASS floorplan utilization 53.8% of the L-shaped core at W 282.96 um (cells 13030 + macros 2870 of 29568 um2), 54.2% one grid step narrower, target 54%
   INFO final utilization 56.2% of the L-shaped core (16625 of 29568 um2, 113929 instances)

The check fails on a planned utilization of 40% and on a netlist larger
than the one the outline was sized from. Its branch for an outline wider
than needed has no broken input of its own.

5 CI time (C-4)
===============

The CI run that took 2,558 s left no log. In the fresh clone of run 07
(section 4 of its record), whose make call is the same, synthesis ran twice:
its log shows two yosys runs (ABC 407 s and 446 s) inside one 15:31
synthesis stage. ORFS gives 1_2_yosys.v and 1_2_yosys.sdc one ungrouped
rule, so under the jobserver of CI's ``make -j 2`` it runs yosys once for
each target. ORFS's make now runs with -j1. In a fresh clone of 2fe44de with
an empty HOME, beside the release rebuild's placement and a sign-off run:

.. code-block:: text

   Took 486 seconds: abc -script /opt/orfs/flow/scripts/abc_speed.script ...
   build/flow/synth.odb: 9:31.04 elapsed, 744248 KB peak
   build/flow/place_global_ci.odb: 1:54.73 elapsed, 1279812 KB peak
   CI rc=0 in 854 s

Synthesis runs once, and CI took 14.2 minutes. A second fresh clone, of
a58bcd1 with the machine otherwise idle, took 791 s (13.2 minutes, synthesis
9:02). ABC's single-threaded
mapping (8 minutes) is the longest step left.

6 Floorplan picture (C-5)
=========================

``make picture`` now also draws runs/floorplan.png from the placed
database: the cells as a density tint, the 17 macros outlined and named by
unit, and the pins of each interface marked on their edges from the
block's terminals. The routed picture stays in runs/layout.png.

7 Sign-off
==========

The whole command ran twice on the layout of runs 06 and 07 with the new
lock, both times in the working checkout, where it compares the locked
limits. With ``--release`` at commit acb4b26, the commit that copied the
lock, it passed in 31 minutes. From ``make signoff`` at commit 2fe44de,
after the views, the own checks and each of them on its broken input, it
passed again (make call 54:30, 10.5 GB peak):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS btrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals check lists ``die_area_um2: 40033 (at most 40040)``. The two runs
gave the same value for every figure but the RTL simulation time, and every
figure equals runs/signoff.csv within its tolerance, so the record was not
written again. The sign-off inputs (RTL, benches, constraints, sign-off
configuration and layout) are the same at both commits.

8 Not run or not met
====================

- No flat timing at a top level was run.
- Sign-off's DRC covered 87 of 435 windows, as the command draws them.
