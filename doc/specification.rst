.. ===========================================================================
.. specification.rst  PHONOLITE-BTRX block specification
.. ===========================================================================

==================================
PHONOLITE-BTRX Block Specification
==================================

1 Design
========

PHONOLITE-BTRX is the Bluetooth EDR channel-extraction receiver of a Wi-Fi and
Bluetooth combo chip. It takes the Wi-Fi converter's complex sample stream at
1,062.5 MS/s, moves the Bluetooth hop channel to zero frequency, decimates by
32, removes the strongest nearby Wi-Fi component, filters the channel and
resamples it to 8 MS/s for the modem. The block is one flat ASAP7 level with
the top module ``btrx`` and 17 SRAM macros.

The same sources also build the 40-tap derivative btrx40, which has a fifth
channel-filter slice and 19 macros. Both products have the same ports,
clocks, modes and function, apart from the channel filter's length and its
coefficient tables. This document gives the block, and names the derivative
where a figure differs. Section 12 collects the differences.

The datapath is rate-locked to the converter. Every stage takes and delivers
samples at a fixed cadence, so the position of a sample in the pipeline is a
fixed function of time. A retune, requested by the modem for each hop, loads
the phase increment of the new channel into the mixer and marks the samples
from then on with a new channel tag. Each later unit applies the new channel's
state when the first sample with the new tag reaches it.

Ports, registers and the bus protocol are given in the interface
specification. This document gives the function, the arithmetic, the clocks
and resets, and the physical plan.

2 Clocks
========

2.1 Clock domains
-----------------

The block has five clocks. clk_d2 and clk_d4 are made on the block from
clk_adc by two integrated clock gates at the clock root, enabled from a
two-bit phase counter. The table lists the clocks.

=========  ==============================  ============  ============================================
Clock      Source                          Period (ps)   Domain
=========  ==============================  ============  ============================================
clk_adc    port                            941.176       adc_if, mixer, pack_d2, landing, phase counter
clk_d2     gate on clk_adc, divide by 2    1,882.353     hb1, pack_d4
clk_d4     gate on clk_adc, divide by 4    3,764.706     hb2 to farrow, retune core, FIFO write side,
                                                         register file, every macro
clk_cfg    port, asynchronous              1,882.353     AXI4-Lite slave
clk_bt     port, asynchronous              7,812.5       hop capture, FIFO read side, modem outputs
=========  ==============================  ============  ============================================

2.2 Divided clocks
------------------

The phase counter ``c`` advances by one at every rising edge of clk_adc. A
gate passes the high phase of clk_adc when its enable, latched while clk_adc
is low, is set. The clk_d2 enable is ``c[0]`` and the clk_d4 enable is
``c == 3``. clk_d2 therefore rises at the clk_adc edge that ends a cycle with
an odd count, and clk_d4 at the edge that ends a cycle with a count of 3.
Every clk_d4 rising edge is a clk_d2 rising edge and a clk_adc rising edge, and
the divided clocks are declared as generated clocks with the edges
{1 2 5} and {1 2 9} of clk_adc. In scan shift, test_mode drives the gates'
test enables, so both divided domains are clocked by clk_adc.

The counter is never held by reset, so the divided clocks keep running while
rst_adc_n is asserted. It is cleared once, in the fourth clk_adc cycle after
the reset is released (section 3.2). A clear only lengthens the clk_d2 and
clk_d4 periods in which it falls, never shortens one.

2.3 Transfers between clk_adc, clk_d2 and clk_d4
-------------------------------------------------

These three clocks are timed as one synchronous system, with no false path
between them. Every transfer between them is a register-to-register path
timed at the faster clock's period. The block uses no multicycle path between
them. The transfers are listed below, and all of them lie in the front end.

==================  ===========  =====================================================
Transfer            Direction    Registers
==================  ===========  =====================================================
sample pair         adc to d2    pack_d2 pair register to hb1 input register
sample pair         d2 to d4     pack_d4 pair register to hb2 input register
retune landing      d4 to adc    retune holding register to mixer increment register
landing stamp       adc to d4    landing stamp and invalid count to the register file
==================  ===========  =====================================================

2.4 Asynchronous crossings
--------------------------

Only two asynchronous pairs exist, clk_bt with clk_d4 and clk_cfg with
clk_d4. Nothing crosses from clk_cfg or clk_bt into clk_adc or clk_d2
directly. Every crossing is one of three kinds. The table lists them.

=========================  ==============  ====================================================
Crossing                   Kind            Rule
=========================  ==============  ====================================================
hop request, 2 slots       toggle + data   channel held until acknowledged or kept by clk_d4
hop acknowledge, 2 slots   toggle          returns each slot to the clk_bt side
dropped or refused strobe  toggle          counted on the clk_d4 side
output FIFO                Gray pointers   8 entries of 32 bits in flip-flops
register request           toggle + data   address, data and strobes held until acknowledged
register acknowledge       toggle + data   read data and response held until the next request
reset notices              level           each side's reset state, two flip-flops
=========================  ==============  ====================================================

Every synchronizer has two stages, and no synchronizer stage is in a scan
chain. A toggle is detected by comparing the second stage with a third
register on the receiving side. The hop and register acknowledges are
compared with their own request toggles instead.

3 Resets
========

3.1 Reset ports
---------------

