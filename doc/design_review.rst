.. ===========================================================================
.. design_review.rst  findings against the plan and where each is covered
.. ===========================================================================

=====================
Design Review Results
=====================

1 Scope
=======

The implementation plan was reviewed before design work by readers who had
only the statement of work and the plan. A second reading of the plan later
added four cases (R2-1 to R2-4). Each row names the failing case, its
severity, the fix that the specification now carries and the test or run that
covers it. A run that has not been made yet is marked as planned.

2 Findings
==========

The findings of the first review are listed below.

======  ========  ===============================================  ==================================================  ==============================================
Id      Severity  Failing case                                     Fix                                                 Covered by
======  ========  ===============================================  ==================================================  ==============================================
DR-1    serious   a flip-flop divider beside the pin puts its      divided clocks are clock gates at the root,         clock report after CTS and in the final run
                  clock-to-output in series with the clk_d4        enabled by the phase counter (spec 2.2, 9)          (planned)
                  tree: clk_d4 insertion near 630 ps against 420
DR-2    moderate  an up counter made clk_d4 rise on a falling      gates whose rising edges coincide with clk_adc's,   unit test tb/unit clkgen edge check, func and
                  edge of clk_d2, so a 1.5 ns path passed STA      declared with -edges {1 2 5} and {1 2 9}            shift
DR-3    moderate  new weights, set and step were applied while     each sample carries a channel tag; each unit        bench run workload, bit-exact across a hop
                  old-channel samples were still in the pipeline   applies a tag's state when its first sample
                                                                   arrives (spec 4.6 to 4.8, 6.3)
DR-4    serious   FIFO sides reset by different ports sent stale   a reset of either side empties both, with held      bench run resets, each reset alone in
                  or repeated words                                source registers and tracking (spec 3.3, 4.10)      mid-traffic
DR-5    serious   a lone reset of one end of the hop toggle        both ends return to agreement; strobes ignored      bench runs hops and resets, after odd and
                  crossing invented or lost a retune               while clk_d4 is in reset (spec 3.3, 6.1)            even hop counts
DR-6    serious   a table access during rst_adc_n waited for       SLVERR at once while clk_d4 is in reset, both       bench run resets, accesses during and right
                  531,250 clk_cfg cycles                           handshake ends return to idle (interface 4.6)       after each reset
DR-7    moderate  a queued strobe waited for the previous swap     the tuning read starts when the macro is free       own test hop latency, queued strobe
                  and missed the hop latency                       (spec 6.2); worst case 1 clk_bt + 5.25 clk_d4
DR-8    moderate  coefficient tables could never be written        run bit idles chf, lms and farrow; coefficient      bench run axi, accesses with RUN set and clear
                                                                   access only with RUN clear (spec 4.9)
DR-9    serious   the clk_adc logic budget was 40 to 175 ps too    720 ps in a domain, 650 ps across ratios, LVT       placed timing at the slow corner (planned)
                  generous                                         flip-flops (spec 10)
DR-10   moderate  the southwest quarter was overfull               decimator macros on the north edge, weight macros   floorplan check in CI and first placement
                                                                   split between west and south edges (spec 7)         (planned)
DR-11   minor     a 32-bit write to a 64-bit weight word was a     the window carries a whole 64-bit word              bench run axi and hops, read-back during hops
                  read-modify-write                                (interface 4.4)
DR-12   minor     hold buffers at about 1,446 macro inputs were    write masks tied high, early macro clocks           hold-buffer count in the first routed run
                  not in the size estimate                         allowed, buffers counted                            (planned)
DR-13   minor     smaller omissions: status count placement,       status count in the front end; the offset gates     bench run workload (offset and gate)
                  blocker offset without a consumer                adaptation (spec 4.5)
DR-14   serious   synchronous resets in divided domains never      the divided clocks keep running during reset        four-state simulation and bench reset runs
                  acted because the divider was held               (spec 2.2, 3.2)                                     from a random start
======  ========  ===============================================  ==================================================  ==============================================

3 Second reading
================

The cases added later are listed below.

======  ========  ===============================================  ===================================================  ==============================================
Id      Severity  Failing case                                     Fix                                                  Covered by
======  ========  ===============================================  ===================================================  ==============================================
R2-1    serious   the toggle's fall and the reset notice crossed   the reset side holds its crossing source registers   bench run resets, lone resets after odd hop
                  apart, so clk_d4 saw a change without a reset    for a hold time before clearing; the receiver        counts
                  and retuned to channel 0                         tracks while the other side is in reset (spec 3.3)
R2-2    serious   an asynchronous reset assertion reached the      the synchronizer output passes two plain flip-flops  bench run resets, tables read back after each
                  write enable and address registers at            per domain before any synchronous reset, so          reset; timing of the reset paths in sign-off
                  different edges and wrote a weight word to the   assertion is timed (spec 3.2)
                  wrong channel
R2-3    serious   a single-input predictor canceller with no       the reference is the first difference of the         model test of tone gain with a blocker; bench
                  reference cancelled the wanted tone by 19 dB     input, so the gain at zero frequency is exactly      run workload bit-exact
                                                                   one (spec 4.5, 4.6)
R2-4    moderate  two overlapping retunes shared one counter and   each retune has its own tag and epoch-table entry;   bench run hops with back-to-back strobes;
                  saved one channel's weights into another's       a channel whose tag never reached lms is neither     weights read back
                                                                   saved nor loaded (spec 6.3, 6.4)
======  ========  ===============================================  ===================================================  ==============================================

4 Reading of the closing run
============================

A reading of the README, runs/, constraints/, flow/ and scripts/ after run
07 raised the cases below. Each was first shown on the layout of runs 06 and
07 before it was fixed. None of them called for a new layout run, since the
flow's own timing already had a clock at every register (C-1).

======  ========  ===============================================  ===================================================  ==============================================
Id      Severity  Failing case                                     Fix                                                  Covered by
======  ========  ===============================================  ===================================================  ==============================================
C-1     moderate  the shift-mode clock report left out 4,211 of    the report reads ICG views without that condition,   make clock-report in every corner and mode,
                  5,383 register clock pins: with SE held at 1,    as sign-off's own copies are; every register clock   failing on the kit's views in shift mode;
                  the ICG's conditional CLK to GCLK fall arc is    pin is judged in every corner and mode, and two      run 09
                  enabled and OpenSTA drops the unconditional arc  sessions with the flow's views and SDC show all
                  that carries the rising edge                     5,383 clocked there too
C-2     minor     the utilization check held the layout to 66%,    the floorplan's cells and macros are held to 54%     make check-utilization, failing on a 40% plan
                  a figure of its own                              of the L-shaped core within one outline step, and    and on a larger netlist; run 09
                                                                   the final utilization is reported beside it
C-3     minor     the worst hold at the fast corner, +5.5 ps in    the path's breakdown is recorded; no layout run was  run 09, section 3
                  both modes, is into a weight macro whose timing  made for it
                  rests on its typical-only view
C-4     minor     CI took 2,558 s against the 20-minute aim        ORFS's make runs serially, since its ungrouped rule  CI run in a fresh clone, run 09
                                                                   for the netlist and its SDC synthesized the design
                                                                   twice under CI's jobserver
C-5     minor     the README's routed picture hides the macro      ``make picture`` also draws the placed floorplan     runs/floorplan.png
                  rows, the regions and the pin edges              with the macros by unit and the pin edges by
                                                                   interface
======  ========  ===============================================  ===================================================  ==============================================
