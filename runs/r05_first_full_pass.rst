.. ===========================================================================
.. r05_first_full_pass.rst  clock tree to GDS and the first full sign-off
.. ===========================================================================

=====================================
Run 05: First Full Pass to Sign-Off
=====================================

1 Run
=====

The run 04 placement (RTL of commit e58d6f4) went through the clock tree,
routing, finishing and GDS with the stages at commit 253ed61, 8 threads.
Sign-off then ran in full on that layout. The stage times and peak memory
from make were:

.. code-block:: text

   build/flow/cts_tree.odb: 1:12.08 elapsed, 4317704 KB peak
   build/flow/cts.odb: 33:59.42 elapsed, 4623540 KB peak
   build/flow/route.odb: 58:22.31 elapsed, 36160292 KB peak
   build/flow/results/final.odb: 5:25.01 elapsed, 5120012 KB peak
   build/flow/results/final.gds: 0:20.03 elapsed, 929332 KB peak

Detailed routing took 43 minutes and peaked at 35.3 GB, so it needs the
machine to itself. It converged in six iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22149.
   [INFO DRT-0199]   Number of violations = 2115.
   [INFO DRT-0199]   Number of violations = 1283.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.

Global routing left no overflow on any layer (M2 48.7%, M3 41.0%, M4 21.9%
of their capacity). Wire length is 488,085 um with 1,067,637 vias, and
check_antennas found no violation.

2 Clock tree
============

The macro clock pins were taken off the tree before it was built and hung on
the register tree after, each behind a buffer of its own, and the clk_adc and
clk_d2 roots were padded by 4 and 5 buffers toward clk_d4's mean at the
cross-ratio flip-flops. Hold repair added 2,212 buffers at the tree and 147
at global route. The clock report on the final layout at the slow corner in
func mode, with the extracted parasitics, gave the figures below.

=========  ======  ===================  ==============  =======
Clock      Sinks   Insertion (ps)       Skew (ps)       Limit
=========  ======  ===================  ==============  =======
clk_adc    982     278.5 to 297.5       19.0            350
clk_d2     278     327.2 to 333.6       6.4             420
clk_d4     3,916   281.3 to 343.6       62.3            420
clk_cfg    108     100.7 to 107.2       6.6             -
clk_bt     82      158.5 to 172.1       13.6            -
=========  ======  ===================  ==============  =======

The skew at the cross-ratio flip-flops was 45.8 ps between clk_adc and
clk_d2 and 62.7 ps between clk_adc and clk_d4. The clk_d4 macros landed at
305.9 to 364.4 ps, and two of them widen the domain past 80 ps:

.. code-block:: text

   FAIL slow func clk_d4: macro clock u_chf.g_slice[2].u_slice.u_hist.u_ram/rclk at 361.8 ps widens the domain to 80.5 ps
   FAIL slow func clk_d4: macro clock u_chf.g_slice[3].u_slice.u_hist.u_ram/rclk at 364.4 ps widens the domain to 83.0 ps

Both are the history macros of the two far channel-filter slices, whose
nearest tree buffer stood 63 and 100 um away when cts.tcl chose their taps.
The fix is a tap chosen by arrival rather than distance, or a leaf buffer
placed beside those macros, and needs a new clock tree and route.

3 Sign-off on the final layout
==============================

