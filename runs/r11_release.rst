.. ===========================================================================
.. r11_release.rst  release 1.1 rebuilt and its timing models read back
.. ===========================================================================

===================================================
Run 11: Release 1.1, Timing Models Read Back
===================================================

1 Run
=====

Release 1.1 is commit dd5b50a. It keeps the layout of release 1.0 and
writes the timing models again, adds a shift-mode model for each corner and
reads every view back, the SPEF included. ``make signoff JOBS=8`` ran in a
fresh clone of dfc804f, the first commit of the new views, with build/ a
link to an empty folder. It rebuilt the layout to GDS in 1 h 58 min, with a
peak of 35.6 GB in detailed routing, and then stopped at the first
shift-mode model. The model rules are expanded by ``eval`` where they stand
in flow/backend.mk, and the edited ICG views that the shift sessions read
were defined further down, so a fresh build folder had no rule for them:

.. code-block:: text

   Error: views.tcl, 31 cannot read file .../build/lib/icg/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib.
   make: *** [flow/backend.mk:123: build/views/btrx_shift_slow.lib] Error 2

The working checkout had never shown it, since its build folder held the
edited views from the clock report. dd5b50a moves the definitions ahead of
the rules and changes nothing else. The clone was brought to dd5b50a and
``make signoff JOBS=8`` was started again in the same build folder. Since
make redoes a stage only when its inputs' content changes, it went on from
the views and redid no layout stage. That part took 51 min (time's
"50:58.12 elapsed, 11591408 KB peak"), so the release took 2 h 49 min in
all. The stage times of both parts were:

.. code-block:: text

   build/flow/synth.odb: 6:50.24 elapsed, 743960 KB peak
   build/flow/floorplan.odb: 0:14.22 elapsed, 682788 KB peak
   build/flow/pdn.odb: 0:15.28 elapsed, 965524 KB peak
   build/flow/place_global.odb: 17:09.65 elapsed, 2013816 KB peak
   build/flow/place.odb: 2:31.91 elapsed, 2486524 KB peak
   build/flow/cts_tree.odb: 1:03.44 elapsed, 4230828 KB peak
   build/flow/cts.odb: 39:58.18 elapsed, 4605104 KB peak
   build/flow/route.odb: 44:27.06 elapsed, 35580868 KB peak
   build/flow/results/final.odb: 3:10.31 elapsed, 5166664 KB peak
   build/flow/results/final.gds: 0:12.53 elapsed, 931496 KB peak
   build/views/btrx_slow.spef: 1:16.37 elapsed, 2109180 KB peak
   build/views/btrx_slow.lib: 1:11.20 elapsed, 1626812 KB peak
   build/views/btrx_shift_slow.lib: 1:04.65 elapsed, 1630972 KB peak
   build/views/btrx_typ.spef: 1:07.60 elapsed, 1754624 KB peak
   build/views/btrx_typ.lib: 1:07.76 elapsed, 1631492 KB peak
   build/views/btrx_shift_typ.lib: 1:17.11 elapsed, 1628812 KB peak
   build/views/btrx_fast.spef: 1:15.83 elapsed, 1753484 KB peak
   build/views/btrx_fast.lib: 1:07.76 elapsed, 1633440 KB peak
   build/views/btrx_shift_fast.lib: 1:11.59 elapsed, 1628000 KB peak
   build/views/btrx_func.sdc: 0:39.87 elapsed, 1652316 KB peak
   build/views/btrx_shift.sdc: 0:38.57 elapsed, 1651496 KB peak

Detailed routing took 44 minutes against 63 in run 10, which shared the
machine. A second fresh clone, of dd5b50a itself, was started and stopped
during global placement so that the release could land in the time at hand.
It is the one step of the release that was not run as written.

2 Layout unchanged since release 1.0
====================================

Between 2fe44de and dd5b50a no file that a layout stage reads has changed.
``git diff --stat 2fe44de dd5b50a`` names nothing in rtl/, constraints/, tb/
or model/, nor design.json, flow/config.mk, flow/flow.mk or any flow stage
script other than views.tcl. flow/backend.mk changed only in its views
section, which now also defines the edited ICG views, and in the
prerequisites of the clock report and of own-checks-bad. The Makefile
changed only by the include of flow/readback.mk. The rest of the difference is documents, run records, the
views stage and the read-back scripts.

The rebuilt layout confirms it. The synthesized netlist has the same
SHA-256 as runs 06 and 10 (4fe1f562...), detailed routing went through the
same iterations (21,913 violations after the first), final.def is identical
byte for byte to run 10's, and KLayout's LayoutDiff finds the GDS identical
(the files differ in their header dates). The abstract, the netlist, the
shift-mode SDC and all twelve Liberty models are identical byte for byte to
those that the working checkout wrote from run 07's layout. The SPEF files
differ only in their date line, and btrx_func.sdc only in the order of two
pairs of macro derate lines, which write_sdc does not keep.

3 Timing model
==============