The three reset ports are active low and asynchronous. rst_adc_n resets the
clk_adc, clk_d2 and clk_d4 domains, rst_cfg_n the clk_cfg domain and rst_bt_n
the clk_bt domain. Each domain has its own synchronizer with asynchronous
assertion and synchronous release. All registers other than the synchronizer
and stretch counter flip-flops use synchronous reset or none, because no ASAP7
scan flip-flop has an asynchronous reset.

3.2 Reset sequence of the clk_adc group
---------------------------------------

The rst_adc_n synchronizer drives a six-bit release counter, cleared
asynchronously while the synchronizer output is low, which counts clk_adc
cycles up to 63 after the release. The group is in reset while the counter is
below 63. That state passes through two plain flip-flops in each of clk_adc,
clk_d2 and clk_d4 before it drives any synchronous reset, so that the
assertion is timed as well as the release. The table numbers the clk_adc
rising edges from E1, the first at which rst_adc_n is high.

======  ==============================================================
Edge    Event
======  ==============================================================
E1      first synchronizer stage set
E2      synchronizer output set, release counter starts
E4      phase counter cleared (count 0 after E4)
E8      first clk_d4 edge after the clear, then every fourth edge
E65     release counter reaches 63
E67     clk_adc synchronous reset inactive after this edge
E68     first clk_adc edge with clk_adc logic out of reset
E72     clk_d4 synchronous reset inactive after this edge
E76     first clk_d4 edge with clk_d4 logic out of reset
======  ==============================================================

Converter samples are numbered from E68. Sample 0 is the one on adc_i, adc_q
and adc_valid at E68, sample n the one at E(68 + n). The decimation frames are
aligned to this numbering (section 4.4). Registers in the datapath hold zero
while in reset, and history memories read as zero until written after the
reset, so every sample before sample 0 counts as zero.

3.3 What a reset of one domain does
-----------------------------------

A reset of one domain returns that domain to its reset state, empties every
crossing it takes part in and tells the other side through a reset notice.
The other side keeps running. The table gives the effect on each crossing.

===================  ==========================================  ==============================================
Reset                Effect in the block                         Effect on the other domains
===================  ==========================================  ==============================================
rst_adc_n alone      datapath, retune core, register file and    clk_bt side ignores strobes and answers
                     FIFO write side reset; no channel loaded;   pending slots as done; FIFO read side empties
                     SRAM contents kept                          and sends nothing until the write side has
                                                                 restarted; clk_cfg side ends a waiting
                                                                 access and refuses new ones with SLVERR
rst_bt_n alone       hop slots and FIFO read side reset;         clk_d4 side keeps the hop requests it has
                     mdm_valid low                               seen and ignores later hop toggles, empties
                                                                 the FIFO and drops outputs until the read
                                                                 side has restarted
rst_cfg_n alone      AXI slave idle, any access in flight        clk_d4 side finishes a request it has seen
                     abandoned without a response                and then ignores the request toggle until
                                                                 the clk_cfg side has restarted
===================  ==========================================  ==============================================

While a side is in reset as seen through its notice, the receiving side of
every toggle crossing copies the synchronized toggle into its detect register
and its acknowledge toggle, so no change is detected. Hop requests that the
clk_d4 side has already seen are the one exception, given below. The detect
registers also follow the synchronized toggles during their own side's reset.
A side that is reset holds the source registers of its crossings (request
toggles, held data and Gray pointers) for a hold time before it clears them,
so that the other side has certainly seen the notice first. An acknowledge
toggle is not cleared but set equal to the synchronized request after the
hold time, so that no round trip through the other side is needed within the
reset.

A hop request whose toggle the clk_d4 side has seen before the clk_bt reset
notice arrives is kept on the clk_d4 side with its channel. It is issued when
farrow's tag allows (section 6.3), the older of two first, and lands as
usual. Its slot stays pending to the clk_bt side until the request is issued,
so a strobe into that slot after the reset is dropped and counted like any
strobe that finds its slot pending. A request toggle that arrives with the
notice or later is ignored, as every toggle change during a reset is. A
clk_d4 reset ends every request, kept or not. A lone reset therefore never
invents a retune, a clk_bt reset loses no request taken before rst_bt_n is
asserted, and the FIFO never sends a stale or repeated word.

The AXI ready and valid outputs are held low from the assertion of rst_cfg_n
on, by gating with the port itself, because the synchronized reset reaches the
slave two clk_cfg edges later. mdm_valid and the hop slots follow the clk_bt
reset after its two timed flip-flops, so the clk_bt side still takes strobes
and sends words at the first two clk_bt edges of rst_bt_n. A strobe at the
first edge is taken and lands, because its toggle reaches clk_d4 one clk_bt
cycle before the notice. A strobe at the second edge is taken into a slot at
the edge at which the notice starts, so its request reaches clk_d4 together
with the notice and is ignored, unless the notice's synchronizer resolves a
cycle later than the request's, in which case it lands. A last word may leave
for the modem to sample at the second or third edge, and mdm_valid is low from
the fourth edge on. From power-up, mdm_valid, mdm_i and mdm_q are undefined
until the third clk_bt edge of rst_bt_n, and up to two words of random data
can appear before it.

3.4 Minimum reset lengths
-------------------------

A reset pulse of the minimum length below is taken in full. Each domain
stretches its internal reset so that it covers its crossings' hold times and
the other sides' notice synchronizers. The lengths hold with clk_bt and
clk_cfg at their rated frequencies. The table gives the figures.

