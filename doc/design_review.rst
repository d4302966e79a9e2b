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
covers it. A run that has not been made yet is marked as planned. Section 5
holds the reading of ECO 1, which had the patched RTL and the frozen design.
Section 6 holds the reading of the 40-tap derivative btrx40, which is built
from rtl/ with five channel-filter slices. rtl/ carries ECO 1's change, and
both products are built from it with no ECO stage. Section 7 holds a fault of
the hop crossing that release 1.3 fixes.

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

5 ECO 1
=======

ECO 1 (release 1.2) makes hop capture refuse a strobe whose hop_channel is
above 78 and count it in HOP_STATUS bits [23:16] with the strobes that find
both slots pending. The reading took the statement of work, the architecture
plan, section 6, rtl/hop_capture.v and rtl/retune.v with their connections in
rtl/btrx.v, eco/eco1_rtl.patch and the ECO's revisions of the specification
and the interface specification. Each case below was worked by reasoning and,
where its row names a simulation, by simulation of the patched RTL. No
netlist or layout was simulated or timed.

5.1 Simulations
---------------

Every run was made on a copy of rtl/ and tb/ with eco/eco1_rtl.patch applied,
in Verilator 5.046 unless Icarus Verilog is named. The review bench is not
part of the repository. It drives retune, with the hop capture inside, from
rstgen, so the reset stretch, hold and notice logic are the real ones. At
every clk_bt edge it checks the slot toggles, the slot channels, next_slot and
the drop toggle against a decision computed from hop_channel. It checks that
no channel above 78 appears in a slot, at a tuning read, in the epoch table or
in HOP_STATUS, and that every accepted strobe is read in slot order and lands
at D4 or one clk_d4 cycle after the previous landing. Whenever strobes and
resets have been quiet for 16 clk_bt cycles, it compares the drop count, the
landing count, the tag, LOADED and the channel in HOP_STATUS with its own
count. The runs are listed below.

====  ==============================================================  ==================  ======================================================================
Run   Bench and stimulus                                              RTL                 Result
====  ==============================================================  ==================  ======================================================================
S1    review bench, 8 seeds at each of five clk_bt periods from       patched             80 of 80 pass. 583,602 strobes, of which 214,521 accepted, 212,970
      7,802 to 7,822 ps, each with rtl/sync_2ff.v and with                                refused, 42,119 dropped with the next slot pending, 41,856 refused
      tb/unit/sync_2ff_random.v, 40,000 clk_bt cycles of strobe                           with the next slot pending and 72,136 ignored in reset. 118,343 drops
      bursts and then 200 random pulses of rst_bt_n, rst_adc_n or                         in consecutive clk_bt cycles, 10,654 clk_bt and 10,624 clk_adc group
      both while the bursts go on                                                         resets, 86,933 quiet-point checks
S2    review bench, one refused strobe at each clk_bt edge near the   patched             figures in E1-2 and E1-3
      assertion and the end of each reset, 48 phases each
S3    review bench on the frozen hop capture and on four altered      bad inputs          every one fails
      copies: limit 79, refusal not counted, drop count not gated
      during a clk_bt reset, refusals counted as landings
S4    tb/unit/retune_tb.sv through tb/unit/run_crossings.sh           patched             fails with 106 errors with either synchronizer (E1-11)
S5    tb/hop_latency_tb.sv                                            patched and frozen  both pass, 23,778 ps lone and 23,762 ps queued against 34,160 ps
S6    tb/btrx_tb.sv, tests workload, hops, axi, reset_alone,          patched             all eight pass. The frozen bench requests no channel above 78
      reset_sweep_axi, reset_sweep_hop and reset_all with seeds 1
      and 2
S7    tb/btrx_tb.sv with eco/eco1_tb.patch as it stood at the end of  patched, and three  passes on the patched RTL. Fails on the frozen hop capture, on limit
      this reading, test refused_hops                                 bad inputs of S3    79 and on the uncounted refusal
S8    tb/xstate_tb.v in Icarus Verilog                                patched             passes
S9    four-state bench of hop_capture with unknown channels, Icarus   patched and frozen  figures in E1-6
      Verilog
====  ==============================================================  ==================  ======================================================================

Timing analysis, equivalence, the sign-off mutants and coverage, gate-level
simulation and eco/eco1.tcl were not run or read for this section.