Run 08 found the models 25 to 55 ps optimistic at every input setup and 24
to 39 ps at the converter's input hold. Each part of that difference was
removed at its cause in the views stage (flow/views.tcl) and in the rules of
the top's constraints (integration notes, section 6.3).

===========================================  ================================================
Cause in run 08 (SS, adc_i[3] setup)         Fix
===========================================  ================================================
derate on the reference register, 20.8 ps    the arcs carry the block's derates, measured
                                             again after write_timing_model, which sets them
                                             aside (scripts/model_measure.tcl)
ideal clock edge under the insertion,        each input is given the transition of the port
17.8 ps, and the setup arc from an ideal     driver into its own load and 4 fF, in place of
data edge, 11.8 ps                           the driver itself
top driver without the early derate,         the top keeps the block's 5% derate on its own
4.2 ps                                       cells and exempts the model's cell
budgets counted from the midpoint of the     the clock tree paths give the early and late
clock tree                                   arrival at the budgets' reference register
reference register chosen without            the SPEF is read before the SDC in every views
parasitics, 4.5 ps                           session
===========================================  ================================================

Two further causes appeared on the way. The tool counted the SDC's 4 fF
port load into every input pin's capacitance, so that the top loaded its
drivers twice and read 10 to 14 ps less setup and 10 to 11 ps more hold at
SS. The model SDC therefore leaves the load out. A single clock-to-output table cannot serve
both the late and the early side, so each mode and corner has a late model,
read by the top as its maximum library, and an early model, read as its
minimum library. On scan_out, which shift.sdc bounds with a maximum delay,
the shift model first read 167 to 269 ps more setup slack than the block.
OpenSTA times a maximum delay to an output from the clock edge and ignores
the output delay's reference pin, so the rule keeps the late budget of such
an output as the block's SDC gives it.

scripts/model_views.py checked every setup, hold and clock-to-output arc of
the tool against the measurement without derates (545 arcs in func mode and
575 in shift at each corner), and all agreed within 0.05 ps. The table
gives the 30 port-group differences of run 08 and of this run, and the new
shift-mode rows. A difference is the model's slack less the block's.

======  =========  =====  ================  ==========  ===========  ================  =======
Corner  Ports      Check  Run 08 diff (ps)  View (ps)   Block (ps)   Run 11 diff (ps)  Verdict
======  =========  =====  ================  ==========  ===========  ================  =======
SS      adc in     setup  +55.37            128.23      126.08       +2.15             PASS
SS      adc in     hold   +38.63            499.71      496.75       +2.96             PASS
SS      hop in     setup  +48.12            3,636.34    3,635.32     +1.02             PASS
SS      hop in     hold   +13.19            3,581.47    3,579.44     +2.03             PASS
SS      mdm out    setup  +5.69             3,502.35    3,501.63     +0.72             PASS
SS      mdm out    hold   +16.93            3,993.70    3,993.35     +0.35             PASS
SS      axi in     setup  +49.25            390.81      389.06       +1.75             PASS
SS      axi in     hold   +9.13             880.37      878.23       +2.14             PASS
SS      axi out    setup  +11.87            678.05      677.41       +0.64             PASS
SS      axi out    hold   +15.91            948.38      948.00       +0.38             PASS
TT      adc in     setup  +38.75            245.79      244.56       +1.23             PASS
TT      adc in     hold   +29.00            469.22      467.45       +1.77             PASS
TT      hop in     setup  +33.04            3,766.80    3,766.25     +0.55             PASS
TT      hop in     hold   +10.53            3,557.93    3,556.66     +1.27             PASS
TT      mdm out    setup  +3.03             3,556.65    3,556.11     +0.54             PASS
TT      mdm out    hold   +11.61            3,965.00    3,964.75     +0.25             PASS
TT      axi in     setup  +34.53            561.92      560.72       +1.20             PASS
TT      axi in     hold   +6.36             868.51      867.07       +1.44             PASS
TT      axi out    setup  +8.25             769.04      768.54       +0.50             PASS
TT      axi out    hold   +9.96             917.16      916.95       +0.21             PASS
FF      adc in     setup  +28.62            308.30      307.51       +0.79             PASS
FF      adc in     hold   +23.89            450.62      449.43       +1.19             PASS
FF      hop in     setup  +24.97            3,835.46    3,835.18     +0.28             PASS
FF      hop in     hold   +9.59             3,545.48    3,544.61     +0.87             PASS
FF      mdm out    setup  +1.95             3,588.12    3,587.66     +0.46             PASS
FF      mdm out    hold   +8.90             3,946.75    3,946.66     +0.09             PASS
FF      axi in     setup  +26.34            648.04      647.35       +0.69             PASS
FF      axi in     hold   +5.11             858.98      858.10       +0.88             PASS
FF      axi out    setup  +6.04             821.20      820.79       +0.41             PASS
FF      axi out    hold   +7.67             897.76      897.66       +0.10             PASS
SS      scan in    setup  -                 6,223.71    6,221.59     +2.12             PASS
SS      scan in    hold   -                 50.82       48.68        +2.14             PASS
SS      scan out   setup  -                 6,046.97    6,046.95     +0.02             PASS
SS      scan out   hold   -                 156.35      155.91       +0.44             PASS
TT      scan in    setup  -                 6,368.34    6,367.30     +1.04             PASS
TT      scan in    hold   -                 39.62       38.17        +1.45             PASS
TT      scan out   setup  -                 6,189.12    6,189.41     -0.29             PASS
TT      scan out   hold   -                 108.07      107.67       +0.40             PASS
FF      scan in    setup  -                 6,449.71    6,448.98     +0.73             PASS
FF      scan in    hold   -                 31.43       30.55        +0.88             PASS
FF      scan out   setup  -                 6,270.36    6,270.49     -0.13             PASS
FF      scan out   hold   -                 79.87       79.83        +0.04             PASS
======  =========  =====  ================  ==========  ===========  ================  =======

