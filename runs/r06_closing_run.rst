.. ===========================================================================
.. r06_closing_run.rst  synthesis to GDS with the run 05 fixes, and sign-off
.. ===========================================================================

================================================
Run 06: Synthesis to GDS with the Run 05 Fixes
================================================

1 Run
=====

The RTL of the freeze (commit e58d6f4) went from synthesis to GDS with the
flow stages of commit de1c5a0 (changes in section 2), 8 threads. Every
stage from synthesis on was rebuilt, since the flow's SDC and settings had
changed. The stage times and peak memory from make were:

.. code-block:: text

   build/flow/synth.odb: 9:18.41 elapsed, 743884 KB peak
   build/flow/floorplan.odb: 0:20.17 elapsed, 682336 KB peak
   build/flow/pdn.odb: 0:21.56 elapsed, 966152 KB peak
   build/flow/place_global.odb: 21:40.26 elapsed, 2013592 KB peak
   build/flow/place.odb: 2:33.00 elapsed, 2485556 KB peak
   build/flow/cts_tree.odb: 1:06.74 elapsed, 4231784 KB peak
   build/flow/cts.odb: 47:03.68 elapsed, 4609648 KB peak
   build/flow/route.odb: 57:41.85 elapsed, 35481092 KB peak
   build/flow/results/final.odb: 3:55.95 elapsed, 5164324 KB peak
   build/flow/results/final.gds: 0:13.92 elapsed, 931836 KB peak

The make run stopped after the finish stage without remaking the GDS, since
final.def had a rule without a recipe; a second call, make
build/flow/results/final.gds, wrote it from the new DEF (fixed in commit
e1bbb6b). Yosys's statistics gave 110,049 cells after synthesis (sign-off
counts 110,032 in the same netlist). The floorplan stage inserted 84 TIELO and 398
TIEHI cells, one per load. Placement met setup at the slow corner in func
mode on every clock (clk_adc +21.5 ps). Global routing left no overflow on
any layer (M2 49.4%, M3 41.4%, M4 21.8% of their capacity). Detailed routing
took 37.7 minutes, peaked at 34.6 GB and converged in seven iterations:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 21913.
   [INFO DRT-0199]   Number of violations = 2119.
   [INFO DRT-0199]   Number of violations = 1257.
   [INFO DRT-0199]   Number of violations = 35.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.

Wire length is 492,043 um with 1,073,351 vias, and check_antennas found no
violation. On the extracted layout at the slow corner (flow/finish.tcl) setup
is met on every clock: clk_adc +24.2, clk_d2 +229.1, clk_d4 +286.5, clk_cfg
+390.0 and clk_bt +3501.5 ps. The flow's worst hold slack is +5.5 ps.

2 Changes from run 05
=====================

Each change answers a failure of run 05 (runs/r05_first_full_pass.rst):

- Tie cells: the floorplan stage gives every tie load its own cell, in place
  of synthesis's one cell per constant, whose TIEHI net of 399 pins broke
  the slew limit by up to 18.6 ns.
- Slew: repair_design works to 80% of the slew limit at placement, after the
  tree and at global route, since a 89-load placement buffer that met the
  limit on estimates read 0.365 ns on the extracted layout.
- Converter inputs: the flow's SDC gives adc_i, adc_q and adc_valid the zero
  minimum input delay of shift mode, so that hold repair sees the paths that
  missed hold by up to 4.5 ps in shift mode.
- Macro clock taps: cts_repair.tcl sources flow/macro_taps.tcl, which moves
  each macro clock buffer that lands within 10 ps of its domain's flip-flop
  arrivals, or outside them, to the tree net whose trial arrival lies
  nearest the middle of those arrivals. Run 05 had two history macros 18 and
  21 ps after the latest clk_d4 flip-flop.
- Views: a typical-corner timing view and SPEF (btrx_typ.lib, btrx_typ.spef),
  each corner in a session of its own, and the clock report at the typical
  corner too.

3 Clock tree
============

On placement parasitics the macro taps moved 11 of the 17 macro clock
buffers; all 17 then lay between 313.5 and 375.3 ps, inside the flip-flops'
311.2 to 376.4 ps. The clk_adc and clk_d2 roots were padded by 4 and 5
buffers as in run 05. Hold repair added 2,108 buffers at the tree and 142 at
global route. The clock report on the final layout (make clock-report, with
the extracted parasitics) gave at the slow corner in func mode:

=========  ======  ===================  ==============  =======
Clock      Sinks   Insertion (ps)       Skew (ps)       Limit
=========  ======  ===================  ==============  =======
clk_adc    982     280.9 to 303.9       23.0            350
clk_d2     278     326.5 to 331.6       5.1             420
clk_d4     3,916   280.8 to 347.2       66.4            420
clk_d4     17      291.7 to 351.5       70.7 with the   -
macros                                  flip-flops
clk_cfg    108     100.2 to 103.7       3.6             -
clk_bt     82      153.7 to 161.0       7.3             -
=========  ======  ===================  ==============  =======

