.. ===========================================================================
.. r07_clean_rebuild.rst  make signoff from a fresh clone, and CI time
.. ===========================================================================

=======================================
Run 07: Clean Rebuild and Sign-off
=======================================

1 Run
=====

Run 06 was built stage by stage while the flow changed, and its GDS needed
a second make call. Run 07 checks that one `make signoff` rebuilds the
signed-off layout from committed files alone. It ran in a fresh clone of
commit 62efeb2, with an empty build folder, on 8 threads, in 3 h 18 min
(time's "real 197m31s"). The flow inputs of 62efeb2 differ from run 06's
(de1c5a0 and later) only in place_global.tcl, whose output path became a
variable for CI's own placement (section 4). The stage times were:

.. code-block:: text

   build/flow/synth.odb: 8:11.24 elapsed, 744100 KB peak
   build/flow/floorplan.odb: 0:14.27 elapsed, 682740 KB peak
   build/flow/pdn.odb: 0:17.47 elapsed, 965460 KB peak
   build/flow/place_global.odb: 20:20.10 elapsed, 2015288 KB peak
   build/flow/place.odb: 2:56.38 elapsed, 2486984 KB peak
   build/flow/cts_tree.odb: 1:25.18 elapsed, 4230756 KB peak
   build/flow/cts.odb: 48:53.60 elapsed, 4584840 KB peak
   build/flow/route.odb: 1:00:04 elapsed, 35597328 KB peak
   build/flow/results/final.odb: 4:13.82 elapsed, 5167092 KB peak
   build/flow/results/final.gds: 0:14.90 elapsed, 931768 KB peak

The views (about 6 minutes), the unit benches, the own checks and their
broken inputs, and the whole sign-off run (31 minutes) followed in the same
make call. The GDS was written in that call, so the rule fix of e1bbb6b
holds.

2 Comparison with run 06
========================

The rebuild repeated run 06 exactly. The synthesized netlist has the same
SHA-256 as run 06's (4fe1f562...), the stage logs of global placement, the
clock tree and its repair print the same figures, detailed routing went
through the same seven iterations (21,913 to 0 violations), and final.def
is identical byte for byte. The GDS files differ only in their header
dates: KLayout's LayoutDiff found the two layouts identical. Sign-off's
report gives the same value for every one of its 104 figures except the
bench's simulation time (10.0 s against 5.3 s).

3 Checks and sign-off
=====================

Every own check passed with run 06's figures, and each failed on its broken
input:

.. code-block:: text

   PASS slow func clk_adc: insertion 303.9 ps at the latest flip-flop (limit 350)
   PASS slow func clk_d4: skew 66.4 ps over 3916 flip-flops (limit 80)
   PASS slow func clk_adc/clk_d4: skew 66.3 ps over 285 cross-ratio flip-flops (153 clk_adc, 132 clk_d4), 280.9 to 347.2 ps (limit 80)
   PASS SLVT share 10.2% of 109638 standard-cell instances (limit 35%)
   PASS hold buffers: 19 at 1313 inputs of 17 macros (0.01 an input), 521 buffers in all on those inputs, 2250 hold buffers in the block
   PASS utilization 56.2% of the L-shaped core (16625 of 29568 um2, 113929 instances, limit 66%)
   PASS scan_shift
   PASS hop_latency: 128 strobes, worst 23778 ps against 34160 ps
   PASS xstate: no control output unknown after the standard start, 40 words exact
   check-floorplan-bad: the check failed on both bad inputs as planned

The sign-off run compared its figures with runs/signoff.csv and passed:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS btrx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check was not applicable in the clone, since the locked limits
are compared only from the working checkout's place. Section 6 gives the
run that compared them.

4 CI time
=========

The flow's timing- and routability-driven global placement took 15 of the
28 minutes of `.ci/run` in a fresh clone of 35fa22c. Its routability mode
ran 560 iterations and ended on the iteration with the least congestion
("could not reach target"). CI judges nothing that those passes change
(unconstrained endpoints, constraints that match nothing, macros, supplies,
the floorplan and scan targets, and the early sign-off run, which judges no
slack). CI therefore places by wirelength alone into place_global_ci.odb,
in 1:33 on the same floorplan, and make runs the RTL checks and the flow
as two jobs. In a fresh clone of 62efeb2 with an empty HOME, beside this
run's first stages:

.. code-block:: text

   build/flow/synth.odb: 15:31.69 elapsed, 744120 KB peak
   build/flow/place_global_ci.odb: 1:32.75 elapsed, 1278912 KB peak
   SIGNOFF PARTIAL btrx (not signed off): 4 passed; not applicable: lock; not run: ...
   real	19m32.161s

Synthesis took 15.5 minutes there against 6.4 to 8.2 minutes alone, so
CI's time on another machine is not known from this run.

5 ECO stage
===========

A first trial of the ECO stage on run 06's layout, with nothing listed,
replaced all 474 tie cells (repair_tie_fanout), which removed the wires of
474 nets. Its detailed route then read guides for every net (973,528) and
routed the whole block again:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     973528
       Completing 60% with 1691891 violations.
       elapsed time = 00:07:05, memory = 38318.23 (MB).

It was stopped there, since this run's clock-tree stage shared the
machine. The floorplan has split the ties since 6cc8a46, so the ECO stage
no longer does (commit 9521e00). With nothing listed it then kept every
wire, skipped the router, and ran through in 5:32 (worst flow hold slack
+5.47 ps, as before).

A second trial listed one delay cell (tests/cases/eco_one_hold.list) on
this run's layout. Two nets lost their wires, and the router, routing every
net from its guide over the wires that were kept, ended its first iteration
with 2,694,221 violations and 1,613 connectivity breaks, then crashed:

.. code-block:: text

       Completing 100% with 2694221 violations.
   Error: checkConnectivity break, net axi_awaddr[7]
   bash: line 1: 18769 Segmentation fault      ... flow/eco.tcl
   build/flow/eco/eco.odb: 18:35.56 elapsed, 40794036 KB peak

The stage now removes every signal wire before its detailed route, so that
the block is routed from the guides as in the route stage (commit fa8a741).
A third trial, beside the sign-off run of section 6, was at 70% of the
first iteration with 7,746 violations, as the route stage is, when the
kernel's out-of-memory killer ended it (it had been given the highest OOM
score, so that the sign-off run went on). A fourth trial, alone on the
machine, routed clean in seven iterations (22,050, 2,289, 1,465, 40, 4, 4
and 0 violations) and wrote its GDS:

.. code-block:: text

   worst slack min 4.86
   build/flow/eco/eco.odb: 52:16.40 elapsed, 36125988 KB peak
   build/flow/eco/eco.gds: 0:17.64 elapsed, 931032 KB peak

The flow's worst hold slack went from +5.47 to +4.86 ps with the new
routing, and setup stayed met. That layout was not signed off.

6 Sign-off at commit fb7cd05
============================

The whole sign-off command ran again in the working checkout at commit
fb7cd05, on run 06's layout, which is identical to this run's. There it
compared the locked limits and the record:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS btrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

7 Not run or not met
====================

- The planned size stays open (signoff/pending, limits-planned-size).
- Sign-off's DRC covered 87 of 435 windows, as the command draws them.
- No ECO result has been signed off; none is needed, since the finished
  layout is the signed one.