===========  ===============  ==================  =========================  ===========================
Reset        Minimum pulse    Internal reset      Crossing source hold       Notice seen by other side
===========  ===============  ==================  =========================  ===========================
rst_adc_n    4 clk_adc        63 clk_adc after    8 clk_d4 cycles            3 clk_bt, 3 clk_cfg cycles
                              release             (30.1 ns)                  (23.4 ns, 5.6 ns)
rst_bt_n     4 clk_bt         16 clk_bt after     4 clk_bt cycles            3 clk_d4 cycles (11.3 ns)
                              release             (31.3 ns)
rst_cfg_n    4 clk_cfg        32 clk_cfg after    16 clk_cfg cycles          3 clk_d4 cycles (11.3 ns)
                              release             (30.1 ns)
===========  ===============  ==================  =========================  ===========================

With C1 and B1 the first clk_cfg and clk_bt rising edges at which rst_cfg_n
or rst_bt_n is high, numbered as in section 3.2, the clk_cfg domain is out of
reset from C37 and the clk_bt domain from B21.

All clocks must run during a reset. The three resets may be asserted and
released in any order and at any time relative to each other.

3.5 Scan shift
--------------

In shift mode test_mode is 1. It holds every reset synchronizer output
inactive and opens both divider gates, and scan_en selects the scan path of
every flip-flop.

4 Datapath
==========

4.1 Units and rates
-------------------

The table gives each unit with its clock, its rate and the macros it owns.

====  ==========  ===========  ==============================  =================================
#     Unit        Clock        Rate                            Macros
====  ==========  ===========  ==============================  =================================
1     adc_if      clk_adc      1 sample per cycle
2     mixer       clk_adc      1 sample per cycle
3     pack_d2     clk_adc      2 samples per clk_d2 cycle
4     hb1         clk_d2       2 in, 1 out per cycle
5     pack_d4     clk_d2       2 samples per clk_d4 cycle
6     hb2         clk_d4       2 in, 1 out per cycle
7     hb3         clk_d4       1 in per cycle, 1 out per 2
8     dec4        clk_d4       1 out per 4 cycles              2 x fakeregfile_32x46
9     dec5        clk_d4       1 out per 8 cycles              2 x fakeregfile_32x46
10    bkest       clk_d4       1 per 8 cycles (33.2 MS/s)
11    lms         clk_d4       1 per 8 cycles                  4 x fakeram7_128x64
12    chf         clk_d4       1 per 8 cycles                  per slice 1 x fakeregfile_32x46,
                                                               1 x fakeram7_64x21
13    farrow      clk_d4       1 out per 33.2 cycles average
14    out_fifo    d4 to bt     8 MS/s average
15    retune      bt, d4, adc  per hop                         1 x fakeram7_128x64
16    axi_regs    cfg, d4
17    clkgen      clk_adc                                      phase counter, 2 clock gates
      rstgen      all                                          reset synchronizers
====  ==========  ===========  ==============================  =================================

The channel filter has ``CF_MACS`` slices of eight taps. CF_MACS is 4 in the
block, which gives 32 taps and 17 macros, and 5 in the derivative, which gives
40 taps and 19 macros. It was set after the first synthesis, which gave
about 115,000 cells with five slices, so that the instance count comes nearest
the statement's estimate of 50,000 (runs/, first synthesis).

The planned size of the block is 110,000 cells and 17 macros, from the first
synthesis at CF_MACS = 4 (110,049 cells). The statement of work estimated
about 50,000 instances and 19 macros, which is the macro count at CF_MACS = 5.
Each slice costs about 6,600 cells, so no setting of CF_MACS comes near the
estimate. The planned size of the derivative is 116,000 cells and 19 macros,
from the synthesis at five slices that preceded the choice of CF_MACS
(115,683 cells). The derivative's own first synthesis, of the RTL with ECO 1,
gave 118,500 cells, 2.2% above its planned size. The arithmetic widths of
section 4 (23-bit histories, 18-bit coefficients, 16-bit complex weights with
a full-precision update) set the rest of the size.

4.2 Number formats
------------------

Samples are complex, with I and Q of the same signed two's-complement width.
The operations below are used throughout. Shifts are arithmetic, so
``a >> s`` rounds toward minus infinity.

=================  ======================================================================
Operation          Definition
=================  ======================================================================
rnd(a, s)          (a + 2^(s-1)) >> s, for s >= 1
sat_W(a)           a limited to the range -2^(W-1) to 2^(W-1) - 1
s W                signed W-bit two's complement
=================  ======================================================================

The widths along the datapath are listed below.

=============  ========  ===========================================
Stream         Width     Rate
=============  ========  ===========================================
adc            s12       1,062.5 MS/s
m (mixer)      s12       1,062.5 MS/s
u1 (hb1)       s14       531.25 MS/s
u2 (hb2)       s16       265.625 MS/s
u3 (hb3)       s18       132.8125 MS/s
u4 (dec4)      s20       66.40625 MS/s
u5 (dec5)      s22       33.203125 MS/s
v (lms)        s23       33.203125 MS/s
w (chf)        s18       33.203125 MS/s
y (farrow)     s16       8 MS/s average
=============  ========  ===========================================

4.3 Mixer
---------

A sample with adc_valid low enters the mixer as zero and is counted in the
invalid count. The 32-bit phase accumulator gives sample n the phase
``phi[n] = phi[n-1] + inc`` modulo 2^32, where inc is the phase increment of
the channel in use. At a retune landing (section 6) the increment takes the
new value and the accumulator restarts, so the first sample of the new
channel, with index L, has ``phi[L] = 0`` and sample L + k has
``phi = k * inc``. After reset the increment is 0 and ``phi[0] = 0``.

