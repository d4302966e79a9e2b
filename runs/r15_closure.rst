.. ===========================================================================
.. r15_closure.rst  release 1.3 closure: models, ECO 2, utilization check
.. ===========================================================================

============================
Run 15: Release 1.3 Closure
============================

1 Starting point
================

Run 14 (r14_release13.rst) built both products at commit 262e8c9 and the
sign-off command passed on both layouts, but four own checks missed:

- the block's views read-back, hop_channel[6] hold 7.2 ps (SS) and 6.3 ps
  (TT) optimistic against 5 ps;
- the derivative's read-back, hop_channel[5] and [6] hold 5.8 to 8.2 ps
  optimistic at every corner;
- the derivative's clock report, clk_d4 with its macros spanning 90.0 ps
  against 80 ps, from the dec4 history macros' clocks at 379.0 and 377.9 ps
  (SS, func) after the latest flip-flop at 348.1 ps;
- the derivative's floorplan-utilization check, which held the outline to
  run 14's netlist (53.2%, 53.6% one step narrower).

Run 15 works on run 14's routed layouts on the same machine (15 cores,
47 GB), in the working checkout, whose build folder held run 14's build.
Neither layout was rebuilt from synthesis.

2 Timing models (commit 435b0d3)
================================

The block's model was read in a top by hand at SS, func, beside the block's
own session on the same SPEF (scratch sessions, not committed). For
hop_channel[6] hold (fall):

=========================================  ===========  ===========
Part                                       Block (ps)   Top (ps)
=========================================  ===========  ===========
reference launch (early)                   128.22       132.40
port driver, early, into the port          43.12        34.36
capture clock at the pin (late) + arc      68.75        56.98
slack                                      3594.59      3601.77
=========================================  ===========  ===========

