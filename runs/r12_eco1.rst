.. ===========================================================================
.. r12_eco1.rst  release 1.2, ECO 1 on the signed-off layout
.. ===========================================================================

===================================================
Run 12: Release 1.2, ECO 1 on the Signed-Off Layout
===================================================

1 Run
=====

Release 1.2 is commit 21bd9e7. It makes two changes to the signed-off block of
releases 1.0 and 1.1 as an ECO on its routed layout: hop strobes for channels
79 to 127 are refused and counted in HOP_STATUS[23:16] (specification, section
6.1), and every macro data, address and enable input gets at least 12 ps of
hold slack at the fast corner. The frozen RTL, constraints and flow stages are
unchanged, so ``make`` still rebuilds the layout of release 1.0, and the ECO
is a stage on that layout (eco/eco1.tcl).

Run 12 is ``make signoff JOBS=8`` in a fresh clone with build/ a link to an
empty folder. The clone was made at dff3b7a, the last commit of release 1.1,
and ``make finish`` built the frozen layout there while the ECO was written.
Its final.def is identical byte for byte to run 11's. The clone was then
brought to 538489c, whose frozen RTL, constraints and flow stages equal
dff3b7a's, and ``make signoff`` went on from the ECO stage without redoing
any layout stage. A first start at c3103fc stopped in the ECO stage, since a
Tcl list dropped the escapes of a bus net's name (``u_dec4.read_odd\[0\]``),
which 538489c fixes. While it ran, a separate
``signoff run signoff/btrx_eco1.toml --record`` on the same ECO layout wrote
the ECO's rows of runs/signoff.csv and showed that the frozen check counts no
filler cells, so 21bd9e7 drops the filler exception and sets the goals to
the ECO's figures. The clone was brought to 21bd9e7, which changes no build
input, before its ``make signoff`` reached the sign-off runs.

The route stage was paused for 34 minutes so that an ECO trial could use the
memory, which its elapsed time includes. The stage times were:

.. code-block:: text

   build/flow/synth.odb: 7:19.88 elapsed, 743524 KB peak
   build/flow/floorplan.odb: 0:19.06 elapsed, 682156 KB peak
   build/flow/pdn.odb: 0:18.41 elapsed, 965784 KB peak
   build/flow/place_global.odb: 24:20.47 elapsed, 2016820 KB peak
   build/flow/place.odb: 3:33.80 elapsed, 2489848 KB peak
   build/flow/cts_tree.odb: 1:26.84 elapsed, 4230472 KB peak
   build/flow/cts.odb: 59:38.81 elapsed, 4596004 KB peak
   build/flow/route.odb: 1:29:42 elapsed, 35656616 KB peak
   build/flow/results/final.odb: 4:02.19 elapsed, 5166428 KB peak
   build/flow/results/final.gds: 0:15.34 elapsed, 931788 KB peak
   build/eco1/eco.odb: 23:16.48 elapsed, 33921976 KB peak
   build/eco1/eco.gds: 0:13.29 elapsed, 931596 KB peak
   build/eco1/flow/synth.v: 8:09.97 elapsed, 742936 KB peak
   build/views/btrx_slow.spef: 1:27.78 elapsed, 2137872 KB peak

Placement and the clock tree ran beside ECO trials and bench runs, which
accounts for their longer times against run 11. From the ECO stage to the
second verdict, ``make signoff`` took 1 h 57 min, with the two sign-off runs
one after the other (about 28 min each).

2 The change
============

The change was written first in the interface specification (section 3 and
the HOP_STATUS row of 4.3) and the specification (sections 2.4, 5 and 6.1),
each with a revision table, then in the reference model (retune_timing and
hop_status, four tests that fail on the old capture). eco/eco1_rtl.patch
changes rtl/hop_capture.v alone:

.. code-block:: verilog

   wire       refuse    = hop_channel > 7'd78;
   wire       accept    = take & ~next_busy & ~refuse;
   wire       drop      = take & (next_busy | refuse);

The testbench run refused_hops (eco/eco1_tb.patch) and the retune unit bench
(eco/eco1_unit_tb.patch) were written from the specifications by engineers who
did not write the RTL patch. Both fail on the frozen RTL (verification plan,
section 12). The reading of the change by an engineer with no part in it is
section 5 of the design review. Its three fixes are made.

3 Hold margin at the macro inputs
=================================

