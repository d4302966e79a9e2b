.. ===========================================================================
.. r14_release13.rst  release 1.3, both products with kept hop requests
.. ===========================================================================

===================================================
Run 14: Release 1.3, Hop Requests Kept Across Reset
===================================================

1 Change
========

A lone rst_bt_n erased the hop requests that waited for farrow's tag. At the
clk_bt reset notice the clk_d4 detect registers copied the synchronized
toggles, so a request that had been seen but not yet issued was lost, and the
clk_bt side cleared the slot's channel after its hold time. A request that
does not wait is issued at D2, before the notice can arrive, so only waiting
requests were lost. In the failing case two requests waited behind three
landings in flight, and HOP_STATUS read 19 landings where 21 were due.

retune.v now keeps, at the first clk_d4 cycle of the notice, every request
that was pending in the cycle before, with its channel, and issues the kept
requests before any later one, the older first, as farrow's tag allows. The
slot's acknowledge stays different from its request until the kept request is
issued, so the clk_bt side takes no strobe into it. A toggle that arrives with
the notice or later is still ignored. The other detect registers (drop toggle,
register request, FIFO pointers) count or serve in the cycle in which they see
a change, so none of them holds a request across a notice in this way. The
change adds 20 flip-flops (a notice and two pending registers, two kept flags,
14 channel bits and the order bit).

ECO 1 of release 1.2 (eco/eco1_rtl.patch and its bench patches) is applied to
rtl/ and tb/ at the same commit, and both products are built from rtl/ with no
ECO stage. eco/ and signoff/btrx_eco1.toml stay in the tree and run at commit
21bd9e7. Both products' flows read flow/macro_hold.sdc, the flow-only hold
margin at the macro inputs that trial 13.1 used for the derivative.

The bench run reset_hop_wait (verification plan) failed on the old retune.v
with 40 errors on each product, the first being 9 landings instead of 11, and
passes on the new one.

2 Runs
======

``make signoff`` and ``make signoff-btrx40`` ran side by side from an empty
build folder in a fresh clone of commit 262e8c9, each a serial make with the
flow's 8 threads, on a 15-core machine with 47 GB. The clone was made at
9139fc1, and 262e8c9, which changes only a comment of flow/floorplan.tcl and
the specification, was pulled in during synthesis, before either floorplan
stage started. Detailed routing takes about 35 GB, so the two could not route
at the same time. ROUTE_LOCK="flock FILE" was given to serialize the route
stages. To save the global route's time, the lock was lifted during the run
and a watcher outside the project stopped (SIGSTOP) the route process of the
product that reached detailed routing second, once it had written
route_global.odb, and let it go on (SIGCONT) when the other's route process
had ended. A stopped process computes nothing, so its result is that of an
uninterrupted run, and its stage time includes the wait. CI ran beside the
flows at d765dd0 (section 8).

The stage times, from the make logs, are given below. The derivative's route
stage includes 30 min 34 s stopped (15:53:01 to 16:23:35 UTC) while the
block's detailed route ran. The block's detailed route took 46 min 31 s of its
66 minutes.

=====================================  ==================  ==================
Stage                                  btrx                btrx40
=====================================  ==================  ==================
synthesis                              9:45                10:15
floorplan and power grid               0:44                0:51
global placement                       23:29               24:59
detailed placement                     3:18                3:49
clock tree                             1:25                1:37
clock-tree repair                      54:27               1:12:04
route (peak memory)                    1:06:05 (36.2 GB)   1:44:56 (37.9 GB)
finish and GDS                         5:38                7:50
views: SPEF, models and SDCs           18:49               24:01
=====================================  ==================  ==================

3 Synthesis and floorplan
=========================

==================================================  ==================  ==================
Figure                                              btrx                btrx40
==================================================  ==================  ==================
cells (Yosys statistics)                            110,087             116,516
chip area, macros included (um2)                    15,652.5            16,557.8
standard-cell area at the floorplan (um2)           13,047.5            13,814.0
flip-flops in the netlist                           5,363               5,451
netlist SHA-256 (first 16 hex digits)               11ece3edb192e8cf    532fdcd398766605
==================================================  ==================  ==================

The block gained 55 cells over release 1.2's frozen netlist and its outline
stays at W = 282.96 um (29,476.5 um2 needed of the 29,567.7 um2 core). The
derivative's netlist has 1,984 cells fewer than trial 13.1's from ECO 1's
patched copy, with the same RTL apart from retune.v. Its outline is fixed, so
its floorplan utilization is lower than the trial's.

.. code-block:: text

   Outline: cells 13047.5 um2 + macros 2869.8 um2 at 54% need 29476.5 um2 -> W 282.96 um, H 141.48 um, core 29567.7 um2
   Outline: cells 13814.0 um2 + macros 3033.6 um2 at 54% need 31199.3 um2 -> W 292.68 um, H 146.34 um, core 31650.1 um2

4 The block's layout
====================