The top computes the driving cell BUFx2_ASAP7_75t_R into the model's pin
capacitance, lumped (34.36 ps, which the Liberty table gives exactly as the
delay at 13.37 fF less the delay unloaded, derated by 0.95), while the block
computes it into the port net's wire, 13 fF to a repeater (43.12 ps). The
clock port's driver differs the same way (49.71 against 57.88 ps late), and
the model's arcs and clock tree paths, measured from the pins under fixed
port transitions, did not match the block's delays behind a driver either
(min clock tree path 87.42 ps, against 78.28 ps from the block's clock pin).

The fix measures each port as the block is signed off, from the drivers'
inputs, and takes off the delay that a top computes for the same driver
into the model's pin (flow/views.tcl, 'driven' session; scripts/model_views.py).
A first trial left the outputs 10 ps off: ``set_load 0 [all_outputs]`` did
not take off the SDC's 4 fF in that session, so the driven session now puts
the SDC's load on the inputs only. The trial at SS, func then read every
port group within +0.74 ps, and hop_channel[6] to 0.01 ps.

``make signoff`` then wrote all twelve models of the block and read them
back:

.. code-block:: text

   PASS compare func: all 30 port-group slacks and 1008 port sides of the model within 20 ps of the block and at most 5 ps above it
   PASS compare shift: all 12 port-group slacks and 96 port sides of the model within 20 ps of the block and at most 5 ps above it
   PASS views-readback: every view read back as the block

============  =======================  ==============================
Mode, corner  Port groups (ps)         Largest port (ps)
============  =======================  ==============================
func slow     -2.05 to +0.74           +2.65 (adc_i[0] hold)
func typ      -1.31 to +0.54           +1.71 (adc_i[0] hold)
func fast     -0.97 to +0.42           +1.21 (adc_i[0] hold)
shift slow    0.00 to +0.74            +2.56 (scan_in[0] hold)
shift typ     0.00 to +0.58            +1.65 (scan_in[0] hold)
shift fast    0.00 to +0.49            +1.26 (scan_in[0] hold)
============  =======================  ==============================

The input groups read the block's slack to 0.01 ps, except hop_in setup,
which reads 0.97 to 2.05 ps less; the output groups read up to 0.74 ps more.
Why single ports read up to 2.65 ps more hold slack while their groups read
the same was not traced. The derivative's read-back (section 5) gave port
groups at -2.24 to +0.70 ps and ports at most +2.61 ps (adc_i[0] hold, func,
slow).

3 ECO 2 on the derivative (commit 9f39119)
==========================================

The two dec4 history register files each take rclk and wclk from one BUFx8
at their pins (flow/cts_repair.tcl). Read on the routed layout with its slow
SPEF, each buffer drives 50 fF at the end of a 72 and 84 um tap and takes
77 ps (rise). flow/macro_taps.tcl had seen both macros late at the clock-tree
stage (407 ps against flip-flops up to 377 ps, on placement parasitics) and
found no tree net nearer. A what-if on the routed parasitics gave the two
macro clocks at 358.0 and 356.9 ps with BUFx12f, 357.8 with BUFx16f and
361.0 with BUFx24.

eco/eco2.tcl resizes the two buffers to BUFx12f on the finished layout, legalizes
them with every other cell locked, and routes their four nets again with ECO
1's guide handling. The flow's stages and the block are unchanged.

.. code-block:: text

   ECO2: clkbuf_macro_115819 is a BUFx12f_ASAP7_75t_L at (17.442, 144.450), moved 0.324 um
   ECO2: clkbuf_macro_105818 is a BUFx12f_ASAP7_75t_L at (4.860, 144.450), moved 0.324 um
   ECO2: 4 nets on resized cells and 0 crossing them to route: clknet_5_2_0_clk_d4 clknet_5_3_0_clk_d4 clknet_macro_105809 clknet_macro_115810
   ECO2: 0 markers on ECO nets or cells, 48 between kept nets
   ECO2: 5 fillers gave way, 5 new ones
   build/btrx40/eco2/eco.odb: 38:48.10 elapsed, 35948624 KB peak

The 48 markers are the kept clock-root wires against the supply rails, read
back from the database, as in ECO 1; the sign-off's routing and DRC checks
pass. On ECO 2's layout the two macro clocks arrive at 356.3 and 357.2 ps
(SS, func), and the clock report gives:

.. code-block:: text

   slow     func   clk_d4     4024      289.0      348.1       59.1  u_lms.ring[200]$_SDFFE_PP0P_/CLK
   slow     func   clk_d4 macros     19      319.2      365.3          -  u_chf.g_slice[3].u_slice.u_hist.u_ram/rclk

clk_d4 with its macros now spans 76.3 ps (289.0 to 365.3 ps), against 80 ps;
the latest macro clock is chf slice 3's history macro, which ECO 2 did not
touch.

``signoff run signoff/btrx40.toml --record`` on ECO 2's layout:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 460 s
           note: placement: frozen.except allows 2 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS btrx40: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

It resized and moved 2 cells, added and removed none and rerouted 17 nets.
Cell area, power and wire changed by +0.2 um2, +0.0016 mW and -2 um, and
setup and hold not at all.

4 Floorplan utilization
=======================

The Block Specification, section 7, sizes the derivative's outline from its
first synthesis and then holds it fixed. The check held it to the present
netlist instead. It now takes the areas that a held outline was sized from
(13,988.8 and 3,033.6 um2, set in flow/backend.mk) and checks the outline
against them, and the present netlist must fit that outline at 54% too:

.. code-block:: text

   PASS present netlist at 53.2% of the held outline (cells 13814 + macros 3034 of 31650 um2), target 54%
   PASS floorplan utilization 53.8% of the L-shaped core at W 292.68 um (sized from cells 13988.8 + macros 3033.6 of 31650 um2), 54.2% one grid step narrower, target 54%

The new bad case (sized areas of 12,000 and 2,000 um2) fails on both
products as a narrower outline.

5 The makes and the release runs
================================

Both makes ran serially in the working checkout, whose build folder held run
14's build. flow/flow.mk now makes synthesis depend on the design file's
top, files, include folders and defines, copied to
build/.../synth_inputs.json, instead of the whole file, whose bench list
changed after run 14. The stamps were written by hand once for run 14's
build, dated before its synthesis, since those four entries are unchanged
since 262e8c9. Neither layout was rebuilt.

=====================================  ================================  ================================
Step                                   ``make signoff`` (btrx)           ``make signoff-btrx40``
=====================================  ================================  ================================
commit                                 435b0d3, with ECO 2's rules and   9f39119
                                       the new utilization check of
                                       9f39119 in the working tree
start, end (UTC)                       20:41, 22:24                      21:08, 23:05
ECO 2                                  -                                 run before the make (section 3),
                                                                         up to date
views (SPEF, 12 models, 2 SDCs)        about 24 min                      about 26 min
unit benches                           pass                              pass
clock report                           pass                              pass, clk_d4 with macros 76.3 ps
SLVT share                             pass, 12.9%                       pass, 11.4%
hold buffers at macro inputs           pass, 38 at 1,313 inputs          pass, 219 at 1,446 inputs
floorplan utilization                  pass, 53.8% (54.2%)               pass, 53.8% of the first
                                                                         synthesis (54.2%), 53.2% present
scan shift                             pass, 4 x 861, 2 x 862, 96, 61    pass, 6 x 876, 96, 61
hop latency, four-state                pass, 23,778 ps; pass             pass, 23,778 ps; pass
floorplan, placed                      pass                              pass
macro-input hold                       pass, +15.48 ps at FF             pass, +17.34 ps at FF
each on its broken input               every check failed as planned     every check failed as planned,
                                       (the new utilization case run     the new utilization case
                                       by hand)                          included
views read-back                        pass                              pass
read-back on broken views              every check failed as planned     every check failed as planned
sign-off                               SIGNOFF PASS btrx: 29 passed      SIGNOFF PASS btrx40: 30 passed
=====================================  ================================  ================================

.. code-block:: text

   SIGNOFF PASS btrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS btrx40: 30 passed; not applicable: antenna, rebuilt, levels, faults

The release runs, ``signoff run --release`` at 13f6c4d in a clean clone
beside the project's locked limits, on the same layouts:

.. code-block:: text

   SIGNOFF PASS btrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS btrx40: 30 passed; not applicable: antenna, rebuilt, levels, faults

``.ci/run`` passed at 13f6c4d in a fresh clone with an empty HOME, in 1,411 s
beside the derivative's release run and 1,422 s alone, against 1,147 s at
16d4af2. In the CI clone the derivative's synthesis started at once and the
block's 6 minutes later: under make -j 3 the rule that copied the synthesis
inputs was a job of its own, and make filled the other slots with the RTL
checks first. The copy is now made as make reads flow/flow.mk (644f200), by
scripts/synth_inputs.py, which two makes may run at once (868857c; the CI
run of 644f200 was stopped). At 868857c ``.ci/run`` passed alone in 1,136 s
(18.9 min), both syntheses starting at once (11:58 and 12:40).


6 Not done or not checked
=========================

- Neither layout was rebuilt from synthesis in this run (section 5).
- The block's make ran at 435b0d3 with later, uncommitted make rules in the
  working tree; its own-checks-bad did not hold the new utilization case,
  which was run on the block by hand and failed as planned.
- The model's port-level differences of up to 2.65 ps at ports whose groups
  read exactly were not traced.
- clk_d4 with its macros in the derivative keeps 3.7 ps to its 80 ps limit;
  flow/macro_taps.tcl was not changed, so a fresh derivative build relies on
  ECO 2 for the dec4 history macros.
- The what-if and read-back sessions of sections 2 and 3 ran in scratch
  folders outside the project and are not committed.