5.2 Cases
---------

The cases are listed below. A severity of none marks a case that showed no
fault.

======  ========  ==============================================  ========================================  ========================================  ================================
Id      Severity  Case and finding                                Consequence                               Fix or disposition                        Covered by
======  ========  ==============================================  ========================================  ========================================  ================================
E1-1    none      Two drop toggle changes in consecutive clk_bt   Every change is seen by clk_d4 and        None. The count relies on clk_bt being    reasoned, and S1 with 118,343
                  cycles, refused and busy strobes mixed. Each    counted once, with either synchronizer    slower than clk_d4, as the specified      drops in consecutive cycles and
                  toggle level lasts one clk_bt period and is     model                                     clocks are                                the count exact at every quiet
                  still at least 4,048 ps long at the                                                                                                 point
                  synchronizer under the crossing's
                  set_max_delay of one clk_d4 period. drop_seen
                  copies the synchronized toggle in every cycle
E1-2    none      The drop count while either side is in reset.   A lone clk_bt reset leaves the count      None                                      S1, S2 with 48 of 48 at every
                  In a clk_bt reset the drop toggle is cleared    unchanged. After rst_d4 ends, strobes at                                            edge named and a zero count
                  after the four-cycle hold, when bt_reset        the first two clk_bt edges are ignored                                              after all 288 rst_adc_n pulses,
                  already blocks the count. A clk_d4 reset        and those from the third edge on are                                                S3 without the gating fails
                  clears the count, and toggles that arrive       counted. After rst_bt ends, a strobe at
                  during it are absorbed because drop_seen has    the first clk_bt edge is counted,
                  no reset                                        because the notice falls one clk_bt
                                                                  cycle ahead of the toggle
E1-3    minor     A refused or busy strobe at the second clk_bt   At the second edge it is counted in 0 of  Interface specification, section 3,       S2. The refused_hops test leaves
                  edge after rst_bt_n is asserted. rst_bt rises   48 runs with rtl/sync_2ff.v and in 16 of  should add after the sentence on strobes  these two edges out
                  at that edge, so the strobe is still taken,     48 with random late capture. The revised  during a clk_d4 reset that a dropped or
                  and its toggle changes at the same edge as the  interface specification names only the    refused strobe at the first clk_bt edge
                  reset notice. At the first edge the strobe is   clk_d4 reset, so a test of HOP_STATUS     after rst_bt_n is asserted is counted,
                  counted in 48 of 48 runs                        around rst_bt_n has no rule for these     and one at the second edge may or may
                                                                  two edges. Busy drops have behaved so     not be counted (spec 3.3)
                                                                  since release 1.0
E1-4    none      A refused strobe beside accepted ones, in       Accepted strobes keep their slot order,   None                                      S1 with 212,970 refused and
                  consecutive clk_bt cycles and with the next     the strobe after a refused one takes the                                            41,856 with both causes, S7
                  slot pending. The refused strobe left both      slot that the refused one would have
                  slot toggles, both slot channels and next_slot  taken, and a strobe with both causes is
                  unchanged and changed the drop toggle once,     counted once
                  also with both causes
E1-5    none      rst_bt_n, rst_adc_n or both asserted or         A refused strobe never reaches clk_d4 as  None                                      S1
                  released while an accepted strobe, a refused    a request. Accepted strobes caught by a
                  strobe or a pending slot is in flight, at       reset are absorbed as before the ECO
                  random phases. No tuning read was issued for a  (spec 3.3), 2,221 of them in S1, and the
                  channel above 78, out of slot order or without  count is exact apart from E1-3
                  an accepted strobe, and no landing came
                  without a read
E1-6    minor     hop_strobe with an unknown hop_channel in       A bench that drives an unknown channel    No RTL change. Every bench of the         S9
                  four-state simulation. The compare is unknown,  with a strobe sees the strobe vanish in   project drives a known channel with each
                  so every condition in the capture is false and  RTL, where gates take one of the two      strobe (btrx_tb, hop_latency_tb,
                  the strobe takes no slot and is not counted,    outcomes, and the unknown no longer       xstate_tb, retune_tb), and tests of the
                  even for 7'b11xxxxx, which is above 78          shows at the landing                      ECO must keep that rule
                  whatever its unknown bits are. The frozen RTL
                  stored the unknown channel in the slot