The worst hold check of release 1.1 at the fast corner, +5.5 ps, is into a
canceller weight macro (runs/r09_closure.rst, section 3). Its data path is
timed against a hold requirement of 50 ps from the macro's typical-only view,
which is the same at every corner, and against 11.9 ps of clock reconvergence
credit on the shared root and clk_d4 trunk. The margin is derived from two
exposures:

=========================================  ==========  =============================================
Exposure                                   Time (ps)   Basis
=========================================  ==========  =============================================
typical-only macro view                    5.0         the block's macro derates of 0.90 and 1.10 act
                                                       on the view's delays, not on its 50 ps hold
                                                       requirement; 10% of that requirement
flat timing at a top                       6.0         a top that times the block flat sees its own
                                                       clock port transition and extraction at the
                                                       boundary, and may read a few ps less
sum, rounded up                            12.0        the margin that ``make macro-hold`` checks
=========================================  ==========  =============================================

The delay cells were sized for 15 ps, 3 ps above the margin, to allow for the
new cells' rerouted nets, which the list's figures do not contain.
scripts/macro_hold.tcl times every macro input other than a clock, one corner
a session, with sign-off's libraries and the edited sequential views. On the
layout of release 1.1, with sign-off's parasitics, it agreed with sign-off's
per-endpoint slack at all 941 timed inputs within 0.001 ps. The other 372
inputs are constant in both modes (368 wmask_in and 4 ren_in of the register
files). Hold at FF was the same in func and shift at every input:

=================  ======  ===============================================
Hold at FF under   Inputs  Worst setup at SS of those inputs (func / shift)
=================  ======  ===============================================
10 ps              3       +3,074.2 / +9,122.5 ps
12 ps              5       +3,074.2 / +9,122.5 ps
15 ps              15      +2,878.9 / +8,927.2 ps
20 ps              39      +2,878.9 / +8,927.2 ps
=================  ======  ===============================================

scripts/eco_hold_list.py wrote eco/eco1_hold.list from those reports: the 15
inputs under 15 ps, with HB2xp67 (about 15 ps at FF) for the three under 10 ps
and HB1xp67 (about 10 ps) for the rest. Setup at these inputs has nearly 3 ns
to spare at SS, so the cells cannot cost setup there.

4 The ECO stage
===============

4.1 Cause of the full reroute
-----------------------------

Run 07's trial of the old ECO stage removed the wires of two nets, and the
detailed router then met 2,694,221 violations in its first iteration. Its log
shows why: the router read 973,427 guides and its track assignment laid
776,511 wires, as many as in the route stage.

.. code-block:: text

   [INFO DRT-0157] Number of guides:     973427
   [INFO DRT-0184] Done with 470272 vertical wires in 10 frboxes and 306239 horizontal wires in 5 frboxes.

The routed database still holds the global router's guides for every net
(973,420 guides on all 110,200 routed nets of final.odb). The router keeps a
net's wires when it has them and skips that net in its first, incremental
iterations, but its track assignment lays a route along every guide it reads,
so every kept net got a second route on top of its wires. The old stage then
removed every signal wire and routed the whole block again (52 min, 36 GB).

eco/eco1.tcl clears the guides of every net that it does not touch, after the
incremental global route has made guides for the touched ones. In the trial on
the layout of release 1.1 the router then read 373 guides for the 44 touched
nets, and its track assignment laid 200 wires.

4.2 The stage
-------------

The stage opens the signed-off final.odb and edits it in place:

#. The capture's two "slot free" terms are rebuilt with the channel limit by
   five gates beside the logic they serve (AND4, OR3, NAND2, AND2, AO21). The
   script finds the two nets by their drivers, XNOR2 and XOR2 of the slot
   request and acknowledge registers, and stops if the netlist differs. The
   gates realize accept = take & ~next_busy & ~refuse and drop = take &
   (next_busy | refuse) from the terms that synthesis made.
#. One delay cell is put in front of each input of eco/eco1_hold.list, at the
   pin.
#. The fillers are set aside, every existing cell is locked, and only the 20
   new cells are legalized (at most 1.7 um from where they were put).
#. The wires of the 44 nets on new cells are removed and routed again, with
   the guides as in section 4.1.
#. The fillers are placed again as in the finish stage. A filler that lands
   where one stood, with the same cell, takes back its old name.