The rotator turns sample n by ``-phi[n]``, that is, it multiplies it by
``exp(-j * 2 * pi * phi[n] / 2^32)``. It is a pipelined CORDIC in three parts.

1. Angle and quadrant. ``a = (2^32 - phi) mod 2^32``. The quadrant
   ``q = a[31:30]`` turns the input ``(x, y) = (4 * I, 4 * Q)`` by q times 90
   degrees: q = 0 gives (x, y), 1 gives (-y, x), 2 gives (-x, -y) and 3 gives
   (y, -x). The residual angle is ``z0 = a[29:12]``, an unsigned 18-bit value,
   as a signed 20-bit angle in which 2^20 is a full turn.
2. Fourteen rotation stages, i = 0 to 13, on s16 x and y and s20 z. With
   ``d = +1`` if z >= 0 and -1 otherwise:
   ``x' = x - d * (y >> i)``, ``y' = y + d * (x >> i)``,
   ``z' = z - d * A[i]``, where ``A[i] = round(atan(2^-i) * 2^20 / (2 * pi))``,
   rounded to nearest.
3. Output ``m = (sat12(rnd(x14, 3)), sat12(rnd(y14, 3)))``.

The gain from input to output is 4 x 1.6468 / 8 = 0.823. The table of A[i] is:

===  ========  ===  ========  ===  ========  ===  ========
i    A[i]      i    A[i]      i    A[i]      i    A[i]
===  ========  ===  ========  ===  ========  ===  ========
0    131072    4    10417     8    652       12   41
1    77376     5    5213      9    326       13   20
2    40884     6    2607      10   163
3    20753     7    1304      11   81
===  ========  ===  ========  ===  ========  ===  ========

Each rotation stage is one clk_adc register stage. The mixer also gives each
sample the two-bit channel tag in force when the sample was rotated.

4.4 Half-band filters and decimators
------------------------------------

Each decimating stage produces output j from inputs up to index 2j + 1 of its
own input stream, so output j of a stage is complete when the odd input 2j + 1
arrives. Frames follow the converter numbering of section 3.2: u5 sample j is
the last to use converter sample 32j + 31. The stages are given below, with
``x`` the stage's input stream.

=====  ============================================  ====================================
Stage  Output                                        Coefficients h[k]
=====  ============================================  ====================================
hb1    u1[j] = sat14(rnd(sum h[k] m[2j+1-k], 8))     HB, k = 0 to 10
hb2    u2[j] = sat16(rnd(sum h[k] u1[2j+1-k], 8))    HB, k = 0 to 10
hb3    u3[j] = sat18(rnd(sum h[k] u2[2j+1-k], 8))    HB, k = 0 to 10
dec4   u4[j] = sat20(rnd(sum h[k] u3[2j+1-k], 14))   D4, k = 0 to 7
dec5   u5[j] = sat22(rnd(sum h[k] u4[2j+1-k], 14))   D5, k = 0 to 15
=====  ============================================  ====================================

The coefficient sets are listed below. HB sums to 512, D4 and D5 to 32,768, so
each stage has a gain of two.

=====  =========================================================================================
Set    Coefficients
=====  =========================================================================================
HB     3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3
D4     -169, -750, 3170, 14133, 14133, 3170, -750, -169
D5     -79, -136, 312, 654, -1244, -2280, 4501, 14656, 14656, 4501, -2280, -1244, 654, 312,
       -136, -79
=====  =========================================================================================

I and Q are filtered alike. Each output carries the channel tag of its newest
input, ``x[2j+1]``.

pack_d2 registers the pair (m[2j], m[2j+1]) in clk_adc and hb1 takes it at the
next clk_d2 edge, as one 48-bit bus. pack_d4 does the same for the pair
(u1[2j], u1[2j+1]) into clk_d4. hb3 takes one input per clk_d4 cycle and
produces one output every second cycle. dec4 and dec5 keep their history in two
fakeregfile_32x46 macros each, the even and the odd input phase, with I in bits
[22:0] and Q in bits [45:23], sign-extended to 23 bits. Each macro is used as a
32-entry circular buffer. Each polyphase branch reads one history word per
clk_d4 cycle: dec4 reads four words of each phase in its four-cycle frame,
dec5 eight words in its eight-cycle frame. An entry not written since the last
reset reads as zero.

4.5 Blocker estimator
---------------------

bkest works on the dec5 output u5[n] at 33.2 MS/s. It forms the reference
``d[n] = u5[n] - u5[n-1]`` (s23), the first difference of the input, which
passes little of the Bluetooth signal near zero frequency and most of a Wi-Fi
blocker some megahertz away. From it bkest estimates the blocker's power and
frequency offset. The quantities are defined below, for complex values with
``conj`` the complex conjugate.

===========  ===================================================================================
Quantity     Definition
===========  ===================================================================================
dq[n]        d[n] >> 8, I and Q (s15)
e[n]         min(dq_i^2 + dq_q^2, 2^32 - 1)
P[n]         P[n-1] + ((e[n] - P[n-1]) >> 6), unsigned 32-bit, P = 0 after reset
r[n]         dq[n] * conj(dq[n-1]), complex (s31 parts)
R[n]         R[n-1] + ((r[n] - R[n-1]) >> 6), complex, s32 parts, R = 0 after reset
off          angle of R, s16, 2^16 a full turn, recomputed at every n with n mod 4 = 3
pl[n]        floor(log2(P[n])), and 0 for P[n] = 0
===========  ===================================================================================

