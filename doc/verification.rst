.. ===========================================================================
.. verification.rst  PHONOLITE-BTRX verification plan
.. ===========================================================================

=====================================
PHONOLITE-BTRX Verification Plan
=====================================

1 Design under test
===================

The top-level testbench drives btrx only through its ports, as the modem, the
converter and an AXI4-Lite master would, and judges only what it sees at
them. It was written from the PHONOLITE-BTRX Block Specification and the
PHONOLITE-BTRX Interface Specification, without the RTL. The expected data
come from the reference model as case files, and every other expectation
(register values, responses, landing stamps, drops, reset behaviour) is
derived in the testbench from the two specifications. A run ends with
``BENCH PASS`` only when every check it decided has passed, and a watchdog
ends a run that stops making progress with ``BENCH FAIL``.

Two own tests complement it. The hop latency test measures the retune path
inside the design, and the four-state test looks for unknown outputs in
Icarus. Section 8 describes them.

2 Bench clock plan
==================

2.1 Clocks and resets
---------------------

All three clock ports are driven with periods that repeat exactly. The table
gives the plan (timescale 1 ps).

=========  ===================  ===========  =====================================
Clock      First rising edge    Period (ps)  Edge k
=========  ===================  ===========  =====================================
clk_adc    470                  941          470 + 941 k
clk_cfg    700                  1,882        700 + 1,882 k
clk_bt     2,000                7,812        2,000 + 7,812 k
=========  ===================  ===========  =====================================

The three resets are low from time zero and released together at 94,100 ps
in the standard start. E1 of the Block Specification, section 3.2, is then
clk_adc edge 100, converter sample n is taken at clk_adc edge 167 + n, and
the clk_d4 rising edges are the clk_adc edges 107 + 4 m. Inputs change at the
falling edge of the clock that samples them, and outputs are sampled 100 ps
before each rising edge of their clock.

The three periods have a common multiple of 7,351,092 ps (7,812 clk_adc,
3,906 clk_cfg and 941 clk_bt cycles). A run that repeats a case after a reset
releases rst_adc_n at 94,100 + 7,351,092 r ps and shifts every hop by
941 r clk_bt edges, so that the clock phases of repeat r equal those of the
first run and the expected words and stamps apply unchanged.

2.2 Landing rule
----------------

The testbench predicts every landing from the Block Specification, section
6.2. D1 is the first clk_d4 edge strictly after the clk_bt edge that samples
the strobe. The tuning read is issued at D2 = D1 + 1 clk_d4, or one clk_d4
cycle after the previous request's read if that is later, and the landing is
the clk_adc edge 9 cycles after the read, so the stamp is
L = k(D1) + 13 - k(E68) for a lone strobe. A strobe takes the next of the two
slots if that slot's acknowledge, toggled at D3, has passed two clk_bt stages
before the strobe's edge, and is dropped otherwise. The stamps of both case
files agree with this rule.

3 Case files
============

The reference model writes one folder per case under tests/cases, and the
derivative's cases under tests/cases/btrx40 (section 13). Every file holds
hexadecimal words for ``$readmemh``, one per line. The files are listed
below.

===========  =====  ===========================================================
File         Bits   Content
===========  =====  ===========================================================
meta.hex     32     C, N, S0, NS, H, E, expected INVALID_COUNT, then the
                    expected LAND_STAMP after each of the H hops
cfg.hex      44     C bus writes {address[11:0], data[31:0]}, strobes 1111,
                    each ending OKAY before the first hop
adc.hex      25     N samples {adc_valid, adc_i, adc_q}, looped from sample S0
                    for NS samples; before and after, adc_valid = 1 and zero data
hops.hex     40     H strobes {clk_bt edge [39:8], channel [7:0]}
expect.hex   32     E words {mdm_i, mdm_q}, from the first word that is not zero
===========  =====  ===========================================================

The testbench skips leading zero words on mdm_i and mdm_q, then compares every
word in order. The case list is given in the README of tests/cases. The
workload case plays two channels with a Wi-Fi blocker beside each, and the
hops case adds back-to-back strobes whose middle channel never reaches lms.

4 Runs
======