The clock-tree repair inserted 2,354 hold buffers (2,580 in the final
layout, 38 of them at macro inputs) and left setup met in the flow's view.
Global route read -23.1 ps before its repair and -3.0 ps after, and detailed
routing reached 0 violations in seven iterations (22,192, 2,325, 1,413, 50,
8, 8, 0). The table compares the sign-off figures with release 1.2's, which
were measured on release 1.0's layout with ECO 1.

=============================================  =======================  =======================
Figure                                         Release 1.2              Run 14
=============================================  =======================  =======================
setup, func, SS / TT / FF (ps)                 +24.2 / +244.6 / +307.5  +16.5 / +261.1 / +316.9
hold, func, SS / TT / FF (ps)                  +32.9 / +20.5 / +9.2     +30.2 / +18.9 / +10.5
hold, shift, SS / TT / FF (ps)                 +28.2 / +17.1 / +8.1     +25.8 / +14.5 / +5.6
macro-input hold at FF (ps)                    +15.0 (15 ECO cells)     +15.5 (no ECO)
clk_d4 insertion and skew, SS (ps)             347.2, 66.4              351.6, 65.8
SLVT share                                     10.2%                    12.9%
signal wire (um)                               492,043                  488,082
power, workload, TT (mW, estimate)             59.6                     59.65
IR drop VDD / VSS (estimate)                   1.30% / 1.07%            1.30% / 1.07%
scan chains (flops)                            6 x 858, 96, 61          4 x 861, 2 x 862, 96, 61
=============================================  =======================  =======================

The worst hold in shift at FF (+5.6 ps) is the input path from axi_wvalid to
u_axi_regs.write_ready under the input delay that constraints/shift.sdc
assumes, less than the 6 ps that the macro-input margin allows for flat
timing at a top.

5 The derivative's layout
=========================

The derivative's clock-tree repair took 1 h 12 min, and its detailed route
reached 0 violations in seven iterations (23,807, 2,424, 1,441, 25, 1, 1, 0).
The clock report failed at SS in func mode, in the shift mode and in the
flow's session alike, on the two dec4 history macros:

.. code-block:: text

   slow     func   clk_d4     4024      289.0      348.1       59.1  u_lms.ring[200]$_SDFFE_PP0P_/CLK
   slow     func   clk_d4 macros     19      319.2      379.0          -  u_dec4.u_hist_even.u_ram/rclk
   FAIL slow func clk_d4: macro clock u_dec4.u_hist_even.u_ram/rclk at 379.0 ps widens the domain to 90.0 ps
   FAIL slow func clk_d4: macro clock u_dec4.u_hist_odd.u_ram/rclk at 377.9 ps widens the domain to 88.9 ps

flow/macro_taps.tcl aims each macro's clock at the middle of its domain's
flip-flop arrivals, from the arrival it estimates for each candidate driver.
In trial 13.1 every macro clock landed inside the flip-flop span (310.8 to
356.3 ps). In run 14 the dec4 macros' clocks land 30.9 and 29.8 ps after the
latest flip-flop. The cause was not traced in this run, and no ECO of the
clock tree was made.

The floorplan-utilization check failed as well:

.. code-block:: text

   FAIL floorplan utilization 53.2% of the L-shaped core at W 292.68 um (cells 13814 + macros 3034 of 31650 um2), 53.6% one grid step narrower, target 54%: a narrower outline meets the target

The derivative's outline is fixed from the first synthesis of trial 13.1
(13,988.8 um2 of cells), and run 14's netlist needs 175 um2 less, so one
grid step narrower would hold it at 54%.

The table compares the derivative's sign-off figures with trial 13.1's.

=============================================  ========================  =======================
Figure                                         Trial 13.1                Run 14
=============================================  ========================  =======================
setup, func, SS / TT / FF (ps)                 +22.5 / +256.9 / +313.6   +15.7 / +266.1 / +318.9
hold, func, SS / TT / FF (ps)                  +31.2 / +19.2 / +9.2      +25.0 / +18.0 / +6.9
hold, shift, SS / TT / FF (ps)                 +23.5 / +8.7 / +2.4       +25.0 / +13.0 / +5.2
macro-input hold at FF (ps)                    +22.8                     +17.3
clk_d4 flip-flops and macros, SS (ps)          288.0 to 359.6            289.0 to 379.0
SLVT share                                     12.2%                     11.4%
signal wire (um)                               536,640                   519,399
power, workload, TT (mW, estimate)             65.1                      65.01
IR drop VDD / VSS (estimate)                   1.49% / 1.00%             1.49% / 1.00%
scan chains (flops)                            2 x 872, 4 x 873, 96, 61  6 x 876, 96, 61
=============================================  ========================  =======================

6 Own checks
============

The block's ``make signoff`` ran every own check and each of them on its
broken input, and then stopped at ``make views-readback``. The derivative's
make stopped at the clock report, so its other own checks, their broken
inputs and the read-back were run afterwards in the same clone with ``make
-k PRODUCT=btrx40`` on each target. The results are listed below.