A trial with only the guides fixed ended with one short on M2 between a new
net (eco1_channel_above_63) and a kept net (net5136) whose wire crossed the
new OR3. The router does not move a net without guides, so the short stayed
through iteration 6. A kept net with an M1 or M2 wire or a V1 or V2 via
within 36 nm of a new cell is therefore routed again along its own guides
from the route stage, which the database still holds.
scripts/eco_crossing_nets.py finds them in the start DEF.

4.3 Result
----------

In run 12 the stage added the 20 cells, legalized them at most 1.7 um from
where they were put, and routed 66 nets (44 on new cells, 22 crossing them)
from 1,170 guides. 40 fillers gave way, and 29 new ones fill the rest of the
gaps. The router's iterations ended as follows:

.. code-block:: text

   [INFO DRT-0157] Number of guides:     1170
   [INFO DRT-0184] Done with 576 vertical wires in 10 frboxes and 408 horizontal wires in 5 frboxes.
   [INFO DRT-0199]   Number of violations = 287.
   [INFO DRT-0199]   Number of violations = 64.
   [INFO DRT-0199]   Number of violations = 53.
   [INFO DRT-0199]   Number of violations = 49.
   [INFO DRT-0199]   Number of violations = 49.
   ECO1: 0 markers on ECO nets or cells, 49 between kept nets
   build/eco1/eco.odb: 23:16.48 elapsed, 33921976 KB peak

The 49 markers that stay are the router's own spacing check of kept wires,
47 of them of clock root and clock port nets against VDD or VSS on M1 and
M2, which carry the tree's double-spacing rule. The same markers, about 50
at places all over the die, came in every trial, also in one that added five
cells at one place, so they do not come from the ECO's wires. The route stage
had cleared them. Read back from the database, the router cannot tell a
pin-access stub from the rest of the wire, and it holds the whole wire to the
double spacing. The foundry rules are judged by sign-off's routing and DRC
checks (section 5).

The router still sweeps the whole die in its first three iterations, though
it routes only the listed nets there, so the stage takes about 23 minutes
and 34 GB, against 44 minutes and 36 GB for a whole route. The stage stops
the router after iteration 4, since it would repeat its last iteration on
those markers up to the limit of 64.

5 Sign-off
==========

``make signoff`` signed off both layouts, one after the other. The frozen
layout, with the configuration of releases 1.0 and 1.1, gave:

.. code-block:: text

   SIGNOFF PASS btrx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The ECO's layout (signoff/btrx_eco1.toml), judged against the patched RTL,
its synthesis and the signed-off routed database as the start of the frozen
check, gave:

.. code-block:: text

   SIGNOFF PASS btrx_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The clone has no lock folder beside it, so lock had nothing to compare
there. In the working checkout at 21bd9e7, on the same build,
``signoff run signoff/btrx_eco1.toml --release`` compared the lock and the
record and passed in 30 min 13 s at 12.0 GB:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 394 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS btrx_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The frozen check found 20 cells added, none removed, resized or moved, and
77 nets rerouted: the 66 that the stage routed and 11 that the router's last
two iterations reworked beside them. Ports, pins, pin order, outline, clock
tree and placement are unchanged. Equivalence and the RTL comparison were
made against the patched RTL and its synthesis (build/eco1/flow/synth.v),
the bench's nine runs passed on the patched RTL and on the ECO's netlist,
and the mutants and coverage checks gave the same figures as release 1.1
(93.3% and 95% caught, 99.8% lines, 98.8% branches).

The own checks of ``make signoff`` passed on the ECO's layout, among them:

.. code-block:: text

   PASS macro hold: every timed input at least 12 ps (func, 941 macro inputs, worst hold 15.01 ps at FF, worst setup 2826.41 ps at SS)
   PASS macro hold: every timed input at least 12 ps (shift, 941 macro inputs, worst hold 15.01 ps at FF, worst setup 8874.70 ps at SS)
   PASS hop_latency: 128 strobes, worst 23778 ps against 34160 ps
   PASS scan_shift