The runs are the plusarg entries of design.json, and btrx40/design.json lists
the same ten. refused_hops is given in section 12. The table gives the others
with their content and their time in Verilator.

==========================  =========  ===============================================================
Run                         Time (s)   Content
==========================  =========  ===============================================================
+test=workload              0.36       workload case bit-exact, LAND_STAMP after each hop,
                                       INVALID_COUNT, FIGURE d4_cycles_per_output
+test=hops                  0.64       hops case bit-exact, then 16 lone strobes over the clk_d4
                                       phase, 12 queued pairs, 3 dropped third strobes, a strobe
                                       in rst_adc_n, table accesses over the retune and the swap,
                                       writes to the channel in use, overlapping retunes with
                                       adaptation on, a fourth quick landing
+test=axi                   0.14       reset values, every RW register, read-only writes,
                                       partial strobes, 16 to 24 unmapped addresses, every table
                                       select, refused table commands, every coefficient word of
                                       the last slice, every select past it, coefficient access
                                       with RUN set and clear, write and read in one cycle, slow
                                       ready, INVALID_COUNT, accesses in rst_adc_n
+test=reset_alone           1.35       workload with rst_cfg_n in a read and rst_bt_n with a
                                       strobe inside after one and two hops, then rst_adc_n and
                                       rst_bt_n alone after one to four hops of own traffic,
                                       rst_cfg_n during a table write and on an idle slave, then
                                       the workload again with 16 rst_bt_n pulses across words
+test=reset_sweep_axi       1.04       rst_adc_n at each of 32 clk_adc cycles of a table write
                                       and 24 of a register read, rst_cfg_n at each of 16
                                       clk_cfg cycles of a table write, rst_bt_n during accesses,
                                       then the workload again
+test=reset_sweep_hop       0.99       rst_bt_n and rst_adc_n at each of 54 and 40 clk_adc cycles
                                       around a strobe, strobes at each clk_bt edge around the
                                       end of rst_bt_n and of rst_adc_n, then the workload again
+test=reset_all +seed=1     0.96       two rounds of random traffic, all three resets in random
                                       order and length, tables read back, workload again
+test=reset_all +seed=2     0.89       the same with other traffic, lengths and order
+test=reset_hop_wait        0.6 to     one or two hop requests waiting for farrow's tag across a
                            1.1        minimum rst_bt_n in twelve cases, each against a reference
                                       run without the reset, then a strobe into each slot
==========================  =========  ===============================================================

Every reset pulse in the reset runs has the minimum length of the Block
Specification, section 3.4, except in reset_all, where lengths are drawn
from the minimum to three times more. The first eight runs were timed on the
RTL named in section 7 and took 6.8 s together under the sign-off command.
reset_hop_wait was timed at commit 4146fd0 in the direct build of the
Testbenches README, section 2.2, on a machine shared with layout runs, which
gives the spread.

5 Checks
========

5.1 Checks in every run
-----------------------

A monitor on each interface runs through every test. The table gives its
checks.

==========================  ===================================================================
Check                       Rule
==========================  ===================================================================
axi.aw_w_together           axi_awready equals axi_wready
axi.one_at_a_time           no address accepted while a response is open; never a read and a
                            write in one cycle
axi.response_stable         a response holds its valid, response and data until taken
axi.no_stray_response       no response without an open access, also after rst_cfg_n
axi.error_data_zero         SLVERR and DECERR reads return zero data
axi.quiet_in_reset          no ready or valid from the first clk_cfg edge after rst_cfg_n falls
axi.known                   no X on the ready, valid and response outputs
modem.cadence               mdm_valid never high in two successive clk_bt cycles
modem.quiet_in_bt_reset     mdm_valid low from the third clk_bt edge of rst_bt_n until 16
                            clk_bt cycles after its release
modem.no_stale_word         no word from 4 clk_bt cycles after rst_adc_n until RUN is set again
==========================  ===================================================================

5.2 Case checks
---------------

A case run compares every word (``workload.words``, ``hops.words``), every
configuration response (``.cfg_okay``), the end of the configuration before
the first hop (``.cfg_before_hop``), the stamps of meta.hex against the
landing rule (``case.stamp_rule``), LAND_STAMP after each hop whose next
landing is at least 150 ns later (``workload.land_stamp``), INVALID_COUNT
after the stimulus and HOP_STATUS at the end. A LAND_STAMP read must finish
before the next landing, or the check fails.