E1-7    none      hop_channel changing at the strobe edge. The    The limit on the table index rests on     None. The port budget is checked in       reasoned. The patched logic was
                  compare is decoded from the port and feeds      the hop port budget. Before the ECO the   sign-off. The compare adds about three    not timed
                  next_slot, both slot toggles, the 14 slot       same violation stored a wrong channel     gate levels ahead of the slot enables,
                  channel flip-flops and the drop toggle. Within                                            within the 4.1 ns left after the input
                  the 3.5 ns input budget all of them take one                                              delay and the uncertainty
                  value. Under a violation they can disagree,
                  and a slot could hold a channel above 78 with
                  its toggle changed
E1-8    none      The hop latency of accepted strobes. The        The latency is unchanged.                 None                                      S1, S5
                  refusal is decided in the clk_bt cycle that     tb/hop_latency_tb.sv gives 23,778 ps
                  takes the slot, and the path of an accepted     lone and 23,762 ps queued on the patched
                  strobe to the tuning read is unchanged          and the frozen RTL alike. Every accepted
                                                                  strobe in S1 landed at D4 or one cycle
                                                                  after the previous landing, at D5 only
                                                                  with random late capture
E1-9    none      Other consumers of hop_channel and of the       No hop addresses words 79 to 127. The     None                                      reasoned, and S1, where the
                  table index. hop_channel has no load in btrx    table window still reaches them in the                                              frozen hop capture of S3 fails
                  but the capture. The channel reaches the        tuning and weight macros, as spec 5 and                                             the same checks
                  tuning macro address, read_channel, the epoch   interface 4.4 allow
                  table, the weight save and load addresses in
                  lms and HOP_STATUS bits [6:0] only from
                  slot_channel, which only an accepted strobe
                  writes
E1-10   none      The HOP_STATUS read of the count, the landing   HOP_STATUS matched the landings and the   None                                      S1, S3 with refusals counted as
                  count and the last channel. The count is a      count at every quiet point                                                          landings fails, S7 reads
                  clk_d4 register sampled in the clk_d4 cycle                                                                                         HOP_STATUS through AXI4-Lite
                  that takes the read (interface 4.2), so the
                  read crosses nothing new. A refused strobe
                  starts no read, so land_count, the tag, LOADED
                  and the last channel stay as they were
E1-11   moderate  tb/unit/retune_tb.sv hops to channels 81 to 84  The bench fails on the patched RTL with   eco/eco1_tb.patch changes the three       S4, and S4 with the three
                  (line 486), 90 (line 499) and 96 to 104 (line   106 errors with either synchronizer, so   channels to 78 or below (20 + hops, 55    channels changed
                  522) and expects each to land.                  the unit bench of the crossing, with its  and 30 + offset pass all four retune
                  eco/eco1_tb.patch changes only tb/btrx_tb.sv,   lone resets and reset phases, cannot be   runs of run_crossings.sh) and adds
                  and eco/eco1.mk runs no unit bench on the       run for the ECO                           refused strobes, and eco/eco1.mk runs
                  patched copy                                                                              tb/unit/run_crossings.sh of the patched
                                                                                                            copy
E1-12   minor     The comment that eco/eco1_rtl.patch adds above  The tuning and weight macros hold words   The first added comment line, line 7 of   reading
                  the strobe decision says that a channel above   79 to 127, which the table window writes  eco/eco1_rtl.patch, should give the
                  78 has no table entry                           and reads (spec 5), so the comment gives  reason that the tuning word and weights
                                                                  the wrong reason for the refusal          of a channel above 78 may never have
                                                                                                            been written (interface 3)
E1-13   none      The ECO's own bench test. eco/eco1_design.json  The sign-off bench runs the test. It      None beyond E1-11                         S7
                  runs the bench with +test=refused_hops, which   covers channel 78, every channel from 79
                  the frozen bench rejects as an unknown test.    to 127, refusals beside legal strobes,
                  eco/eco1_tb.patch was empty when this reading   both slots pending and strobes around
                  began and adds refused_hops at its end          both resets
======  ========  ==============================================  ========================================  ========================================  ================================

The fixes of E1-3, E1-11 and E1-12 were open when this section was written.

5.3 Fixes
---------

The fixes that the cases asked for were made as follows.