Every port was also compared on its own, 1,008 port sides in func and 96 in
shift mode over the three corners. The largest difference was +3.17 ps
(scan_in[3] hold at SS in shift mode), and every scan port was timed to the
clock that shifts its chain.

4 SPEF
======

Each corner's SPEF was read in sta into btrx.v alone
(scripts/readback_spef.tcl). All 110,200 nets with a driver and a load were
annotated, at every corner. The check left out the 288 dummy clock loads'
outputs, which have no net, and 36 nets with a driver and no load (32 unused
read bits of the dec4 and dec5 history macros and the unread
axi_araddr[1:0] and axi_awaddr[1:0]). Two kinds of warning were seen and
explained: STA-1212 (20 times, the kit's FAx1 and HAxp5 arcs from their
own output, which sta skips) and STA-198 (22 times, the physical-only cells,
which have no Liberty view and link as empty black boxes).

5 Checks, read-back and sign-off
================================

Every own check passed with the README's figures, and each failed on its
broken input. The clock reports are identical byte for byte to run 10's.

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

The whole sign-off run of ``make signoff`` compared its figures with
runs/signoff.csv. The lock check is not applicable in a clone, which has no
locked limits beside it.

.. code-block:: text

   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS btrx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``make views-readback`` then read the clone's views back in 10 min 12 s,
with every session on at most 4 threads, and passed. Its slack tables are
identical to those of the working checkout on run 07's layout:

.. code-block:: text

   PASS abstract: btrx.lef reads, places and routes as the block
   PASS gds: btrx.gds reads as the block
   PASS spef slow: 110200 of 110200 nets annotated
   PASS spef typ: 110200 of 110200 nets annotated
   PASS spef fast: 110200 of 110200 nets annotated
   PASS compare func: all 30 port-group slacks and 1008 port sides of the model within 20 ps of the block and at most 5 ps above it
   PASS compare shift: all 12 port-group slacks and 96 port sides of the model within 20 ps of the block and at most 5 ps above it
   PASS views-readback: every view read back as the block

``make views-readback-bad`` (2 min 5 s) failed each check on its broken
view for the planted reason. The model is now made 10 ps optimistic at the
setup of adc_i[5], which is not the worst input of its group, and the SPEF
loses the parasitics of mdm_valid:

.. code-block:: text

   FAIL abstract size 283.07 x 141.48 um, the block's die is 282.96 x 141.48
   FAIL abstract pins: 1 ports of btrx.v have no pin: hop_strobe
   FAIL func slow port adc_i[5] setup: view 139.46, block 127.31 ps, more than 5 ps above the block
   FAIL gds macros: 16 instances (4 fakeram7_128x64, 4 fakeram7_64x21, 8 fakeregfile_32x46), not 17
   FAIL spef slow: 110199 of 110200 nets annotated, no parasitics for 1: mdm_valid
   views-readback-bad: every read-back check failed on its broken view

The check of each scan port's clock failed once on a copy of the shift
slacks with scan_in[0] moved to clk_bt ("timed to clk_bt, its chain shifts
on clk_adc").

Last, ``signoff run signoff/btrx.toml --release`` ran in the working
checkout at dd5b50a, with its build/ a link to the clone's build folder, so
that the locked limits were compared as well. It took 28 min (11.7 GB
peak):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS btrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

All 104 figures of both sign-off runs equal those of run 10, except the RTL
simulation time.

``.ci/run`` passed in a fresh clone of 488dc7c, the commit of this record,
with an empty HOME and nothing else on the machine, in 12 min 31 s.

6 Not run or not met
====================

- The fresh clone of dd5b50a was stopped during global placement, so the
  release rests on the clone of dfc804f, resumed at dd5b50a after the
  layout (section 1).
- The models' read-back is a top of one btrx with no other logic. No flat
  timing of a chip top was run.
- The combinational arcs from rst_cfg_n were scaled by the derate rather
  than measured again.
- The clock reports were not read back as views.