The macro-hold check failed on its bad input, a margin of 100 ps ("FAIL
macro hold: 817 pins under 100 ps"), and the other checks on theirs, as in
release 1.1. The patched unit benches passed (13 of 13), and so did the
hop-latency test on the patched RTL. ``make views-readback`` passed on the
views of the ECO's layout: the abstract placed and routed in an empty top,
the GDS, every SPEF (110,220 of 110,220 nets annotated) and the models, all
30 func and 12 shift port-group rows and every port side within the
tolerances, the largest difference +3.54 ps (scan_in[0] hold in shift at the
slow corner). ``make views-readback-bad`` failed on every broken view.
``.ci/run`` passed in fresh clones with an empty HOME, with the ECO's bench
and unit benches: in 12 min 21 s at c3103fc and in 11 min 4 s at 32ac735.

6 Before and after
==================

The table compares release 1.1 (run 11, sign-off at dd5b50a) with the ECO's
layout (run 12). The sign-off figures of the ECO come from its record run
(build/signoff_eco1_record), which the run in ``make signoff`` repeated
within the record's 2%. Macro-input hold is scripts/macro_hold.tcl with
sign-off's parasitics of each layout. Figures through the macros are
estimates.

=====================================  ==================  ==================
Figure                                 Release 1.1         ECO 1
=====================================  ==================  ==================
setup, func, SS / TT / FF (ps)         +24.2 / +244.6 /    +24.2 / +244.6 /
                                       +307.5              +307.5
hold, func, SS / TT / FF (ps)          +33.0 / +20.6 /     +32.9 / +20.5 /
                                       +5.5                +9.2
setup, shift, SS / TT / FF (ns)        +6.047 / +6.189 /   +6.047 / +6.190 /
                                       +6.270              +6.271
hold, shift, SS / TT / FF (ps)         +28.2 / +17.1 /     +28.2 / +17.1 /
                                       +5.5                +8.1
worst macro-input hold, FF (ps)        +5.47, 3 inputs     +15.01, none under
                                       under 10, 5 under   15
                                       12
worst macro-input setup, SS, func      +2,869.5            +2,826.4
(ps)
hold buffers at macro inputs           19 (flow)           19 (flow) + 15
                                                           delay cells
hold buffers in the block              2,250               2,265
cells added / removed / moved /        -                   20 / 0 / 0 / 0
resized
nets rerouted                          -                   77
placed cells (sign-off)                109,638             109,658
cell area (um2)                        13,630.7            13,632.1
wire length (um) / vias                492,043 /           492,088 /
                                       1,073,351           1,073,893
power, workload, TT (mW)               59.575              59.576
clock latency / skew / slew            307.2 ps / 59.3 ps  307.2 ps / 59.3 ps
                                       / 30.9 ps           / 31.1 ps
mutants caught, all / control          93.3% / 95%         93.3% / 95%
line / branch coverage                 99.8% / 98.8%       99.8% / 98.8%
=====================================  ==================  ==================

The worst hold at FF is now +9.2 ps in func and +8.1 ps in shift, on the
scan path from u_bkest.power[0] to u_lms.save_channel[2] that
runs/r09_closure.rst, section 2, describes, and no longer at a macro input. The 15
macro inputs of the list went from +5.5 to +14.9 ps to +22.1 to +37.8 ps.
The HB1xp67 cells gave 18 to 24 ps at FF and the HB2xp67 cells 26 to 31 ps,
about twice the list's estimate, since the new wire from each cell to its
macro pin adds to the cell's own delay. One HB1xp67 gave only 7.4 ps
(u_retune.u_tune.u_ram/wd_in[52], +22.1 ps after). The flow's own hold-buffer count (``make
check-hold-buffers``) finds the flow's cells by name and so still reads 19 at
the macro inputs; the ECO's 15 delay cells are named eco1_hold_*.

The picture shows the placed ECO layout with the five gates of the channel
limit ringed in red, at the hop capture logic in the middle of the die, and
the 15 delay cells in blue beside the macro pins that they serve
(``make runs/eco1_cells.png``).

.. image:: eco1_cells.png

7 Not done or not checked
=========================

- The release run was not one ``make signoff`` at the release commit from an
  empty folder. The frozen layout was built at dff3b7a in the same clone and
  build folder, and the ECO's record rows came from a separate sign-off run
  on the same layout (section 1).
- The router's own check keeps 49 markers between kept nets, all but two of
  them clock wires with the double-spacing rule against the supply rails
  (section 4.3). They were not traced to the route stage's log, which
  reports none.
- The router still sweeps the whole die in the first iterations of an ECO,
  at 34 GB.
- No flat timing at a chip top was run, so the 6 ps allowance of section 3
  is not measured.
- The delay cells were sized from a list of the frozen layout's slack. A
  later ECO on this layout must make its list from the ECO's own reports.