======  ==============================================================================
Id      Fix
======  ==============================================================================
E1-3    The interface specification, section 3, now says that a dropped or refused
        strobe at the first clk_bt edge after rst_bt_n is asserted is counted, and
        one at the second edge may or may not be.
E1-11   eco/eco1_unit_tb.patch moves the unit bench's hops to channels 21 to 34 and
        55, adds refused strobes alone, between two accepted ones and with both slots
        pending, and ``make eco1-units`` runs the patched unit benches.
E1-12   The comment of eco/eco1_rtl.patch gives the reason of interface section 3,
        that the tuning word and weights of a channel above 78 may never have been
        written.
======  ==============================================================================

6 40-tap derivative
===================

The derivative btrx40 is the block with five channel-filter slices (40 taps,
19 macros), built from rtl/ with BTRX_CF_MACS set to 5 (the implementation
plan, section 13). rtl/ carries ECO 1's change, so the derivative refuses hop
strobes above channel 78 as the block does. The reading took the statement of
work, the implementation plan, section 13, and the findings DV-1 to DV-5 that
an earlier reading of that section raised. It took btrx40/config.mk,
btrx40/design.json, flow/macro_hold.sdc, flow/config.mk, flow/floorplan.tcl,
signoff/btrx40.toml with its limits and the Makefile's PRODUCT switch, and the
derivative's first synthesis (118,500 cells) and floorplan database at
W = 292.68 um with the logs of the floorplan and power-grid stages. Each case
was worked by reasoning, by reading the floorplan database and, where a row
names a run, by simulation of the patched RTL at five slices. No layout stage
after the power grid, no timing of a placed or routed layout and no
equivalence, gate-level, mutant or coverage run was made for this section, so
every clock and hold figure below is the block's or an estimate from it. The
review's benches and scripts are not part of the repository, apart from
tests/cases/review40/chf40_vectors.py.

6.1 Runs
--------

Every simulation used build/eco1/src, the patched copy that ``make
eco1-src`` wrote before ECO 1 was applied to rtl/, with -DBTRX_CF_MACS=5
unless the row says four slices, in Verilator 5.046 unless Icarus Verilog is
named. V10 is a timing session on the floorplan database.
The runs are listed below.

====  ==============================================  ================================================================
Run   Bench and stimulus                              Result
====  ==============================================  ================================================================
V1    tb/btrx_tb.sv, the nine runs of                 8 of 9 pass. axi fails with 4 errors, because select 9 answers
      btrx40/design.json                              OKAY and reads back the written word (13579bdf reads 00179bdf),
                                                      where the bench expects SLVERR above select 8
V2    as V1 at four slices                            9 of 9 pass
V3    signoff run signoff/btrx40.toml --only          design PASS, 14 of 14. bench FAIL, 13 of 14, on run test=axi as
      lock,design,bench                               in V1. SIGNOFF FAIL
V4    V1's bench built with --x-initial unique and    At five slices workload fails with 7 errors, hops with 6,
      run with +verilator+rand+reset+2, seeds 1 to    reset_alone with 12 and axi with 4 in every seed, and
      3, which fills the macros as the gate-level     refused_hops passes. At four slices workload and hops pass in
      runs of sign-off do                             every seed
V5    V1 on a copy of chf.v whose sum leaves out      as V1. workload, hops, refused_hops and the five reset runs
      slice 4 (part < CF_MACS - 1)                    pass, so the fifth slice never reaches a checked output
V6    tb/unit/chf_tb.v with SLICES = 5 in Icarus      700 outputs exact in every seed, 11 cycles from v_valid to
      Verilog, vectors from                           w_valid, as at four slices with the bench's own vectors. On the
      tests/cases/review40/chf40_vectors.py, seeds 1  copy of V5 it fails with 40, 17 and 24 errors
      to 3
V7    tb/unit/axi_regs_tb.sv at its default CF_MACS   UNIT PASS axi_regs
      of 5
V8    make PRODUCT=btrx40 hop-latency                 PASS, 23,778 ps lone and 23,762 ps queued against 34,160 ps, as
                                                      the block
V9    make PRODUCT=btrx40 xstate (Icarus Verilog),    Five slices fail with 40 unknown output samples and 40
      and make PRODUCT=btrx xstate on rtl/            mismatching words, because the workload case writes no select 9
                                                      and slice 4's coefficients stay unknown. Four slices pass