The offset is computed by a vectoring CORDIC over 16 clk_d4 cycles from
``(X, Y) = (R_i >> 8, R_q >> 8)``, s24. If X < 0, the vector is turned by 180
degrees (X, Y = -X, -Y) and the angle starts at -32,768, else at 0. Fourteen
stages i = 0 to 13 follow, with ``d = +1`` if Y < 0, else -1:
``X' = X - d * (Y >> i)``, ``Y' = Y + d * (X >> i)``,
``ang' = ang - d * B[i]``, where ``B[i] = round(atan(2^-i) * 2^16 / (2 * pi))``.
The result is taken modulo 2^16 as a signed value. The new offset is used for
the gate from sample n + 4 on. The table of B[i] is 8192, 4836, 2555, 1297,
651, 326, 163, 81, 41, 20, 10, 5, 3, 1.

The adaptation gate for sample n is ``G[n] = (P[n] >= BK_THRESH) and
(|off| <= BK_WINDOW)``, with the off value in force at sample n. The step
shift is ``s[n] = min(pl[n] + 2 + LMS_STEP, 63)``.

4.6 Canceller
-------------

lms is an eight-tap complex delayed-LMS canceller. It subtracts from the input
a prediction formed from past reference samples, so that its transfer function
is ``H(z) = 1 - sum w_k z^-k (1 - z^-1)`` and its gain at zero frequency is
exactly one for any weights. Minimizing output power then removes the blocker
and leaves the channel. The weights are s16 with 2^14 as one. The equations
are below, for k = 1 to 8.

===========  ===================================================================================
Quantity     Definition
===========  ===================================================================================
p[n]         rnd(sum w_k(n) * d[n-k], 14), complex product
v[n]         sat23(u5[n] - p[n])
g_k[m]       v[m] * conj(d[m-k])
D_k[m]       g_k[m] >> s[m] if G[m] and run, else 0
w_k(n+1)     sat16(w_k(n) + D_k[n-1]) if tag[n-1] = tag[n], else w_k(n)
===========  ===================================================================================

The update from sample n - 1 is applied one sample late, so the loop has one
sample of delay. d[n-k] for n - k < 0 is zero.

LMS_STEP must be 5 or more, because the loop is unstable below 5, and the
adapting canceller then raises a tone 0.1 MHz from the channel centre under a
blocker 3.25 to 6.25 MHz away by up to 6.8 dB at 5, 2.9 dB at 6, 1.4 dB at 7
and 0.7 dB at 8, and by less at larger values. BK_THRESH must be 128 or more,
because P reads low for a weaker blocker and the loop is then unstable at
LMS_STEP 5.

When a sample's tag differs from the running tag, lms swaps weights before it
filters that sample. If the running channel was loaded, the running weights
``w(n-1) + D(n-2)``, with the update applied only if tag[n-2] = tag[n-1], are
written to the running channel's entry of the four weight macros. The weights
of the new tag's channel are then read, or zero if that tag has no channel
loaded, and the running tag becomes the new one. The first sample with the new
tag is filtered with the new weights, and the first update applied to them
comes from that sample. Each weight macro word holds two taps, tap 2j + 1 and
tap 2j + 2 in macro j, as I in bits [15:0] and Q in [31:16] for the lower tap
and I in [47:32] and Q in [63:48] for the higher.

4.7 Channel filter
------------------

chf is a real-coefficient filter of N = 8 x CF_MACS taps (32 in the block,
40 in the derivative) applied to I and Q alike,
``w[n] = sat18(rnd(sum c_k v[n-k], 16))`` for k = 0 to N - 1. The coefficients
are s18 and belong to one of eight sets. Slice s holds taps 8s to 8s + 7 of
every set in its fakeram7_64x21, tap 8s + t of set S at address 8S + t, in bits
[17:0]. Bits [20:18] are stored and read back, and the filter does not use
them. The slices form one delay line. A sample leaving slice s is written into
slice s + 1's history macro, and the slices' partial sums are added at the end
of each eight-cycle frame. Each slice reads one history word and one
coefficient per clk_d4 cycle. The set in force for sample n is the set of
sample n's tag, for every tap.

4.8 Farrow resampler
--------------------