5.3 Reset checks
----------------

The reset runs add the checks below.

==============================  ================================================================
Check                           Rule
==============================  ================================================================
reset.first_access_cfg          a read offered during rst_cfg_n is accepted at clk_cfg edge 32
                                to 38 after the release, never before
reset.core_reset_rise           STATUS.CORE_RESET set from 2 clk_d4 + 3 clk_cfg after rst_adc_n
reset.core_reset_fall           CORE_RESET set for every read up to E72, clear for every read
                                after E72 + 3 clk_cfg
reset.first_access              the first clk_d4 register read after CORE_RESET clears is OKAY
reset.slverr_in_reset           clk_d4 access during rst_adc_n: SLVERR, zero data, within 4
                                clk_cfg edges
reset.axi_across_adc            an access cut by rst_adc_n ends OKAY, or SLVERR within 3 clk_d4
                                + 6 clk_cfg of the reset
reset.cfg_abandons              an access cut by rst_cfg_n gets no response
reset.table_write_atomic        a cut table write leaves the old or the new word, the new one
                                after OKAY
reset.tables_kept               sentinel table words, tuning words, coefficients and frozen
                                weights read back as written after every reset
reset.no_false_retune           no landing after a lone reset; HOP_STATUS and LAND_STAMP as
                                before rst_bt_n, zero after rst_adc_n
reset.strobe_in_reset_ignored   a strobe from the third clk_bt edge of rst_bt_n, or while
                                clk_d4 is in reset, never lands
reset.hop_across_bt             a strobe cut by rst_bt_n lands at the rule's stamp or not at all
reset.strobe_after_bt_reset     strobes around the end of rst_bt_n: one threshold, at clk_bt
                                edge 17 to 21 after release, every later strobe lands by rule
reset.strobe_after_adc_reset    the same around E76, threshold from 3 clk_bt edges before to 4
                                after the first clk_bt edge following E76
reset.slots_after_reset         three strobes at successive edges after a reset: two land, one
                                is dropped
reset.stream_resumes            after rst_bt_n the words go on in order from a later word
reset.kept_reference            without the reset, every request of a reset_hop_wait case lands
                                in order with its channel, the later strobes are counted as
                                drops and LAND_STAMP is 1 mod 4
reset.kept_request_lands        with rst_bt_n while requests wait, the HOP_STATUS landing count
                                and tag equal the reference's
reset.kept_channel              every polled HOP_STATUS shows the landings in order, each with
                                its own channel and tag, and the last channel is the reference's
reset.kept_stamp                LAND_STAMP and every polled read equal the reference's, counted
                                from the first landing of the case
reset.kept_slot_busy            strobes that find both slots pending before rst_bt_n are dropped
                                and counted in HOP_STATUS
reset.after_kept                two strobes on successive clk_bt edges after the case are both
                                taken and land by rule, and nothing else lands
==============================  ================================================================

5.4 Frozen weights
------------------

Weight tables change under adaptation, so most reset and hop checks run with
BK_THRESH at 0xFFFFFFFF. The blocker power never reaches it, so every save
writes back the loaded weights and any weight word written to the wrong
channel shows as a change. The channels used by own traffic, the case
channels and sentinel channels (0, 1, 2, 3, 11, 35, 41, 59, 107, 127, less
those in use) hold distinct patterns. Channel 43 is among the hopped
channels and 3, 11, 35, 41 and 42 are its aliases with address bits cleared.

The hops run's overlapping retunes adapt with BK_THRESH at 0 and LMS_STEP
at 0, below the lower limits of the specification, section 4.6, so that the
weights move within a few samples. That part checks the landings and that
the weights of a channel whose tag never reached lms are kept, and does not
judge the output, so the unstable loop does not void it.

5.5 Hop requests kept across rst_bt_n
-------------------------------------

A hop request that the clk_d4 side has seen before the clk_bt reset notice is
kept with its channel and issued when farrow's tag allows, the older of two
first (Block Specification, sections 3.3 and 6.3). Its slot stays pending to
the clk_bt side until then.