V10   OpenROAD on the floorplan database with         clock uncertainty 20.0 ps at both macro clock pins in both
      constraints/flow.sdc and                        sessions, in place of clk_d4's 8 ps
      flow/macro_hold.sdc, fast-corner LVT and
      SLVT views, report_checks -path_delay min into
      u_retune.u_tune.u_ram and
      u_chf.g_slice[4].u_slice.u_hist.u_ram, with
      ideal and with propagated clocks
====  ==============================================  ================================================================

The project's floorplan and utilization checks were also run on the floorplan
database. scripts/check_floorplan.tcl passed the outline, the utilization
(55.5% after taps, tie cells and the scan swap), the 19 macros and the 196
ports, and failed on the scan chains, which are stitched in global placement.
scripts/check_utilization.tcl gave the line below.

.. code-block:: text

   PASS floorplan utilization 53.8% of the L-shaped core at W 292.68 um (cells 13989 + macros 3034 of 31650 um2), 54.2% one grid step narrower, target 54%

6.2 Figures
-----------

The figures below compare the derivative's floorplan with the block's. The
derivative's come from its floorplan database, and the block's from the same
placement rules at W = 282.96 um.

====================================================  ==================  ==================
Figure                                                Block               Derivative
====================================================  ==================  ==================
outline (um)                                          282.96 x 141.48     292.68 x 146.34
L-shaped core (um2)                                   29,568              31,650
standard cells from synthesis (um2)                   13,030              13,989
chf columns, history macro x origin (um)              166.32 to 276.34    171.17 to 286.03
column pitch (um)                                     36.68               28.73
rows between two columns, halos included (um)         30.59               22.67
tuning macro to the first column (um)                 8.62                8.62
clk_adc pin to the farthest core corner (um)          213.5               220.8
clk_adc pin to the farthest macro clock pin (um)      about 201           208.2 (dec4 even)
clk_adc pin to the last coefficient macro clock (um)  about 157           161.9
flip-flops left for the eight chains                  5,305               5,393
====================================================  ==================  ==================

The block's clock report, in the record of run 11, section 5, gave the two
lines below, which DV-8 reads.

.. code-block:: text

   PASS slow func clk_d4: insertion 347.2 ps at the latest flip-flop (limit 420)
   PASS slow func clk_adc/clk_d4: skew 66.3 ps over 285 cross-ratio flip-flops (153 clk_adc, 132 clk_d4), 280.9 to 347.2 ps (limit 80)

6.3 Cases
---------

The cases are listed below, most severe first. A severity of none marks a
case that showed no fault.

======  =========  ====================================================  ================================================  ==============================
Id      Severity   Case and finding                                      Fix or disposition                                Covered by
======  =========  ====================================================  ================================================  ==============================
DV-6    serious    The derivative's verification still assumes four      The specification and the interface               fixed in the bench and cases:
                   slices. tb/btrx_tb.sv sets LAST_SEL to 8, the         specification give the derivative's filter (40    V1 and V3 pass (14 of 14), V9
                   reference model sets CF_MACS to 4, the cases of       taps) and selects (5 to 9 for slices 0 to 4,      passes, and V5's copy fails
                   tests/cases write selects 5 to 8 only, and            SLVERR above 9). The model takes the slice        workload (7 errors) and hops
                   tb/xstate_tb.v replays the workload case. The axi     count, and model/gen_cases.py writes the          (6); V4 is sign-off's gatesim
                   run fails (V1, V3) and xstate fails (V9), so ``make   derivative's own workload and hops cases with     on the final netlist (planned)
                   ci``, which runs both for btrx40, fails at the        nonzero taps in every slice. btrx_tb.sv and
                   present commit. Slice 4's coefficients are never      xstate_tb.v take the slice count from
                   written, so its product is zero in two-state RTL and  BTRX_CF_MACS where it is defined (4 otherwise),
                   no checked output depends on it (V5). With the        for LAST_SEL and the case folder. Sign-off
                   macros filled at random, as in sign-off's gate-level  builds the bench with the design's defines, and
                   runs, workload, hops and the reset runs fail (V4).    the block's bench is unchanged. The chf unit
                   The specification (sections 4.1 and 4.7) and the      bench also runs at five slices with 40-tap
                   interface specification (sections 4.4 and 4.5)        vectors. The fixed bench must fail on the copy
                   describe 32 taps and selects 5 to 8 only              of V5