farrow keeps a window of its last four inputs (a, b, c, e from oldest to
newest, the names of the cubic below), a 29-bit step S and a 29-bit position
P, both unsigned with 26 fraction bits. For each input sample it first applies
a tag change (S takes the new channel's step, P becomes 0), then shifts the
sample into the window. If P is below 1.0 it produces one output at
``mu = P[25:14]``, a 12-bit fraction, and sets P to P + S - 1.0. Otherwise it
sets P to P - 1.0. S must be at least 1.0, so each input gives at most one
output. The nominal step is 33.203125 / 8 = 4.150390625, exactly 278,528,000
in this format, which gives one output per 33.203125 clk_d4 cycles on average.

The output is a cubic (Catmull-Rom) interpolation between b and c, computed in
integers.

=============  =====================================================
Quantity       Definition
=============  =====================================================
t3             -a + 3b - 3c + e
t2             2a - 5b + 4c - e + ((t3 * mu) >> 12)
t1             c - a + ((t2 * mu) >> 12)
y2             2b + ((t1 * mu) >> 12)
y              sat16(rnd(y2, 3))
=============  =====================================================

The output word ``{y_i, y_q}`` is written into out_fifo, I in bits [31:16].

4.9 Run bit
-----------

The run bit in CTRL idles lms, chf and farrow while clk_d4 keeps running, which
is the state in which coefficient tables are written. While run is 0 these
units take no samples and hold their histories, window and weights, lms does
not adapt, and no word enters the FIFO. They still follow the tags of the
samples that reach them, so lms swaps weights, chf changes its set and farrow
takes its new step and restarts its position at a hop while idle. After
reset run is 0.

Only lms reads the run bit. chf and farrow take exactly the samples that lms
passes on, so the three units stop and start at the same sample. While run
is 0, lms holds the update of the last sample it took and applies it with the
next sample it takes, unless a swap cancels it.

A write to CTRL, BK_THRESH, BK_WINDOW or LMS_STEP crosses to clk_d4 as a
register request. With D1 the clk_d4 edge at which the first synchronizer
stage takes the request toggle, the register takes the new value at D3. From
D4 on, bkest forms the gate and step shift of each sample with the new
BK_THRESH, BK_WINDOW and LMS_STEP, and lms decides with the new run bit
whether it takes each sample that reaches it.

4.10 Output FIFO
----------------

out_fifo has eight 32-bit entries in flip-flops and Gray-coded pointers
synchronized by two stages each way. The read side pops a word every second
clk_bt cycle while it is not empty, and drives it on mdm_i and mdm_q with
mdm_valid high for that one cycle, so mdm_valid is low for at least one cycle
between words. A word written into the empty FIFO raises mdm_valid 2 to 4
clk_bt cycles after the clk_d4 edge that writes it, from the two synchronizer
stages and the pop, depending on the clock phase and on when the first stage
resolves. A word written while the FIFO is full is dropped and counted. With
the nominal step the FIFO holds at most two words.

5 Memories
==========

Every macro is clocked by clk_d4 and reached through a wrapper in rtl/. The
table lists them with their count in each product.

===========================  ==================  =====  ======  ==============  ==========================================
Group                        Kit macro           btrx   btrx40  Size (um)       Contents
===========================  ==================  =====  ======  ==============  ==========================================
decimator history            fakeregfile_32x46   4      4       6.08 x 16.80    even and odd phase of dec4 and dec5
channel-filter history       fakeregfile_32x46   4      5       6.08 x 16.80    one slice's samples, 23-bit I and Q
channel-filter coefficients  fakeram7_64x21      4      5       5.51 x 11.20    8 sets of 8 taps, s18
tuning table                 fakeram7_128x64     1      1       16.72 x 21.60   per channel: increment, step and set
canceller weights            fakeram7_128x64     4      4       16.72 x 21.60   per channel: 2 complex taps per macro
all                                              17     19
===========================  ==================  =====  ======  ==============  ==========================================

The kit ships typical-corner views only for these macros, so every figure that
rests on them is an estimate, and sign-off derates them by 10%. Their 50 ps
hold time applies at every corner. The project keeps its own behavioural model
of each macro. The wrappers tie the fakeregfile write mask high.
fakeram7_128x64 has no write mask, so every access to it is a whole 64-bit
word. The history macros are reached only by the datapath. The tuning,
weight and coefficient macros are also reached by the register file's table
window (interface specification, section 4).

The tuning word of channel k is at address k. Bits [31:0] hold the phase
increment, bits [34:32] the coefficient set and bits [63:35] the Farrow step.
Addresses 79 to 127 may be written and read but no hop selects them, because
hop capture refuses those channels (section 6.1).

6 Retune
========

6.1 Hop capture
---------------

The modem raises hop_strobe for one clk_bt cycle with hop_channel valid. The
clk_bt side has two request slots, used in turn. A strobe is taken into the
next slot if that slot is free and hop_channel is 78 or below. The channel
number is then stored in the slot and the slot's request toggle changes. A slot
becomes free when its acknowledge toggle, synchronized back into clk_bt,
equals its request toggle. It is free for a strobe at the third clk_bt edge
after the acknowledge toggles, or at the fourth if the synchronizer resolves a
cycle late. The spacing between strobes is free, and at most two requests are
outstanding.

A strobe that finds the next slot still pending is dropped. A strobe with
hop_channel above 78 is refused. The tuning words and weights of channels 79 to
127 may never have been written, and after power-up they hold whatever the
macros contain. A dropped or refused strobe leaves both slots and the choice of
the next slot unchanged, so it starts no tuning read and changes no landing. It
changes the drop toggle once, also when both causes apply, and the clk_d4 side
counts it in HOP_STATUS bits [23:16] (interface specification, section 4.3). A
strobe is ignored, and not counted, while the clk_d4 side is in reset as seen
by the clk_bt side.

6.2 Tuning read and landing
---------------------------

Each slot's request toggle passes a two-stage synchronizer into clk_d4. The
retune core takes the slots in the order in which they were filled. The timing
is exact and is given below, with D1 the first clk_d4 rising edge after the
clk_bt edge that took the strobe, and with no other request waiting.

==============  ==================================================================
Edge            Event
==============  ==================================================================
D1              first synchronizer stage takes the toggle
D2              second stage; the change is seen and the tuning read is issued
D3              tuning macro takes the address; the slot's acknowledge toggles
D4              holding register takes the tuning word; the epoch table entry of
                the new tag is written
D4 + 1 adc      landing: the mixer's increment register takes the new increment
==============  ==================================================================

The converter sample taken by adc_if at the landing edge is the first sample of
the new channel, sample L, and its index is held as the landing stamp. With
the numbering of section 3.2, the landing edge is a clk_adc edge one cycle
after a clk_d4 edge, so L mod 4 = 1.

The latency from the clk_bt edge at which the modem raises hop_strobe to the
landing is one clk_bt cycle, then up to one clk_d4 cycle to D1, three clk_d4
cycles and one clk_adc cycle: at most 1 clk_bt + 4.25 clk_d4, or 23.8 ns
against the target of 1 clk_bt + 7 clk_d4 (34.2 ns). A second strobe queued
behind the first issues its tuning read in the cycle after the first, if it
is already seen, and lands one clk_d4 cycle later: at most
1 clk_bt + 5.25 clk_d4.

6.3 Channel tags and state in flight
------------------------------------

The retune core counts landings in a two-bit epoch, which is the tag that the
mixer gives each sample. An epoch table of four entries holds, for each tag,
whether a channel is loaded, its number, its coefficient set and its Farrow
step. After reset the tag is 0 and entry 0 holds no channel, set 0 and the
nominal step. lms, chf and farrow each apply the state of a tag when the first
sample with that tag reaches them (sections 4.6 to 4.8), so the old channel's
samples still in the pipeline are processed with the old state.

Up to three tags may be in flight between the mixer and farrow. A fourth
landing would overwrite an entry still in use, so a request waits before its
tuning read while the next tag equals farrow's running tag. The hop latency
target holds when fewer than three hops are in flight, which holds for any
strobe spacing of 32 clk_bt cycles (250 ns) or more.

The pipeline latency is fixed. With run at 1, farrow takes u5 sample j 173
clk_adc cycles after the clk_adc edge that takes converter sample 32j + 31,
and a word computed at that sample is written into the FIFO 7 clk_d4 cycles
later, 201 clk_adc cycles (189.2 ns) after the converter sample. farrow
therefore takes the tag of a landing 44 to 51 clk_d4 cycles after that
landing's D4 (section 6.2), depending on where sample L falls in its frame of
32 converter samples. With run at 0 the tag passes lms without waiting for a
frame, and farrow takes it 37 to 44 clk_d4 cycles after D4. A request that
waits is released at the clk_d4 edge at which farrow leaves the tag that the
request would reuse, and that edge is its D2 in the table of section 6.2.

6.4 Weight swap
---------------

lms swaps weights as section 4.6 gives, with one write cycle and one read
cycle of the weight macros. A channel whose tag never reached lms (a hop
followed closely by another) is neither saved nor loaded, so its stored
weights stay unchanged. After rst_adc_n no channel is loaded and nothing is
saved until a hop's samples reach lms.

7 Floorplan
===========

The outline is a 2:1 rectangle, width W and height H = W/2, with its northeast
quarter (x > W/2, y > H/2) removed, so the die is L-shaped. The core is the
same L inset by m = 0.54 um on every side, with an area of
3/8 W^2 - 3 W m + 4 m^2. W is the smallest multiple of 1.08 um, which puts
H/2 on a row edge, whose core holds the synthesized standard cells and macros
at 54% utilization. The derivative's outline is sized from its first
synthesis and then held fixed. The table gives the outline of each product,
with the areas read from the synthesized database.

=======  ===========  ===========  ============  ================  ============  ===========  ===========
Product  Cells (um2)  Macros       Needed at     W x H (um)        Bounding box  Core (um2)   Utilization
                      (um2)        54% (um2)                       (um2)
=======  ===========  ===========  ============  ================  ============  ===========  ===========
btrx     13,030       2,870        29,444        282.96 x 141.48   40,033        29,568       53.8%
btrx40   13,988.8     3,033.6      31,523.0      292.68 x 146.34   42,831        31,650.1     53.8%
=======  ===========  ===========  ============  ================  ============  ===========  ===========

One grid step narrower, the derivative's core would be 31,415.2 um2, below
what it needs. The regions follow the data flow, as the table gives.

================  ===========================  ======================================================
Region            Bounds                       Contents
================  ===========================  ======================================================
Front end         northwest quarter, east      clkgen at the inside corner, adc_if, mixer, pack_d2,
                  part                         hb1, pack_d4, landing, beside the converter pins
Decimation        northwest quarter, west      hb2, hb3, dec4, dec5, with the 4 history macros on
                  part                         the pin-free north edge; out_fifo, modem registers
                                               and hop capture at the west pins
Cancellation      southwest quarter            bkest; lms with two weight macros on the west edge
                                               below the modem pins and two on the west part of the
                                               south edge; farrow; axi_regs at the south pins
Channel filter    southeast quarter            slices as columns from west to east, macro pairs
                                               along the notch's south edge and the east edge; the
                                               tuning macro at the inside corner
================  ===========================  ======================================================

The converter pins are on the east-facing inside edge of the notch, with
clk_adc at its south end. The hop and modem pins are on the upper half of the
west edge, the AXI4-Lite pins on the middle half of the south edge and the
test pins on the east quarter of the south edge. Each group is spread evenly
over its edge segment, less 1 um at either end. The AXI4-Lite segment starts
at W/4, or east of the south weight macros' logic channel where that lies
further east, which it does in neither product. The table gives the spans,
measured from the lower left corner of the bounding box to the outer edges of
the first and last pins.

===============  ==================  =====  ====================  ====================
Interface        Edge                Pins   btrx (um)             btrx40 (um)
===============  ==================  =====  ====================  ====================
Converter        notch, at x = W/2   27     y 73.0 to 139.2       y 75.5 to 144.0
Hop and modem    west                43     y 72.5 to 139.7       y 75.0 to 144.5
AXI4-Lite        south               108    x 72.4 to 210.6       x 74.8 to 217.8
Test             south               18     x 215.1 to 280.1      x 222.5 to 289.7
===============  ==================  =====  ====================  ====================

Macros sit flush with a die edge that has no pins where they fit, else in
columns with a logic channel beside their pin edge. They are placed in R0 or
MY only, so that their M4 pins face their logic. In the channel filter the
first column is one logic channel (6.48 um) and two macro halos (1.08 um
each) east of the tuning macro, and the last is flush with the east edge. The
columns between are spread evenly, about 36.7 um apart in the block and
28.7 um apart in the derivative. Signals route on M1 to M7, and M8 and M9
carry the power mesh.

8 Power grid
============

M8 and M9 carry the global mesh, fed at the block's M9 pins. Standard-cell
rails on M1 and M2 reach the mesh by via stacks at a regular pitch, and each
macro has a macro grid to its M4 supply pins. The static drop limit is 3% of
the supply per rail, with 1.5 mW for each macro (25.5 mW in the block and
28.5 mW in the derivative).

9 Clock trees
=============

The clk_adc pin is at the inside corner, the centre of the outline's bounding
box, and the two divider gates sit beside it. Below them are three subtrees.
clk_adc and clk_d2 serve only the front end, and clk_d4 spans the die and
every macro. Every cross-ratio register is in the front end, so the three
trees need to agree only there. The budget at the slow corner is given below.

================================================  ==============================
Segment                                           Budget (ps)
================================================  ==============================
pin to divider gate                               40
divider gate                                      50
clk_d4 subtree to its farthest sink (160 um)      280
clk_d4 insertion                                  370, target 420
clk_adc and clk_d2 insertion, padded at roots     300 to 340, target 350
skew within a domain and across ratios            80
================================================  ==============================

LVT is named first for the flow, so flip-flops, clock gates and clock buffers
are LVT, and SLVT is used only where a path needs it, up to 35% of the
instances.

10 Timing budget
================

Every functional flip-flop becomes the scan flip-flop SDFHx1, whose
clock-to-output at the slow corner is about 78 ps in LVT and whose setup is
about 30 ps. A clk_adc path has 941 ps, less 30 ps of uncertainty, those two
figures, the 5% derate on data and unshared clock paths and the local skew.
That leaves about 720 ps of logic and wire inside clk_adc, and about 650 ps for
a transfer between clk_adc and a divided clock, which also carries up to 80 ps
of skew. One CORDIC stage, and the phase accumulator with its landing
multiplexer, fit in one clk_adc cycle. The macros' 218 ps access and 50 ps
setup are small against clk_d4's 3.76 ns, but their 50 ps hold needs buffers
or an early macro clock at every corner.

The port budgets are given in the interface specification. Every path between
clk_bt or clk_cfg and clk_d4 is bounded by a maximum delay of one period of
the faster clock, measured without clock latency, and is not checked for hold.

11 Test
=======

Eight scan chains are stitched by location after placement. Six hold the
clk_adc, clk_d2 and clk_d4 registers and are shifted by clk_adc, one holds the
clk_cfg registers and one the clk_bt registers. Synchronizer stages and the
reset synchronizer and stretch counter flip-flops are not in any chain, and no
chain ends on a synchronizer's first stage. SDFHx1 has only an inverted
output, so each chain inverts at every stage, and the shift test allows for it.

12 Derivative btrx40
====================

btrx40 is the block with a fifth channel-filter slice, which lengthens the
channel filter from 32 to 40 taps. It is built from the RTL of release 1.2,
which includes ECO 1, with the define BTRX_CF_MACS = 5, so it refuses hop
strobes for channels above 78 from its first release. Its ports, clocks,
modes, reset sequence, port budgets, constraints and pin sides are those of
the block, and it is held to the same timing, clock tree, power grid and IR
drop targets. The table lists what differs.

=============================  =============================  =============================
Item                           btrx                           btrx40
=============================  =============================  =============================
CF_MACS, taps                  4, 32                          5, 40
Macros                         17                             19, one more fakeregfile_32x46
                                                              and one more fakeram7_64x21
Planned size                   110,000 cells                  116,000 cells
Coefficient table selects      5 to 8                         5 to 9
Outline, pins                  section 7                      section 7, wider by 9.72 um
Channel-filter columns         4                              5, closer together
Macro power in the IR drop     25.5 mW                        28.5 mW
Hop channels above 78          refused from release 1.2       refused
=============================  =============================  =============================

The extra slice adds one history and one coefficient macro to the clk_d4
tree and lengthens the delay line by eight taps. The addition of the slices'
partial sums and the output rounding of section 4.7 are unchanged. The table
window reaches the fifth slice's coefficients at select 9 (interface
specification, section 4.4). The derivative's flow adds 12 ps to the hold
uncertainty at the macro clock pins, because its layout receives no ECO and
the hold margin at the macro inputs must come from the flow's own repair.

13 Revisions
============

The releases of this document are listed below.

=======  ======================================================================
Release  Change
=======  ======================================================================
1.1      the document as signed off
1.2      ECO 1, hop strobes for channels 79 to 127 are refused and counted with
         the dropped strobes (sections 2.4, 5 and 6.1)
1.3      the 40-tap derivative btrx40, with five channel-filter slices, 19
         macros, a planned size of 116,000 cells and its own outline, beside
         the block (sections 1, 4.1, 4.7, 5, 7, 8 and 12)
=======  ======================================================================