reset_hop_wait checks this at the ports. Strobes come two clk_bt cycles
apart, so that three requests are issued and the next one or two wait while
their tag is farrow's running tag. Any strobe after them finds both slots
pending. A pulse of rst_bt_n of the minimum length is asserted 18 to 32 ns
after the last strobe. The patterns are given in the table below. Each is run
from either slot with RUN at 0 and at 1, which gives twelve cases.

=========  ==============  ==============  ===============  =====================================
Pattern    Requests wait   Strobes         Register polled  Spacing
                           dropped
=========  ==============  ==============  ===============  =====================================
tight      2               2               HOP_STATUS       two clk_bt cycles
spread     2               1               LAND_STAMP       four clk_bt cycles before the second
                                                            strobe, so that the waiting requests
                                                            land at least one u5 sample apart
single     1               0               HOP_STATUS       two clk_bt cycles
=========  ==============  ==============  ===============  =====================================

Every case is first run without the reset as its reference. The run with the
reset starts where its first three requests land as in the reference, shifted
by whole u5 frames of 32 samples, so that farrow leaves each tag at the same
point. The polled register is read back to back for 768 samples from 48
samples after the first landing, and both runs must give the same reads. The
check bench.kept_pattern fails a case whose strobes are not taken or dropped
as the pattern intends.

With the retune.v of release 1.2 and the rest of rtl/ unchanged, the run ended
with ``BENCH FAIL: 40 errors in test reset_hop_wait`` on both products. The
first error was ``reset.kept_request_lands: HOP_STATUS landings and tag:
expected 0x3000b80, got 0x1000980``, where HOP_STATUS counted 9 landings
instead of 11. At commit db96ce3 the run passes, and ``signoff run`` with
``--only design,bench`` passed 15 of 15 items on both products.

A strobe into a kept slot after the reset cannot be reached at the ports. In
reset_hop_wait every kept request was issued 46 to 142 ns after the assertion
of rst_bt_n, and the clk_bt side takes strobes again no earlier than clk_bt
edge 17 after the release, at least 164 ns after the assertion.
reset.kept_slot_busy therefore checks only the drops before the reset.

The unit bench of retune (tb/unit/retune_tb.sv) covers that case. It drives
farrow_tag directly and holds it one tag ahead of the last issued tag, so that
one or two taken requests wait. rst_bt, which is also the notice into clk_d4
in that bench, is asserted for six clk_bt cycles while they wait, and
farrow_tag still holds them after it ends. The four cases take one or two
requests, with the first in either slot. The clk_bt side restarts at slot 0,
so a strobe after the reset is dropped there if slot 0 is kept. If only slot 1
is kept, the strobe is taken into slot 0 and the strobe after it is dropped
into slot 1. farrow_tag then moves on one tag at a time when the first request
was in slot 0, and at once otherwise. Four more cases assert rst_d4 while one
or two requests are kept, within rst_bt or after it. The checks are given
below, and their messages start with ``kept:``.

=========================  ======================================================================
Step                       Checks
=========================  ======================================================================
while farrow holds         no tuning read before, during or after rst_bt
strobe into a kept slot    dropped, with one drop toggle change, counted in HOP_STATUS, no slot
                           request toggle and the slot's channel unchanged
strobe into a free slot    taken, and waits behind the kept requests
farrow moves on            the kept requests are read first, the older first, then the later
                           one, each with its own channel as read address and land_inc. Moved
                           one tag at a time, each step gives one read and one landing with
                           its tag
after the kept requests    the freed slots take two strobes, which land on time
rst_d4 while kept          no tuning read or landing of the kept requests with farrow_tag free,
                           HOP_STATUS zero, and two strobes on successive edges taken and landed
                           after it
=========================  ======================================================================

With the retune.v of release 1.2, each of the four retune runs of
tb/unit/run_crossings.sh (the exact synchronizer and seeds 1 to 3 of the late
one) ended with ``UNIT FAIL retune: 39 errors``, all in the kept cases. The
first was ``kept: slot request toggles differ after the reset``, because the
strobe into kept slot 0 was taken. The rst_d4 cases pass on that design too,
since it keeps no request. On the current retune.v every run of the script
passes.

