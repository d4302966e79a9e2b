.. ===========================================================================
.. r10_release.rst  release 1.0 rebuilt by make signoff in a fresh clone
.. ===========================================================================

==========================================
Run 10: Release 1.0 From a Clean Checkout
==========================================

1 Run
=====

Release 1.0 is commit 2fe44de. One ``make signoff JOBS=8`` ran in a fresh
clone of it, with build/ a link to an empty folder, beside a CI run, the
working checkout's own ``make signoff`` and the views' read-back during its
first hour. It took 3 h 31 min (time's "3:31:00 elapsed, 35535992 KB
peak"), 2 h 39 min of it in the stages to GDS. The stage times were:

.. code-block:: text

   build/flow/synth.odb: 9:43.03 elapsed, 744200 KB peak
   build/flow/floorplan.odb: 0:17.36 elapsed, 682812 KB peak
   build/flow/pdn.odb: 0:19.69 elapsed, 965632 KB peak
   build/flow/place_global.odb: 24:58.20 elapsed, 2013340 KB peak
   build/flow/place.odb: 3:29.30 elapsed, 2486564 KB peak
   build/flow/cts_tree.odb: 1:17.38 elapsed, 4230720 KB peak
   build/flow/cts.odb: 51:10.10 elapsed, 4608552 KB peak
   build/flow/route.odb: 1:03:16 elapsed, 35535992 KB peak
   build/flow/results/final.odb: 4:26.47 elapsed, 5168280 KB peak
   build/flow/results/final.gds: 0:16.91 elapsed, 931624 KB peak
   build/views/btrx_slow.lib: 1:28.41 elapsed, 1940032 KB peak

Synthesis and global placement were slower than in run 07 (8:11 and 20:20)
because they shared the machine. Synthesis ran once.

2 Comparison with runs 06 to 09
===============================

The rebuild repeated the signed-off layout. The synthesized netlist has the
same SHA-256 as run 06's (4fe1f562...), detailed routing went through the
same iterations (21,913 violations after the first), final.def is identical
byte for byte to run 07's, and KLayout's LayoutDiff found the GDS identical
(the files differ in their header dates). Every hand-off view (abstract,
three Liberty files, both SDCs, netlist) and every clock report is
identical byte for byte to those that run 08 read back. Sign-off gave the
same value for all 104 figures as the run of run 09 at the same commit,
except the RTL simulation time (9.0 s against 9.1 s).

3 Checks and sign-off
=====================

Every own check passed with the README's figures, and each failed on its
broken input:

.. code-block:: text

   PASS slow shift: all 5383 register clock pins have one propagated clock
   PASS fast flow: all 5383 register clock pins have one propagated clock
   PASS slow func clk_d4: insertion 347.2 ps at the latest flip-flop (limit 420)
   PASS slow func clk_adc/clk_d4: skew 66.3 ps over 285 cross-ratio flip-flops (153 clk_adc, 132 clk_d4), 280.9 to 347.2 ps (limit 80)
   PASS SLVT share 10.2% of 109638 standard-cell instances (limit 35%)
   PASS hold buffers: 19 at 1313 inputs of 17 macros (0.01 an input), 521 buffers in all on those inputs, 2250 hold buffers in the block
   PASS floorplan utilization 53.8% of the L-shaped core at W 282.96 um (cells 13030 + macros 2870 of 29568 um2), 54.2% one grid step narrower, target 54%
   PASS scan_shift
   PASS hop_latency: 128 strobes, worst 23778 ps against 34160 ps
   PASS xstate: no control output unknown after the standard start, 40 words exact
   own-checks-bad: every check failed on its broken input
   check-floorplan-bad: the check failed on both bad inputs as planned

The whole sign-off run compared its figures with runs/signoff.csv:

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS btrx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in a clone, which has no locked limits to
compare beside it. The working checkout compared them on the same layout
with ``--release`` at acb4b26 and from ``make signoff`` at 2fe44de (run 09,
section 7), and both passed. The sign-off inputs are the same at both
commits.

4 Not run or not met
====================

- ``--release`` was not run again in the clone, since its lock check
  cannot run there.
- ``make views-readback`` is not part of ``make signoff``. It fails on the
  timing model's input slacks (run 08), a listed miss.
- Sign-off's DRC covered 87 of 435 windows, as the command draws them.