===========================  ==========================================  ==========================================
Check                        btrx                                        btrx40
===========================  ==========================================  ==========================================
clock report                 pass                                        fail, clk_d4 with macros 90.0 ps
SLVT share                   pass, 12.9%                                 pass, 11.4%
hold buffers at macros       pass, 38 at 1,313 inputs                    pass, 219 at 1,446 inputs
floorplan utilization        pass, 53.8% (54.2% one step narrower)       fail, 53.2% (53.6% one step narrower)
scan shift                   pass, 4 x 861, 2 x 862, 96, 61              pass, 6 x 876, 96, 61
hop latency                  pass, 23,778 ps                             pass, 23,778 ps
four-state outputs           pass                                        pass
floorplan, placed            pass                                        pass
macro-input hold             pass, +15.48 ps at FF, 941 inputs           pass, +17.34 ps at FF, 1,028 inputs
each on its broken input     every check failed as planned               every check failed as planned
views read-back              fail at hop_channel[6] (below)              fail at hop_channel[5] and [6] (below)
read-back on broken views    not run                                     every check failed as planned
===========================  ==========================================  ==========================================

The views' read-back of the block failed at one port:

.. code-block:: text

   FAIL func slow port hop_channel[6] hold: view 3601.77, block 3594.59 ps, more than 5 ps above the block
   FAIL func typ port hop_channel[6] hold: view 3573.00, block 3566.72 ps, more than 5 ps above the block
   FAIL compare func: 2 slacks out of tolerance or missing, of 30 port groups and 1008 port sides

Every port group read within +2.9 ps. hop_channel[6] now also feeds the
channel limit of hop capture, which ECO 1 added as a separate cone on the
routed layout of release 1.2, where the read-back passed. Why the model's
hold arc is 2.2 ps over the tolerance on this layout was not traced.
``make views-readback-bad`` did not run for the block, since make stops at
the first failure. The derivative's read-back failed in the same way at
hop_channel[5] and [6], at all three corners, and every port group read
within +2.9 ps:

.. code-block:: text

   FAIL func slow port hop_channel[5] hold: view 3617.17, block 3609.14 ps, more than 5 ps above the block
   FAIL func slow port hop_channel[6] hold: view 3615.13, block 3606.92 ps, more than 5 ps above the block
   FAIL func fast port hop_channel[5] hold: view 3566.45, block 3560.68 ps, more than 5 ps above the block
   FAIL compare func: 6 slacks out of tolerance or missing, of 30 port groups and 1008 port sides
   PASS compare shift: all 12 port-group slacks and 96 port sides of the model within 20 ps of the block and at most 5 ps above it

7 Sign-off
==========

``signoff run --record`` ran on each layout in the clone of 262e8c9, beside
the makes. The clone had no locked limits beside it, so the lock check had
nothing to compare, and the record was written, not compared:

.. code-block:: text

   SIGNOFF PASS btrx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS btrx40: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The block's figures moved by less than 2% from the record of release 1.0,
except its excepted endpoints (1,379 against 1,323, from the 20 new
flip-flops). The record runs took 41.6 and 48.5 minutes beside the other work.

``signoff run signoff/btrx.toml --release`` then ran at 6484122 in a
clean clone beside the project's locked limits, on the same layout, with the
bench list that holds reset_hop_wait:

.. code-block:: text

   SIGNOFF PASS btrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The derivative had no release run. At 6484122 its lock, design, bench, mutant
and coverage checks were run with ``--only``: the lock matched, the ten bench
runs passed, and 93.3% of all mutants and 95% of the control mutants were
caught, with 99.8% of lines and 98.9% of branches covered. In both runs at
6484122 reset_hop_wait caught the mutant that had survived the record runs'
bench (retune.v, line 115, bit 6 of a kept channel stuck at 1).

8 CI
====

``.ci/run`` at d765dd0 passed in 1,007 s (16.8 min) in a fresh clone with an
empty HOME. It ran beside both products' clock-tree repair on this machine
(the machine of runs 01 to 12 had the same speed: global placement took 23:29
here and 24:20 in run 12). Synthesis took 10:10 for the block and 11:04 for
the derivative, and CI placement 2:24 and 2:37. At 16d4af2, alone on the
machine in a fresh clone with an empty HOME, it passed in 1,147 s (19.1 min),
with synthesis at 11:25 and 12:20, so the 20-minute aim is met with little
margin.

9 Not done or not checked
=========================

- The derivative's clock skew with macros and its outline are not closed,
  and the block's timing model misses the read-back tolerance at one port.
  No fix was tried in this run.
- The make runs of run 14 did not end in their own sign-off step. The
  sign-off runs were made by hand on the same layouts, and ``make
  views-readback-bad`` did not run for the block.
- The layout was built at 262e8c9, whose bench list lacks reset_hop_wait.
  The record runs used that list, and the release runs used the list of
  6484122, which has it. Between the two commits only the bench lists
  of the design descriptions, the testbenches, the documents, the record and
  the picture rule changed.
- The derivative's netlist has 1,984 cells fewer than trial 13.1's. The
  reason (ABC's result on a changed netlist or on the moved file paths) was
  not traced.