6 Design review coverage
========================

The findings of the Design Review Results, sections 2 and 3, are covered as
the table gives. Findings without a bench run are covered by the flow and its
reports.

======  ========  ===========================================  ================================================
Id      Severity  Run                                          Checks
======  ========  ===========================================  ================================================
DR-1    serious   none (clock report after CTS)                \-
DR-2    moderate  hops, every case run                         hops.stamp_phase, hops.land_stamp,
                                                               case.stamp_rule
DR-3    moderate  workload, hops                               workload.words, hops.words across every hop
DR-4    serious   reset_alone, reset_sweep_hop, reset_all      reset.stream_resumes, modem.no_stale_word,
                                                               modem.cadence, modem.quiet_in_bt_reset
DR-5    serious   reset_alone, reset_sweep_hop, hops           reset.no_false_retune after 1 to 4 hops,
                                                               reset.strobe_in_reset_ignored,
                                                               hops.strobe_in_adc_reset
DR-6    serious   axi, reset_alone, reset_sweep_axi            axi.slverr_core_reset, reset.slverr_in_reset,
                                                               reset.axi_across_adc, reset.first_access
DR-7    moderate  hops, own hop latency test                   hops.queued_stamp, hop latency figures
DR-8    moderate  axi                                          axi.coef_run
DR-9    serious   none (placed timing)                         \-
DR-10   moderate  none (floorplan check)                       \-
DR-11   minor     axi, hops                                    axi.table_window, hops.table_during_swap
DR-12   minor     none (hold-buffer count)                     \-
DR-13   minor     workload, axi                                workload.words, axi.bk_offset_zero_input
DR-14   serious   reset_all, every reset run, own xstate test  repeat of the workload bit-exact after the
                                                               resets, reset.tables_kept
R2-1    serious   reset_alone, reset_sweep_hop                 reset.no_false_retune, reset.strobe_after_bt_reset,
                                                               reset.strobe_after_adc_reset
R2-2    serious   reset_sweep_axi, reset_sweep_hop,            reset.tables_kept, reset.table_write_atomic
                  reset_all
R2-3    serious   workload                                     workload.words with a blocker beside each channel
R2-4    moderate  hops                                         hops.words, hops.unreached_channel_kept,
                                                               hops.adaptation_seen
======  ========  ===========================================  ================================================

7 Results
=========

The runs were made at commit cdf5d67 with Verilator 5.046 under the
sign-off command (make function-ci). All eight runs pass, with
``FIGURE d4_cycles_per_output 33.181``. An earlier RTL failed the three
reset runs on one fault: the AXI slave kept its ready and valid outputs
working for two clk_cfg edges after rst_cfg_n fell, against the Interface
Specification, section 4.6. The slave now gates them with the port.

The sign-off gatesim check, run on the detailed-placement netlist, failed
the hops run from its three random starts and passed it from all ones. The
RTL failed in the same way from a random start. The bench compared a tuning
word that nobody had written: channel 5 is the hops case's dropped strobe, so
the bench took it for a case channel and did not write its own words, while
the case writes none for it. The bench now writes its own words for every
channel whose words the case does not write, and fails if it expects a word
that was never written. The hops run then passed from random starts too.
In the full sign-off of run 05, gatesim passed all eight runs on the
synthesized and the routed netlist, from three random starts and from all
ones.

The sign-off command's mutants check passes on these runs. Three mutants
survive, and each changes nothing that reaches a port, as given below.

======================================  ================================================================
Survivor                                Why no run sees it
======================================  ================================================================
hb3 u3_valid stuck at 1                 dec4 takes hb3's outputs on its own frame count, so the strobe
                                        has no other load
lms d_line reset value, one bit         the reference line is refilled by eight samples before any
                                        channel's weights are loaded, and the weights are zero until then
chf frame_set taken in every cycle      the epoch entry of the running tag does not change while that
                                        tag is in use, so the register holds the same set
======================================  ================================================================

The sign-off coverage check gives 99.8% of lines and 98.8% of branches. The
branches not reached are the saturation arms of lms, chf and farrow and a
FIFO write at a full FIFO.

8 Own tests
===========

8.1 Hop latency
---------------