DV-7    moderate   runs/signoff.csv has no row for btrx40. signoff's     No file change. A run of signoff/btrx40.toml      DV-1's run (planned)
                   record check cannot run without one, and a check      with --record on the first complete layout
                   that cannot run fails, so the first clean ``make      writes the rows, which are committed before
                   signoff-btrx40`` ends in SIGNOFF FAIL even if every   DV-1's clean run, as run 12 did for ECO 1
                   other check passes
DV-8    moderate   Clock headroom against the longer reach. In the       No change before the first layout. If the report  clock report on the
                   block's slow func report the latest cross-ratio       misses, the clk_adc root padding of               derivative's first routed
                   flip-flop is the latest clk_d4 flip-flop (347.2 ps    flow/cts_repair.tcl, which now aims at the mean   layout (planned)
                   in both lines), so the cross-ratio skew follows the   clk_d4 cross-ratio arrival, can aim nearer the
                   clk_d4 reach. The plan's risk table and the           latest one, since clk_adc is at 303.9 ps against
                   specification, section 9, assume that every           350. The risk table of the plan should give the
                   cross-ratio register is in the front end. The reach   block's figures as the reason
                   grows from 213.5 to 220.8 um. At the block's 1.63
                   ps/um (347.2 ps over 213.5 um) the latest clk_d4
                   sinks move by about 12 ps, against a headroom of
                   13.7 ps across ratios (66.3 ps), 13.6 ps on
                   flip-flops (66.4 ps) and 9.3 ps with macros (70.7
                   ps). Insertion stays near 359 ps against 420
DV-9    minor      The derivative's outline goal (die_area_um2 at most   The outline joins signoff/btrx40.limits.toml      lock check, once the limits
                   42,840 um2) stands in signoff/btrx40.toml, outside    when the limits are next locked, and the goal     carry the outline
                   the locked limits, so the lock check does not hold    then leaves btrx40.toml. No change to the size
                   it. The block's outline joined its locked limits at
                   RTL freeze. The locked limits also quote 115,683
                   cells, which is run 01's synthesis at five slices of
                   the RTL of that time. The derivative's first
                   synthesis gave 118,500 cells, 1.02 times the planned
                   116,000, within the size check
DV-10   minor      ``make signoff-btrx40`` runs no broken input except   No change if the block's ``make signoff`` runs    checks-bad in the block's make
                   the views' read-back. tests/cases/bad_floorplan.tcl   at the derivative's release commit. Otherwise     signoff
                   and tests/cases/bad_final.tcl read build/flow, so     the two scripts take the database from
                   checks-bad cannot be aimed at build/btrx40 as they    FLOW_BUILD, and signoff-btrx40 also makes
                   stand. The derivative's own checks are the block's    checks-bad
                   scripts with the settings of flow/config.mk
DV-11   minor      Figures of the plan, section 13, are superseded by    The derivative's documents give the measured      reading
                   the derivative's first synthesis and floorplan        figures, and the comment in flow/floorplan.tcl
                   (section 6.2). The outline is 292.68 um and not       names run 01's synthesis
                   about 289.44, the last column lies 9.7 um further
                   east and not 6.5, the columns are 28.73 um apart and
                   not 28.3, and the reach is 220.8 um and not 217.
                   flow/floorplan.tcl says that the first synthesis
                   gives W = 290.52 um, which is neither product's
                   outline
DV-12   none       The table port at five slices. axi_regs_d4 takes the  None                                              V1, V7
                   last coefficient select as 4 + CF_MACS = 9 and chf
                   accepts selects 5 to 9, with table_slice 0 to 4 and
                   a 105-bit coefficient bus. Select 9 wrote and read
                   back its 21-bit word, and selects 10 to 15 answer
                   SLVERR
DV-13   none       The 40-tap filter. Five 44-bit partial sums are       None                                              V6, with the reset between its
                   added into 48 bits, where 40 products of 41 bits                                                        two runs
                   need 47. The output comes 11 cycles after v_valid at
                   four and at five slices, and the tag line is 11
                   cycles long in both, so farrow and the retune
                   counters see the same timing. A reset empties all
                   five histories
DV-14   none       ECO 1's hop-channel limit in the derivative.          None                                              V1, V4, V8. The final netlist
                   Synthesis reads rtl/hop_capture.v, which carries it,                                                    is DV-2's run
                   and refused_hops passes at five slices, also with
                   the macros filled at random
