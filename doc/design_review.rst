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