hop_latency_tb raises hop_strobe at 64 phases of clk_bt against clk_d4,
alone and as the second of two strobes on successive clk_bt edges, and
measures from the clk_bt edge that raises the strobe to the change of the
mixer's increment register. It fails above 1 clk_bt + 7 clk_d4 (34,160 ps).
The table gives the figures measured on the RTL of section 7.

==============  ===========  ===============================  =====================
Case            Worst (ps)   clk_bt edge after clk_d4 (ps)    Specification 6.2 (ps)
==============  ===========  ===============================  =====================
lone            23,774       35                               23,809
queued second   23,762       47                               27,573
==============  ===========  ===============================  =====================

With two slots and strobes one clk_bt cycle apart, the second request is
seen at least two clk_d4 cycles after the first, so its read is never
delayed.

8.2 Four-state outputs
----------------------

xstate_tb runs in Icarus from the standard start through the workload
configuration and its first 40 words. It fails on X or Z on mdm_valid, the
AXI ready, valid and response outputs or scan_out from the release of the
resets on, and on unknown data marked valid. It passed on the RTL of section
7, with the 40 words exact.

8.3 Scan shift
--------------

The scan shift simulation (tb/scan, ``make scan-shift``) traces the eight
chains of a gate-level netlist from scan_out back to scan_in and shifts a
pseudo-random sequence through each of them in Verilator, with test_mode and
scan_en high. Each output must equal its input delayed by the traced flop
count, inverted when that count is odd. On the netlist of the detailed
placement of run 04 it passed every chain: six clk_adc chains of 858 flops,
the clk_cfg chain of 96 and the clk_bt chain of 61. ``make scan-shift-bad``
breaks chain 2 in the netlist (SI tied low) and chain 5 in function (SE tied
low), and requires that exactly those two chains fail.

8.4 Seen to fail
----------------

Each check was seen to fail once. The bench failed on a copy of the workload
case with one bit of word 150 inverted, and on a case folder without
meta.hex. The hop latency test failed with ``+limit_ps=23000``, and the
four-state test with ``+x_input``, which drives one converter bit unknown. The
targets hop-latency-bad and xstate-bad repeat these two runs and require the
failure.

9 Readings of the specification
===============================

Where the specifications leave a detail open, the testbench takes the
reading below.

#. rst_cfg_n must clear the AXI outputs at the first clk_cfg edge after it
   falls (Interface Specification 4.6). rst_bt_n may take effect up to the
   third clk_bt edge, as the timed assertion of the Block Specification 3.2
   allows, so a strobe at the first two edges may land and mdm_valid may
   pulse once.
#. The end of a clk_cfg or clk_bt reset is the internal reset of the Block
   Specification 3.4 plus up to two synchronizer and two timing stages, which
   gives the windows of section 5.3.
#. STATUS.BUSY is judged only while CORE_RESET is clear.
#. Consecutive mdm_valid pulses at least one clk_bt cycle apart means at
   least one low cycle between them.
#. Samples before E68 are not samples. Random data with adc_valid low is
   driven during every rst_adc_n and up to E67, and must change neither the
   words nor INVALID_COUNT.
#. With zero input, BK_OFFSET becomes 0x4705, the vectoring CORDIC's angle
   of the zero vector (Block Specification 4.5).
#. After rst_bt_n words may be lost, and the stream must resume in order at
   a later word.
#. The case is repeated after each reset scenario, not after every point of
   a sweep, where cheaper checks decide.

10 Not checked
==============

The items below are not checked by these benches.

#. Scan shift, test_mode and scan_en, which the shift simulation covers.
#. FIFO_DROPS above zero, since the FIFO cannot fill with a step of at least
   1.0 and the read side never stalls.
#. BK_POWER and BK_OFFSET with signal, other than through the words.
#. A new tuning word taking effect at the next hop to its channel, which is
   only read back.
#. The 2 clk_d4 bound on a table access waiting behind a retune or a swap,
   which the bus timing hides. Only the data and the landing are checked.
#. Accesses to unmapped addresses while clk_d4 is in reset, and partial
   strobes on unmapped addresses, where SLVERR and DECERR compete.
#. The coincidence of the divided clock edges, which the clock unit test
   checks.