Setup and hold in func mode passed at the slow, typical and fast corners
(setup +19.2 ps on clk_adc, hold +11.2 ps in the flow's report). Every
function, logic and layout check passed, gatesim included from random
starts and from all ones on both netlists. Three checks failed on the design:

.. code-block:: text

   fail slew/func/SS: 66 pins over; worst u_rstgen.u_sync_bt.stage1$_DFF_PN0_/D 18.58 ns (at most 0.32)
   fail hold/shift/SS: -0.13434 ns (at least 0), u_axi_regs.request$_SDFFCE_PP0P_/QN to
        u_axi_regs.u_file.u_sync_request.stage1$_DFF_P_/D; 164 of 11611 endpoints miss
   fail hold/shift/FF: -0.097073 ns (at least 0), ... 189 of 11611 endpoints miss
   fail reasons: 3 of 30 exceptions have no reason ... constraints/shift.sdc

The slew misses had two causes. The floorplan stage had kept synthesis's one
tie cell per constant, so one TIEHI drove 399 pins across the die, the reset
counters' set pins among them. One placement buffer drove 89 loads at 365 ps.
The shift-mode hold misses were the functional crossings between clk_bt or
clk_cfg and the clk_adc group, which shift.sdc had timed as related clocks,
and eight converter inputs, whose zero external delay in shift left up to
4.5 ps of hold missing.

4 Fixes
=======

shift.sdc now bounds the crossings as func.sdc does, with no hold check, and
gives each reset bound its own reason. A sign-off run of slack, sdc,
exceptions and constrained with those crossings passed slack in both modes
on this layout, apart from the converter inputs. The ECO stage (flow/eco.tcl)
now splits every tie net into one cell per load, runs repair_design and puts
a delay cell in front of each converter data flop listed in flow/eco.list.
The results of the ECO follow in section 5.

5 ECO and the second sign-off
=============================

The ECO stage inserted 474 tie cells, one slew buffer and 24 delay cells and
legalized 4,773 cells, the 4,274 taps among them, since its unlock step had
freed every locked cell. Its detailed route ran 19 minutes, peaked at 41 GB
and stopped on nets that it had not ripped up:

.. code-block:: text

   Error: net3844 70 pin not visited #guides = 497
   Error: net889 5 pin not visited #guides = 125
   [ERROR DRT-0206] checkConnectivity error.

A second attempt with the taps kept locked (commit d683cb5) legalized only
the 499 new cells, but its first routing iteration grew to 2,289,413
violations at 90% after 10 minutes at 38.7 GB and was stopped. The router
took guides for all of the 110,049 nets from the incremental global route,
not only for the 524 whose wires were removed, so it routed the whole block
again. Splitting the ties at the floorplan and giving the flow's SDC the
shift mode's input timing removes the need for this ECO in the next run.
Sign-off therefore reads the finished layout, and the second full run on it,
with the crossings of section 4 in shift.sdc, failed only on these items:

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
           fail slew/func/SS: 66 pins over; worst u_rstgen.u_sync_bt.stage1$_DFF_PN0_/D 18.58 ns (at most 0.32)
   OPEN  slack        43 of 45 items passed
           fail hold/shift/TT: -0.002522 ns (at least 0), adc_i[2] to u_adc_if.s_i[2]$_SDFF_PP0_/D; 2 of 11592 endpoints miss
           fail hold/shift/FF: -0.00451 ns (at least 0), adc_i[2] to u_adc_if.s_i[2]$_SDFF_PP0_/D; 8 of 11592 endpoints miss

The table compares the two full runs.

=====================  =======================  =======================
Item                   First run                Second run
=====================  =======================  =======================
hold, shift, SS        -134.3 ps, 164 ends      met
hold, shift, TT        -106.8 ps, 174 ends      -2.5 ps, 2 ends
hold, shift, FF        -97.1 ps, 189 ends       -4.5 ps, 8 ends
exceptions             3 without a reason       pass
slew, all corners      66 pins, 18.6 ns         66 pins, 18.6 ns
=====================  =======================  =======================

Every other check passed: lock, design, bench (13 of 13), coverage, mutants
(3 survivors, section 7 of the verification plan), gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, routing, antenna, power
(59.5 mW, estimate), ir (1.30% on VDD and 1.07% on VSS, estimates), drc,
lvs, corners, parasitics, clocks, sdc, constrained and goals. The drc check
ran its deck on 87 of the die's 435 windows.

6 Outline and areas
===================

The outline of this run, from the finished layout, is the one to fix. The
figures are given below.

=========================  ==========================================================
Item                       Value
=========================  ==========================================================
Die                        L-shaped, 282.96 x 141.48 um with the north-east quarter
                           (141.48 x 70.74 um) cut out, 30,024.9 um2
Core                       the die less 0.54 um on every side, 29,568 um2
Standard cells and taps    113,257 instances, 13,663.3 um2
Macros                     17, 2,869.8 um2
Placed area                16,533 um2, 55.9% of the core (limit 66%)
Filler cells               138,417, 12,169.5 um2
=========================  ==========================================================

7 Third sign-off run and RTL freeze
===================================

With signoff/pending holding the two open items, a third full run on the
same layout at commit bfba3a8 gave the verdict below.

.. code-block:: text

   SIGNOFF OPEN btrx (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

No report of this run called for an RTL change, so RTL freeze is declared at
commit e58d6f4, the RTL of runs 04 and 05. The flow fixes that followed
(ties split at the floorplan, zero minimum delay on the converter inputs in
the flow's SDC, commit 6cc8a46) were run through global placement only.

8 Not run or not met
====================

The ECO's layout has no GDS and no sign-off. The own clock report failed on
the two macro pins of section 2 and passed everything else. In shift mode it
counts only the 982 clk_adc, 108 clk_cfg and 82 clk_bt flip-flops that are
not behind a divider gate, since OpenSTA passes no edge through a clock gate
whose SE is held at 1. The SDC sets no clock-path transition limit, so the
clock-pin slew was not judged.