DV-15   none       Floorplan. The 19 macros are fixed in R0 or MY at     None. The estimate is judged by the first         check_floorplan and
                   their planned edges, and slice 0's channel beside     placement and global route                        check_utilization on the
                   the tuning macro is 8.62 um as in the block. Between                                                    floorplan database. Placement,
                   columns 22.67 um of rows remain against 30.59 um.                                                       congestion and IR drop of the
                   The fifth slice adds about 959 um2 of cells (13,989                                                     first layout (planned)
                   less 13,030 um2), so five slices fill an estimated
                   55% of the about 8,800 um2 of rows in the southeast
                   quarter, against 46% in the block and a placement
                   density of 66%. The converter (27 pins), modem and
                   hop (43), AXI4-Lite (108, 74.84 to 217.84 um) and
                   test pins (18, 222.49 to 289.69 um) are on their
                   edges. The power-grid stage reported nine PDN-0110
                   warnings (no via between M2 and M7) at x = 144.72 um
                   beside the tuning macro's halo, with both supply
                   nets connected
DV-16   none       Macro-input hold. flow/macro_hold.sdc gives the 28    None. A change of clk_d4's uncertainty in         V10, and the macro-hold check
                   macro clock pins 20 ps of hold and 113 ps of setup    func.sdc must also be made in macro_hold.sdc      of the final layout in both
                   uncertainty. OpenSTA took 20.0 ps in place of                                                           modes (planned)
                   clk_d4's 8 ps with ideal and with propagated clocks
                   (V10). With the flow's 15 ps hold margin, repair
                   aims at 27 ps there. The block lost 9.5 ps from flow
                   to sign-off (15 to 5.5 ps), which leaves about 17.5
                   ps against 12. The 113 ps repeats clk_d4's setup
                   uncertainty of constraints/func.sdc, because a pin's
                   uncertainty replaces its clock's
DV-17   none       Scan. The floorplan swapped 5,431 flip-flops and      None                                              floorplan check at placement
                   tied 38 synchronizer stages off, which leaves 5,393                                                     and scan-shift on the final
                   for the eight chains. The chains are stitched at                                                        netlist (planned)
                   global placement by the block's script, six on the
                   clk_adc group, one on clk_cfg and one on clk_bt
DV-18   none       Sign-off configuration. signoff/btrx40.toml differs   None beyond DV-7 and DV-9                         V3, and DV-1's run (planned)
                   from signoff/btrx.toml in its name, design, files
                   and the outline goal. Modes, crossings, allowances,
                   macro models and the inserted scan ports are the
                   block's, which suits one RTL with a define. It
                   includes signoff/btrx40.limits.toml, which equals
                   the locked copy
======  =========  ====================================================  ================================================  ==============================

6.4 Findings of the plan's reading
----------------------------------

The findings DV-1 to DV-5 are covered as the table gives.

======  =============  ==========================================================  ==================================================
Id      Severity       Covered by                                                  Status
======  =============  ==========================================================  ==================================================
DV-1    serious        one clean run of ``make signoff-btrx40`` at the release     Open. Run 14 made the run at 262e8c9, and it
                       commit, and CI's time in a fresh clone of that commit       failed at the clock report (section 6.5). DV-6 is
                                                                                   fixed, and CI passed at ed0726b in 26.9 min
                                                                                   (run 13)
DV-2    serious        the bench's refused_hops run on the derivative's RTL and    Passes on the RTL (V1, also V4, and on the fixed
                       on its final netlist                                        bench). The final netlist is planned in DV-1's
                                                                                   run
DV-3    moderate       the clock report's clk_d4 skew with macros, and the         Planned. The margin's mechanism is DV-16 and the
                       macro-hold check, on the derivative's final layout          skew headroom DV-8
DV-4    minor          the clock report's insertion delay on the derivative's      Planned. The reach grows 7.3 um and not 5 um,
                       final layout                                                about 12 ps at the block's rate (DV-8)
DV-5    not a fault    the derivative's floorplan check and placement              The first column's channel is 8.62 um in the
                                                                                   floorplan database, equal to the block's, and the
                                                                                   floorplan check passed it (DV-15). The check at
                                                                                   placement is planned
======  =============  ==========================================================  ==================================================