11 Running
==========

The commands are given in the Testbenches README. The testbench runs under
``signoff run signoff/btrx.toml --only design,bench``, or built directly with
Verilator, and the own tests run with Verilator and Icarus.

12 ECO 1 bench
==============

Release 1.2 refuses hop strobes for channels 79 to 127 (specification,
section 6.1). The refusal is part of rtl/hop_capture.v, and its checks are
part of tb/btrx_tb.sv and tb/unit/retune_tb.sv. Both products are built and
verified from rtl/ and tb/ directly, and the run refused_hops follows the eight
runs of section 4 in both design descriptions. Release 1.2 itself was built
from the frozen sources and the patches in eco/, which run only at its commit
21bd9e7. The run is given in the table below.

==========================  =========  ===============================================================
Run                         Time (s)   Content
==========================  =========  ===============================================================
+test=refused_hops          0.3 to     channel 78 taken and 79 and 127 refused alone at eight
                            0.5        clk_d4 phases, every channel from 79 to 127 on successive
                                       edges, refused and legal strobes back to back in both
                                       orders and a refused one between two legal ones, a refused
                                       strobe and a dropped one with both slots pending, refused
                                       strobes around rst_bt_n and rst_adc_n and at the first
                                       clk_bt edges after each, LAND_STAMP and the whole
                                       HOP_STATUS after every group
==========================  =========  ===============================================================

The unit bench of retune (tb/unit/retune_tb.sv) requests channels above 78
only in its refused cases, which place a refused strobe alone, between two
taken ones and with both slots pending. Its checks count the request toggles,
the tuning reads and the drop toggle changes against the strobes taken and
refused. ``make units`` runs it through tb/unit/run_crossings.sh.

Both benches were written from the interface specification, section 3, and the
specification, section 6.1, and were seen to fail on the frozen RTL. The top
bench gave ``BENCH FAIL: 40 errors in test refused_hops``, the first being a
refused strobe that landed. The unit bench gave 36 errors in each retune run.
The results of release 1.2, on its RTL and on the ECO's netlist, are in its
run record.

The bench has the following known gaps:

#. A refused strobe that overwrote the channel held in a pending slot could not
   be seen at the ports, since a slot's channel is read within one clk_bt
   cycle. The unit bench's refused cases read the slot toggles, not the held
   channels.
#. HOP_STATUS bits [23:16] count dropped and refused strobes together, as the
   interface specification gives, so no test tells the two causes apart in
   that field. The unit bench counts the drop toggle against each cause.
#. After rst_bt_n ends, strobes were first taken at clk_bt edge 21, the upper
   end of the window (17 to 21) that reset_sweep_hop accepts.
#. The sign-off mutants check with another draw (``--seed 3``) caught 83.3% of
   all mutants, under the bar of 85%, on the patched design and on release 1.1
   alike. Its ten survivors lie in pack_d2, dec4, hb3, rstgen, pack_d4,
   out_fifo, bkest and chf, none in hop_capture. The default draw, which
   sign-off uses, and the draws of seeds 1 and 2 met both bars, and every
   mutant of hop_capture in the three draws was caught.

13 Derivative btrx40
====================

13.1 Configuration
------------------

btrx40 is the block with five channel-filter slices (40 taps and 19
macros), built from the same rtl/ and tb/. Its design description gives the
define BTRX_CF_MACS = 5 to the RTL and to the testbench alike. The testbench
may not override the design's parameters, so it takes its slice count from
the same define, and has four slices without it. The derivative runs the same
ten runs as the block. The table lists what the slice count changes in the
testbench.

====================  ==========================  ==========================
Item                  Block                       btrx40
====================  ==========================  ==========================
coefficient selects   5 to 8                      5 to 9
refused selects       9 to 15                     10 to 15
case folders          tests/cases                 tests/cases/btrx40
====================  ==========================  ==========================

The Interface Specification, sections 4.4 and 4.5, gives the block's selects.
The testbench places the last coefficient select at 4 + CF_MACS, as the
derivative's configuration sets it.