Skew between ratios at the cross-ratio flip-flops is 40.7 ps (clk_adc to
clk_d2, 203 flip-flops) and 66.3 ps (clk_adc to clk_d4, 285 flip-flops),
against 80 ps. Every target passed. At the typical corner clk_d4 spans 204.3
to 265.2 ps (60.9 ps) with its macros at 213.3 to 260.4 ps; at the fast
corner 162.7 to 221.7 ps (59.0 ps), macros at 170.3 to 211.4 ps. In shift
mode the report counts only the 982 clk_adc, 108 clk_cfg and 82 clk_bt
flip-flops that are not behind a divider gate (4,211 clock pins have no
propagated clock there in OpenSTA), and the SDC sets no clock-path
transition limit, so clock-pin slew was not judged.

4 Own checks
============

Each ran on the final layout through make (make checks checks-bad):

.. code-block:: text

   PASS SLVT share 10.2% of 109638 standard-cell instances (limit 35%)
   PASS hold buffers: 19 at 1313 inputs of 17 macros (0.01 an input), 521 buffers in all on those inputs, 2250 hold buffers in the block
   PASS utilization 56.2% of the L-shaped core (16625 of 29568 um2, 113929 instances, limit 66%)
   PASS hop_latency: 128 strobes, worst 23778 ps against 34160 ps
   PASS xstate: no control output unknown after the standard start, 40 words exact
   PASS scan_shift

The scan shift ran on the final netlist. Hold buffers at the macro inputs
fell from 214 in run 05 to 19, since the macros are now clocked nearer the
middle of the flip-flops. Every check failed on its broken input as planned
(own-checks-bad, scan-shift-bad, hop-latency-bad, xstate-bad,
check-floorplan-bad). The floorplan check's bad-input script first stopped
on this placement, since the first synchronizer first stage in the new
instance order had no output in use; it now takes the first one with a scan
input and a connected output.

5 Sign-off
==========

The first full run on this layout passed every check on the design, and
failed slack and electrical only because signoff/pending still held their
rows from run 05:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed, 283 s
           fail pending/*: nothing fails under the pending row btrx:electrical: remove the row
   FAIL  slack        45 of 46 items passed, 284 s
           fail pending/*: nothing fails under the pending row btrx:slack: remove the row

With those rows and the clock report's row taken out (commit 609c66d), the
second full run gave the verdict of section 7.

6 Outline and areas
===================

The outline is unchanged from run 05.

=========================  ==========================================================
Item                       Value
=========================  ==========================================================
Die                        L-shaped, 282.96 x 141.48 um with the north-east quarter
                           (141.48 x 70.74 um) cut out, 30,024.9 um2
Core                       the die less 0.54 um on every side, 29,568 um2
Standard cells and taps    113,912 instances, 13,755.2 um2
Macros                     17, 2,869.8 um2
Placed area                16,625 um2, 56.2% of the core (limit 66%)
Filler cells               138,424
=========================  ==========================================================

7 Verdict
=========

The second full run on this layout, at commit 609c66d, with --record (which
wrote runs/signoff.csv), gave:

.. code-block:: text

   SIGNOFF PASS btrx: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A third full run on the same layout at commit 8f064fe, after the make rule
fix and the pending row's new wording, compared its figures with that record
and passed:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS btrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures of the run at 609c66d:

======================  ====================================================
Item                    Value
======================  ====================================================
setup, SS / TT / FF     +24.2 / +244.6 / +307.5 ps (func); +6.2 ns and more
                        (shift)
hold, SS / TT / FF      +33.0 / +20.6 / +5.5 ps (func); +28.2 / +17.1 /
                        +5.5 ps (shift)
slew                    0 pins over 0.32 ns at any corner or mode; worst
                        0.2765 ns at SS
power                   59.57 mW, workload run, func, TT (estimate)
IR drop, VDD / VSS      1.30% / 1.07% (estimates)
coverage                99.8% of lines, 98.8% of branches
mutants                 93.3% of all, 95% of control
DRC                     0 judged markers; the deck ran on 87 of the die's 435
                        windows, and 76,258 markers in 19 rules that stock
                        blocks also break were not judged
======================  ====================================================

The worst hold slack at the fast corner, +5.5 ps in both modes, is on a path
into the clk_d4 weight macro u_lms.g_weight[0].u_weight.u_ram, whose timing
comes from its typical-only view, so that figure is an estimate. The
antenna check does not apply, since the kit has no antenna rules.

8 Not run or not met
====================

- The planned size stays open: the locked cells = 100000 is twice the
  statement's 50,000 instances (signoff/pending, limits-planned-size).
- The ECO stage (make eco) was not run on this layout; nothing was left for
  it to fix.
- Sign-off's DRC covered 87 of 435 windows, as the command draws them; other
  draws (--seed) were not run.