The fixes of DV-6 and DV-9 to DV-11 and the record of DV-7 were open when
this section was written. DV-6 was then fixed in the model, the cases and the
bench (verification plan, section 13), and V1, V3, V5 and V9 were repeated as
its row gives. The chf unit bench at five slices (V6) was run in this reading
only and is not part of ``make units``. For DV-10, the broken-input scripts
now take the build folder from FLOW_BUILD, and ``make signoff-btrx40`` runs
every own check on its broken input as ``make checks-bad`` does for the
block. ``make PRODUCT=btrx40 check-floorplan-bad`` failed on both broken
inputs as planned on the derivative's placement of trial 13.1.

6.5 Status after trial 13.1 and run 14
--------------------------------------

Trial 13.1 (runs/r13_btrx40.rst, sections 6 and 7) is the derivative's first
routed layout. It is a closure trial, stopped and resumed at its global
route, and not the clean run of DV-1. On it:

- DV-7: ``signoff run signoff/btrx40.toml --record`` wrote the derivative's
  14 figures into runs/signoff.csv, and gave SIGNOFF PASS btrx40 (28 passed).
- DV-8, DV-3 and DV-4: the clock report at SS gave clk_d4 71.6 ps of skew on
  its flip-flops (288.0 to 359.6 ps), with the 19 macro clocks inside that
  span (310.8 to 356.3 ps), so 8.4 ps of headroom with macros against the
  9.3 ps that DV-8 started from. Cross-ratio skew was 46.7 ps (clk_adc to
  clk_d2) and 55.2 ps (clk_adc to clk_d4), insertion 359.6 ps on clk_d4.
  No change to the clock-tree stage was needed. The macro-hold check passed
  in both modes: 22.8 ps at the worst of 1,028 timed inputs at FF, with no
  ECO.
- DV-2: gatesim passed on the synthesized and the final netlist (18 items),
  refused_hops included.
- DV-5: the floorplan check passed on the placed database.

Run 14 made DV-1's run of ``make signoff-btrx40`` at the release commit
262e8c9. Its make log shows the layout built from synthesis to GDS, with no
violation left by detailed routing, the views written and the unit benches
passed. The clock report then failed at the slow corner in func mode, and
the make stopped with an error after 15,712 s (4 h 22 min):

.. code-block:: text

   FAIL slow func clk_d4: macro clock u_dec4.u_hist_even.u_ram/rclk at 379.0 ps widens the domain to 90.0 ps
   FAIL slow func clk_d4: macro clock u_dec4.u_hist_odd.u_ram/rclk at 377.9 ps widens the domain to 88.9 ps
   clock report: 2 failures at slow func

The clk_d4 flip-flops spanned 289.0 to 348.1 ps (59.1 ps) and the 19 macro
clocks 319.2 to 379.0 ps. The other own checks and the read-back were then run
on the same layout with ``make -k PRODUCT=btrx40``. The floorplan-utilization
check failed too (53.2% of the fixed core, 53.6% one step narrower), and the
others passed, each own check failing on its broken input as planned. The
macro-hold check read +17.34 ps at the worst of 1,028 timed inputs at FF in
both modes (DV-3, DV-16). ``signoff run signoff/btrx40.toml --record`` on the
layout gave SIGNOFF PASS btrx40 (27 passed), with gatesim on the synthesized
and final netlists (DV-2). DV-1 stays open, since the make itself does not
pass.

7 Hop requests across a clk_bt reset
====================================

The case below was shown on the retune logic of release 1.2 and is fixed in
release 1.3, whose layouts were built at commit 262e8c9 in run 14.

======  ========  ===============================================  ===================================================  ==============================================
Id      Severity  Failing case                                     Fix                                                  Covered by
======  ========  ===============================================  ===================================================  ==============================================
H-1     serious   a lone rst_bt_n erased the hop requests that     a request seen before the clk_bt reset notice is     bench run reset_hop_wait and the kept cases of
                  waited for farrow's tag. With two requests       kept on the clk_d4 side with its channel and         the retune unit bench (verification plan 5.5);
                  waiting behind three landings in flight,         issued when farrow's tag allows, the older of two    run 14
                  HOP_STATUS showed 19 landings where 21 were due  first, and its slot stays pending to the clk_bt
                                                                   side until then (spec 3.3)
======  ========  ===============================================  ===================================================  ==============================================