The runs of the derivative and their times are given below. The first nine
were timed on the sign-off build, one run at a time on this machine, and took
15.5 s together, against the sign-off command's own figure of 14.9 s. reset_hop_wait was timed as in section 4. The axi run of the block
took 0.31 s before the checks of section 13.3 were added and 0.65 s after, on
the same machine.

==========================  ==========
Run                         Time (s)
==========================  ==========
+test=workload              0.76
+test=hops                  1.68
+test=axi                   0.74
+test=reset_alone           2.64
+test=reset_sweep_axi       2.25
+test=reset_sweep_hop       2.41
+test=reset_all +seed=1     2.18
+test=reset_all +seed=2     2.04
+test=refused_hops          0.80
+test=reset_hop_wait        1.1 to 1.2
==========================  ==========

13.2 Cases
----------

The reference model takes the slice count as a setting, four unless given.
workload and hops are the only cases whose words pass through the channel
filter, and the derivative has its own copy of both. They keep the block's
stimulus, channels and hop pattern with 40-tap coefficient sets, and the
configuration also writes slice 4, so the hops come later. The last hop of
hops is moved until tag 2's coefficient set is taken at both clk_d4 cycle
parities of the u5 frame across the two cases, as the block's cases already
do. The case list is given in the README of tests/cases/btrx40.

13.3 Last slice and selects past it
-----------------------------------

The axi run of both products has two more checks, from the Interface
Specification, section 4.5. They are given below.

=======================  ===============================================================
Check                    Rule
=======================  ===============================================================
axi.last_slice           all 64 words of the last slice (eight sets of eight taps) are
                         written with RUN clear and read back
axi.slverr_past_last     for every select past the last slice, at indices 0, 1, 37 and
                         63, a table write and a table read end SLVERR, TBL_DATA0 and
                         TBL_DATA1 keep the written word, and the last slice's word at
                         the same index reads back unchanged; the probed words of every
                         table and the whole last slice are then read back
=======================  ===============================================================

The check was seen to fail on the derivative with a testbench that took
select 9 for one past the last slice. The axi run ended with
``BENCH FAIL: 40 errors in test axi``, the first being
``axi.slverr_past_last: response to a write of 00000002 to 050: expected
0x2, got 0x0``, and the read of slice 4 word 0 after it returned the word
written through select 9.

13.4 Results
------------

The results below were made at commit f5be073 with Verilator 5.046 under
the sign-off command. The output-rate figure of the workload run must lie
within 33.15 to 33.25 clk_d4 cycles per output.

==================================================================  ==================================
Command                                                             Result
==================================================================  ==================================
``signoff run signoff/btrx40.toml --only lock,design,bench``        9 runs pass,
                                                                    ``FIGURE d4_cycles_per_output
                                                                    33.1811``
``signoff run signoff/btrx40.toml --only mutants,coverage``         28 of 30 mutants caught (93.3%),
                                                                    19 of 20 in control logic (95%),
                                                                    99.8% of lines, 98.8% of branches
==================================================================  ==================================

The first mutants run of the derivative caught 27 of 30. The fourth
survivor made bit 1 of tag 2's coefficient set in the retune epoch table
toggle in every clk_d4 cycle. chf takes the set once per eight-cycle frame,
so only the parity of the landing in the frame decides what it reads, and
both of the derivative's tag 2 landings that reach chf had the same parity.
The hops case was changed as section 13.2 gives, and the hops run now
catches that mutant.

The three survivors that remain are those of section 7 (hb3 u3_valid stuck
at 1, one reset bit of the lms d_line, chf frame_set taken in every cycle),
and each changes nothing that reaches a port for the reasons given there.
The branches not reached are those of section 7. lock was not applicable,
because this checkout has no locked copy to compare.

The same command on the block (``signoff run signoff/btrx.toml --only
mutants,coverage``) at the same commit gave equal figures: 28 of 30 and 19
of 20 caught, with the same three survivors, and the same coverage. The
block's draw holds the same epoch_set mutant, which its hops run already
caught.

The four-state test of section 8.2 reads the derivative's workload case
when it is built with the define. With the block's case it had failed on
the derivative with 40 unknown output samples, because slice 4 was never
written. It now passes on the derivative with the 40 words exact, and
``make PRODUCT=btrx40 xstate-bad`` still fails as required.
