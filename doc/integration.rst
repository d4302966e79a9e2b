.. ===========================================================================
.. integration.rst  PHONOLITE-BTRX placement, connection and timing in a chip
.. ===========================================================================

================================
PHONOLITE-BTRX Integration Notes
================================

btrx is the Bluetooth EDR channel-extraction receiver of the combo chip, one
flat ASAP7 block with 17 SRAM macros. It is handed over as release 1.3, with
its views in build/views/. Its layout is the finished layout of run 14 (Run
14: Release 1.3, Hop Requests Kept Across Reset), which ``make signoff``
built from synthesis to GDS at commit 262e8c9 with no ECO stage. Its RTL
keeps hop requests across a clk_bt reset (Block Specification, section 3.3)
and refuses hop strobes for channels 79 to 127 (Interface Specification,
section 3). Its views were written again in run 15 (Run 15: Release 1.3
Closure), whose ``make signoff`` at commit 435b0d3 ran every own check, the
read-back of the views (section 6.6) and the sign-off command on that layout
(SIGNOFF PASS btrx). Every figure that rests on the layout comes from runs 14
and 15, which read the same layout. Every figure that rests on the macros'
typical-only views is an estimate.

The same sources also build the 40-tap derivative btrx40, handed over in the
same release with a fifth channel-filter slice and 19 macros. Its layout is
run 14's, built at the same commit, with ECO 2 of run 15, which resizes the
clock buffers of its two dec4 history macros (section 9.6). A chip takes one
of the two products. Sections 1 to 8 give the block, and section 9 gives how
to pick a product and what differs in the derivative.

1 Outline and pins
==================

1.1 Outline
-----------

The block is a 282.96 x 141.48 um rectangle with its northeast quarter (141.48
x 70.74 um, x above 141.48 um and y above 70.74 um) left out, so it is
L-shaped with an area of 30,024.9 um2. The core is the L inset by 0.54 um on
every side (29,568 um2). The notch belongs to the chip and is free at every
layer. The converter pins face into it from its west side, with clk_adc at
their south end beside the inside corner. The flow's floorplan stage builds
the outline as a six-vertex die polygon, and the Block Specification, section
7, gives its derivation and the regions inside.

1.2 Pins
--------

Every signal pin is a 0.024 x 0.192 um shape on the die edge. The table gives
each interface as read from build/views/btrx.lef, with coordinates from the
lower left corner of the bounding box.

===============  ==========================  =====  =====  ===========================================
Interface        Edge                        Layer  Pins   Span along the edge (um)
===============  ==========================  =====  =====  ===========================================
Converter        notch, east-facing          M4     27     y 73.0 to 139.2 at x 141.48, from the south
                                                           clk_adc, rst_adc_n, adc_valid, adc_i, adc_q
Hop and modem    west                        M4     43     y 72.5 to 139.7, from the south mdm_i,
                                                           mdm_q, mdm_valid, rst_bt_n, clk_bt,
                                                           hop_strobe, hop_channel
AXI4-Lite        south                       M5     108    x 72.4 to 210.6, write channels, rst_cfg_n,
                                                           clk_cfg, read channels
Test             south                       M5     18     x 215.1 to 280.1, test_mode, scan_en,
                                                           scan_in, scan_out
Supply           M9 straps (section 2.2)     M9     2      26 VDD and 26 VSS shapes
===============  ==========================  =====  =====  ===========================================

The 196 signal pins and their functions are given in the Interface
Specification, section 1.

1.3 Abstract
------------

build/views/btrx.lef declares the block as CLASS BLOCK with SIZE 282.96 BY
141.48, which is the bounding box. The kit's technology LEF has no OVERLAP
layer, so the L is carried by the obstructions alone. Every layer from the
implant, well, Gate and Active layers through M1 to M9 and Pad is obstructed
by the same two rectangles, (0, 0) to (282.96, 70.74) and (0, 70.74) to
(141.48, 141.48). The notch has no obstruction on any layer. The obstructions
also cover the block's own pin shapes. Every signal pin lies on the outline,
and OpenROAD's pin access reached each of them from outside the block through
the obstructions (section 8.2). A trial abstract with the pins cut out of the
obstructions lost the access point of adc_i[0], so none are cut. A placer that
keeps other instances out of the whole SIZE rectangle will not use the notch.

2 Routing and power
===================

2.1 Layers
----------

Signals are routed on M1 to M7, and the locked limits make M7 the top signal
layer. Sign-off found no net above M7 and no routing violation. M8 and M9
carry only the power mesh. The top routes nothing over the L on any layer,
since the abstract obstructs all of them, and it may use the notch freely.
The table gives the use of each layer and the signal wire on it (sign-off,
488,081 um and 1,073,084 vias in all).

=====  ===============================================================  ==================
Layer  Use in the block                                                 Signal wire (um)
=====  ===============================================================  ==================
M1     cell pins, standard-cell rails                                   0
M2     standard-cell rails, signals                                     128,869
M3     signals                                                          193,902
M4     signals, signal pins, macro pins                                 106,508
M5     signals, AXI and test pins, macro grid straps                    29,790
M6     signals, macro grid straps                                       26,827
M7     signals, power straps 0.544 um wide, 5.4 um pitch a supply       2,183
M8     power straps, horizontal, 1.6 um wide, 10.8 um pitch a supply    0
M9     power straps, vertical, 1.6 um wide, 10.8 um pitch a supply      0
=====  ===============================================================  ==================

2.2 Power grid
--------------

The mesh is built by the flow's power grid stage. Each supply has its M8 and
M9 straps at a 10.8 um pitch, with 3.8 um between a VSS strap and the next
VDD strap. The M1 and M2 rails reach the M7 straps through via stacks, and
each macro has a grid on M5 and M6 to its M4 supply pins. The block's only
supply pins are its 26 VDD and 26 VSS M9 straps. Their left edges are at
x = 7.84 + 10.8 k um for VDD and x = 2.44 + 10.8 k um for VSS (k = 0 to 25).
The 13 straps of each supply west of x = 141.48 um run from y = 0.531 to
140.949 um, and the 13 east of it from y = 0.531 to 69.74 um, below the
notch. The top connects its grid to these straps. No top-level run has
connected to them yet.

2.3 Static IR drop
------------------

Sign-off solved the static drop of each rail at 0.7 V with the power of the
workload run (section 2.4). It took every point of the 26 M9 pin shapes of
the rail as an ideal source and used no package or bump model. The macros
draw what their typical views give plus 1.5 mW each, as the locked limits
set (Block Specification, section 8), so the figures are estimates. The table
gives the result against the 3% limit.

======  ===========  ==============  ===============================  ================================
Rail    Worst drop   Share of 0.7 V  Worst point                      Left for the chip of 3%
======  ===========  ==============  ===============================  ================================
VDD     9.13 mV      1.30%           slice 2 history macro of chf,    1.70% (11.9 mV)
                                     (242.7, 61.9) um
VSS     7.48 mV      1.07%           slice 3 history macro of chf,    1.93% (13.5 mV)
                                     (279.4, 61.2) um
======  ===========  ==============  ===============================  ================================

In the chip the 3% limit is shared between the chip's grid and the block's.
The block uses 1.30% on VDD and 1.07% on VSS with its straps held ideal, so
the chip's own drop, from its supply to every point of every M9 strap at the
block's workload current (about 85 mA), must stay within 1.70% on VDD and
1.93% on VSS. A top that feeds the straps only at their ends adds the drop
along them, which sign-off did not include. Both worst points lie at the
channel-filter macros just south of the notch, near the ends of the east
straps.

2.4 Power
---------

The sign-off power is 59.65 mW, an estimate. It was computed at the typical
corner (0.7 V, 25 C) in func mode with the typical SPEF and the activity of
the bench run ``+test=workload`` (56.3 us, the workload case of two channels
each with a Wi-Fi blocker beside it, Verification Plan, section 3), at the
nominal clock periods. The activity comes from a run without cell delays, so
glitch power is left out. The table splits the figure.

===============================  ==========
Part                             Power (mW)
===============================  ==========
macros, from typical views       20.2
macros, 1.5 mW each (limits)     25.5
combinational cells              7.5
sequential cells                 3.8
clock network                    2.7
total, leakage 2.4 of it         59.65
===============================  ==========

3 Clocks
========

3.1 Clock ports
---------------

The block has three clock ports. The table gives them with the setup and
hold uncertainty that sign-off applied. clk_cfg runs at half the clk_adc
frequency but is treated as asynchronous, so it may come from any source.

=========  ===========  ============  =========================  ============================  ==================
Clock      Frequency    Period (ps)   Source                     Relationship                  Uncertainty (ps)
=========  ===========  ============  =========================  ============================  ==================
clk_adc    1,062.5 MHz  941.176       Wi-Fi converter clock      adc_* sampled on it           setup 30.0, hold 8
clk_cfg    531.25 MHz   1,882.353     AXI4-Lite fabric clock     asynchronous to the others    setup 56.5, hold 8
clk_bt     128 MHz      7,812.5       modem clock                asynchronous to the others    setup 234.4, hold 8
=========  ===========  ============  =========================  ============================  ==================

The SDC gives every clock a 50% duty cycle at its port.

3.2 Divided clocks
------------------

clk_d2 (531.25 MHz) and clk_d4 (265.625 MHz) are made inside from clk_adc by
two clock gates at the clock root, u_clkgen.u_gate_d2.u_icg and
u_clkgen.u_gate_d4.u_icg, enabled from a two-bit phase counter (Block
Specification, section 2.2). They are declared as generated clocks with the
edges {1 2 5} and {1 2 9} of clk_adc and are timed with clk_adc as one
synchronous system. Each divided clock is high for exactly the high phase of
clk_adc (470.6 ps), so duty-cycle error at the clk_adc port reaches every
divided register. The worst minimum pulse width slack in func at the slow
corner is +407.1 ps. The divided clocks keep running while rst_adc_n is
asserted, and in shift mode test_mode opens both gates.

3.3 Insertion delay
-------------------

The table gives the insertion delay from each clock port to the clock pins
of the registers it reaches, in func mode, for balancing at the top. The
figures are late arrivals with the 5% derate, from the slow, typical and fast
clock reports (build/views/btrx_clocks_{slow,typ,fast}_func.rpt). Macro clock
pins are listed apart from the flip-flops.

=========  ================  ======  ================  ================  ================
Port       Sinks             Count   Slow (ps)         Typical (ps)      Fast (ps)
=========  ================  ======  ================  ================  ================
clk_adc    clk_adc flops     982     282.2 to 296.9    202.6 to 216.3    158.6 to 172.4
clk_adc    clk_d2 flops      278     331.4 to 337.0    240.9 to 246.2    190.5 to 195.7
clk_adc    clk_d4 flops      3,936   285.8 to 351.6    205.7 to 267.5    162.2 to 222.2
clk_adc    clk_d4 macros     17      291.9 to 348.1    218.8 to 259.7    176.5 to 211.5
clk_cfg    clk_cfg flops     108     102.8 to 109.3    72.3 to 78.3      55.6 to 61.5
clk_bt     clk_bt flops      82      146.9 to 160.9    104.3 to 117.1    80.4 to 93.3
=========  ================  ======  ================  ================  ================

In shift mode clk_adc clocks the clk_d2 and clk_d4 registers and the macros
through the opened divider gates. The table gives its insertion delay there
from the shift-mode clock reports
(build/views/btrx_clocks_{slow,typ,fast}_shift.rpt). clk_cfg and clk_bt are
the same as in func mode.

=========  ==============================  ======  ================  ================  ================
Port       Sinks                           Count   Slow (ps)         Typical (ps)      Fast (ps)
=========  ==============================  ======  ================  ================  ================
clk_adc    clk_adc, clk_d2, clk_d4 flops   5,196   282.2 to 351.6    202.6 to 267.5    158.6 to 222.2
clk_adc    macros                          17      291.9 to 348.1    218.8 to 259.7    176.5 to 211.5
=========  ==============================  ======  ================  ================  ================

3.4 Clock arrival at the ports
------------------------------

Each clock is defined at its port with no source latency, so the block's
timing starts at an ideal edge on the port and its own tree is propagated
from there. The port budgets of section 5 are counted from the mean clock
arrival at the block's registers, not from the port. The SDC takes as the
reference of each budget the register clock pin nearest that mean. The
budgets hold as stated when the top clocks the registers that drive or
capture a port at the port's arrival plus the mean below, and any difference
comes out of the budget. Sign-off takes the mean midway between early and
late arrival, so it lies below the late spans of section 3.3. The table
gives the means in func mode and how far the registers behind the ports lie
from them at the slow corner.

=========  ===============================  ===============  ==========================
Clock      Mean arrival, SS / TT / FF (ps)  Port registers   Farthest from mean, SS
=========  ===============================  ===============  ==========================
clk_adc    269.2 / 195.0 / 154.2            25               3.1 ps (limit 47.1)
clk_d2     311.1 / 226.9 / 180.1            none             -
clk_d4     292.1 / 217.8 / 177.7            none             -
clk_cfg    97.4 / 69.4 / 54.1               78               2.9 ps (limit 94.1)
clk_bt     139.2 / 99.7 / 78.1              51               3.2 ps (limit 390.6)
=========  ===============================  ===============  ==========================

In shift mode, where clk_adc clocks the clk_d2 and clk_d4 registers too,
sign-off measured the clk_adc mean at 288.8 / 213.9 / 173.4 ps, and clk_cfg
and clk_bt as in func.

4 Resets
========

The three resets are active low and asynchronous, and each domain has its
own synchronizer with asynchronous assertion and synchronous release. The
chip needs no synchronizer of its own. The table gives the figures of the
Block Specification, sections 3.2 to 3.4.

===========  ====================  ===================================  =================================================
Reset        Minimum pulse         Domain out of reset                  Reset of this domain alone
===========  ====================  ===================================  =================================================
rst_adc_n    4 clk_adc (3.76 ns)   clk_adc logic from E68, clk_d4       datapath, retune core, register file and FIFO
                                   logic from E76, with E1 the first    write side reset, no channel loaded, SRAM
                                   clk_adc edge with rst_adc_n high     contents kept, hop strobes ignored, no words
                                                                        to the modem, clk_d4 register accesses ended
                                                                        with SLVERR
rst_bt_n     4 clk_bt (31.25 ns)   clk_bt logic from B21, with B1 the   hop slots and FIFO read side reset, mdm_valid
                                   first clk_bt edge with rst_bt_n      low, FIFO emptied and outputs dropped by the
                                   high                                 clk_d4 side until the read side has restarted,
                                                                        hop requests already seen by the clk_d4 side
                                                                        kept and issued when farrow's tag allows
rst_cfg_n    4 clk_cfg (7.53 ns)   clk_cfg logic from C37, with C1 the  AXI slave idle, any access in flight abandoned
                                   first clk_cfg edge with rst_cfg_n    without a response, ready and valid outputs
                                   high                                 low from the assertion on
===========  ====================  ===================================  =================================================

All three clocks must run while any reset is asserted. The resets may be
asserted and released in any order and at any time relative to each other.
A lone reset never invents a retune, a clk_bt reset loses no hop request
taken before rst_bt_n is asserted, and the FIFO never sends a stale or
repeated word (Block Specification, section 3.3). Software must wait
until STATUS.CORE_RESET reads 0 before it accesses a clk_d4 register, since
such an access ends with SLVERR while the clk_d4 side is in reset (Interface
Specification, section 4.6). After rst_adc_n the RUN bit is 0.

5 Port timing
=============

5.1 Budgets
-----------

The locked limits give a budget outside the block to each functional
interface in func mode, set as both the minimum and the maximum delay. Every
port, clocks and resets included, is driven by BUFx2_ASAP7_75t_R and loaded
with 4 fF. The table gives the budgets of constraints/func.sdc.

==============================  ===========  ================  =================
Ports                           Clock        Input (outside)   Output (outside)
==============================  ===========  ================  =================
adc_i, adc_q, adc_valid         clk_adc      425 ps            -
hop_strobe, hop_channel         clk_bt       3.5 ns            -
mdm_valid, mdm_i, mdm_q         clk_bt       -                 3.9 ns
axi_* inputs and outputs        clk_cfg      850 ps            850 ps
==============================  ===========  ================  =================

constraints/shift.sdc sets a delay of 0 on every functional port from that
mode's mean arrival, so hold at each port was also checked with no delay
outside the block, and it passed in both modes. The written SDC of the views
is read on the routed block with the slow corner's SPEF and names the
reference pins that sign-off takes there:
``u_pack_d2.p2_q1[4]$_SDFFE_PP0N_/CLK`` for clk_adc,
``u_axi_regs.rvalid$_SDFFE_PP0P_/CLK`` for clk_cfg and
``u_out_fifo.mdm_i[15]$_SDFFE_PP0P_/CLK`` for clk_bt. In shift mode clk_adc
counts from ``u_lms.acc_i[27]$_DFFE_PP_/CLK``. The resets, scan_in and
scan_out have no budget and are bounded by the exceptions of section 5.3.
test_mode and scan_en are held constant in each mode.

5.2 Constraint files
--------------------

Each mode has its own SDC in constraints/. Both source the sign-off
command's helper for the mean clock arrival. build/views/btrx_func.sdc and
btrx_shift.sdc are the same SDCs as read on the finished layout, with the
reference pins resolved, for use at the top. The table lists the files.

===========  ===========  =========  =======  ======================================================
File         Mode         test_mode  scan_en  Use
===========  ===========  =========  =======  ======================================================
func.sdc     func         0          0        functional sign-off, the timing model
shift.sdc    shift        1          1        scan shift sign-off at 100 MHz on all three clocks
flow.sdc     none         free       free     the flow's own, func.sdc with both test inputs free,
                                              so that placement and repair see the scan paths
===========  ===========  =========  =======  ======================================================

5.3 Exceptions
--------------

The block uses no multicycle path. Every exception carries a written reason
in its SDC, and sign-off found each one matching paths. The table summarizes
them.

=====  =================================  ==================  ========  ===============================================
Mode   Paths                              Maximum delay       Hold      Reason
=====  =================================  ==================  ========  ===============================================
func   clk_bt to and from clk_d4          3,764.706 ps, no    not       asynchronous pair behind two-stage
                                          clock latency       checked   synchronizers, bounded to one clk_d4 period so
                                                                        that every Gray-pointer bit and held word lands
                                                                        within one cycle of the faster side
func   clk_cfg to and from clk_d4         1,882.353 ps, no    not       register request, acknowledge and reset
                                          clock latency       checked   notices behind synchronizers, one clk_cfg
                                                                        period
func   from rst_adc_n, rst_cfg_n,         941.176, 1,882.353  not       asynchronous assertion, release bounded to one
       rst_bt_n                           and 7,812.5 ps      checked   period of the domain's clock like a crossing
func   from scan_in, to scan_out          10 ns               checked   no functional data and no budget in func, one
                                                                        shift cycle
shift  from scan_in, to scan_out          7 ns                checked   the tester and the chip's scan routing take
                                                                        3 ns of the 10 ns cycle on each side
shift  functional inputs and outputs      10 ns               checked   nothing used in shift and no budget there
shift  clk_bt and clk_cfg to and from     10 ns, no clock     not       functional crossings whose captured values are
       clk_adc                            latency             checked   not observed in shift
shift  from the three resets              10 ns, no clock     not       asynchronous assertion, release within one
                                          latency             checked   shift cycle
=====  =================================  ==================  ========  ===============================================

6 Timing model
==============

The timing model is written by the views stage from the finished layout, in
one session for each corner and mode, and comes as two Liberty files: a late
model for the setup side and an early model for the hold side. The table
lists the files, all in build/views/.

==================================================  =====  =======  ==============
Files (late, early)                                 Mode   Corner   Conditions
==================================================  =====  =======  ==============
btrx_slow.lib, btrx_slow_early.lib                  func   slow     0.63 V, 100 C
btrx_typ.lib, btrx_typ_early.lib                    func   typical  0.70 V, 25 C
btrx_fast.lib, btrx_fast_early.lib                  func   fast     0.77 V, 0 C
btrx_shift_slow.lib, btrx_shift_slow_early.lib      shift  slow     0.63 V, 100 C
btrx_shift_typ.lib, btrx_shift_typ_early.lib        shift  typical  0.70 V, 25 C
btrx_shift_fast.lib, btrx_shift_fast_early.lib      shift  fast     0.77 V, 0 C
==================================================  =====  =======  ==============

6.1 How the arcs are written
----------------------------

Two sessions read the corner's SPEF. The first reads the mode's SDC with the
port driver and the port load replaced. Every input is given the transition
that BUFx2_ASAP7_75t_R produces into that port's own load and 4 fF at the
corner (build/views/work/port_transitions_<corner>.tcl), and no load is put
on any pin. write_timing_model writes the tool's model there. It sets the
SDC's derates aside, so its arcs are nominal, and the session times every
port again without derates. scripts/model_views.py checks this measurement
against the tool's arcs, and every setup, hold and clock-to-output arc must
agree within 0.05 ps. At the slow corner the transition is 93.2 ps at
clk_adc, 114.0 ps at clk_bt, 65.7 ps at clk_cfg and 31 to 41 ps at the
converter inputs.

The second session reads the mode's SDC as the block is signed off: the
derates (5% on cells and wires, 10% on the macros), BUFx2_ASAP7_75t_R at
every input with 4 fF on it, and no load on the outputs. It times every port
from the drivers' inputs, so that the driver's delay into the port net's
wire counts as in the block. scripts/model_views.py writes both models from
this measurement, less the delay that a top gives the same driver into the
model's pin capacitance and 4 fF. OpenSTA times that delay as the cell's
delay at the load less its delay unloaded, at no input transition, with the
5% derate, read from the corner's Liberty. A top that drives the ports with
BUFx2_ASAP7_75t_R therefore reads each port as the block's sign-off does.
The table gives what each arc holds, each counted from the drivers' inputs,
less the top's driver delays at the model's pins.

==========================  =================================================  ===========================
Arc                         Late model                                         Early model
==========================  =================================================  ===========================
setup                       late data path, less the early capture clock,      as the late model
                            plus the register's setup
hold                        late capture clock, less the early data path,      as the late model
                            plus the register's hold
clock to output             late arrival at the port                           early arrival at the port
rst_cfg_n to axi outputs    nominal arc times 1.05                             nominal arc times 0.95
max_clock_tree_path         late arrival at the reference register             as the late model
min_clock_tree_path         early arrival at the reference register            as the late model
==========================  =================================================  ===========================

The combinational arcs from rst_cfg_n (the gating of the Block
Specification, section 3.3) pass through standard cells only, which the SDC
derates uniformly, so they are scaled rather than measured again.

6.2 Reference arrival
---------------------

The port budgets of section 5.1 count from the clock arrival at the register
nearest the mean (section 3.4). The model gives that register's early and
late arrival, measured from the clock driver's input with the derates, less
the top's early and late delay of that driver into the clock pin, as its
minimum and maximum clock tree path. These are therefore not the earliest
and latest sinks of the tree, which section 3.3 gives. The table gives the
values of the func models of run 14's block, written with the views of
commit 435b0d3, with the late arrival first.

=========  ==================  ==================  ==================
Clock      Slow (ps)           Typical (ps)        Fast (ps)
=========  ==================  ==================  ==================
clk_adc    248.54 / 210.74     183.42 / 155.90     147.46 / 125.86
clk_bt     100.41 / 83.24      76.19 / 63.13       62.89 / 52.19
clk_cfg    76.83 / 61.94       56.54 / 46.38       45.43 / 37.61
=========  ==================  ==================  ==================

In the shift models clk_adc also reaches the clk_d2 and clk_d4 registers, and
its reference arrival is 272.80 / 225.68 ps at the slow corner. clk_bt and
clk_cfg are the same as in func mode.

6.3 Constraints at the top
--------------------------

A top that times btrx through the model must constrain it as follows.
scripts/readback_model.tcl derives the top SDC from btrx_<mode>.sdc by these
rules and nothing else.

1. Read the kit's Liberty for both analyses, the late model with
   ``read_liberty -max`` and the early model with ``read_liberty -min``.
2. Keep the port clocks with their uncertainty, the port loads and drivers,
   the case analysis and the exceptions on ports. Leave out clk_d2, clk_d4
   and every command that names them.
3. Give each budget that counts from a register inside the block twice, from
   the model's clock pin (``-reference_pin u_btrx/<clock>``). An input delay
   B becomes ``-max`` B + max_clock_tree_path and ``-min`` B +
   min_clock_tree_path. An output delay B becomes ``-max`` B -
   max_clock_tree_path and ``-min`` B - min_clock_tree_path.
4. An output under a maximum delay (scan_out) keeps its ``-max`` budget
   unchanged. OpenSTA times a maximum delay to an output from the clock edge
   and ignores the output delay's reference pin, in the block and at the top
   alike.
5. Derate the top's own cells and wires with the block's 5% (early 0.95,
   late 1.05, on cell and net delays), and exempt the model's cell with
   ``set_timing_derate -early 1.0 -late 1.0 -cell_delay [get_lib_cells */btrx]``,
   whose arcs carry the derate already.

6.4 Arcs by port
----------------

The table gives what each port carries, which is the same at every corner.

===========================================  ===============================================================
Ports                                        Arcs
===========================================  ===============================================================
clk_adc, clk_cfg, clk_bt                     minimum and maximum clock tree path (section 6.2)
adc_i, adc_q, adc_valid                      setup and hold to clk_adc
hop_strobe, hop_channel                      setup and hold to clk_bt
axi_* inputs                                 setup and hold to clk_cfg, none on the unread axi_awaddr[1:0]
                                             and axi_araddr[1:0]
rst_adc_n, rst_cfg_n, rst_bt_n               setup to their own clock, no hold
mdm_valid, mdm_i, mdm_q                      clock to output from clk_bt
axi_* outputs                                clock to output from clk_cfg
axi_awready, axi_wready, axi_bvalid,         also combinational from rst_cfg_n
axi_arready, axi_rvalid
scan_in, func mode                           setup and hold on scan_in[4] and [5] to clk_adc, [6] to clk_cfg
                                             and [7] to clk_bt, and none on the others, whose chains begin
                                             at a clk_d2 or clk_d4 register
scan_out, func mode                          clock to output on scan_out[3], [4], [6] and [7] only, for the
                                             same reason
scan_in, shift mode                          setup and hold on every bit to its chain's shift clock: [0] to
                                             [5] to clk_adc, [6] to clk_cfg, [7] to clk_bt
scan_out, shift mode                         clock to output on every bit from its chain's shift clock
test_mode, scan_en                           none, held at 0 in func and at 1 in shift
===========================================  ===============================================================

6.5 Limits of the model
-----------------------

The model holds where the top meets the assumptions below.

- The top drives each port with BUFx2_ASAP7_75t_R, for which the arcs are
  written (section 6.1). Another driver is timed into the model's pin
  capacitance, lumped, without the port net's wire behind the pin, and a
  slower edge at a clock port slows the first stages of the tree, which the
  scalar arcs do not follow.
- The model's arcs carry the block's 5% derate. A top that runs another
  derate applies it to its own cells only.
- The func models hold test_mode and scan_en at 0 and the shift models at 1.
  There is no model for capture.
- write_timing_model writes arcs only to clocks that enter at a port, so a
  path from a port to a clk_d2 or clk_d4 register, or from one to a port, has
  no arc. In func mode these are the scan ports named in section 6.4, which
  the block bounds by maximum delays of its own.
- Every arc that passes through a macro rests on the macros' typical-only
  views, which stand in for every corner with a 10% derate, so it is an
  estimate.

6.6 Read-back
-------------

``make views-readback`` times each model in a top of one btrx instance,
constrained as in section 6.3, and compares the worst setup and hold slack
of each port group, and of each port, with the block's own session on the
routed database with the same SPEF. The model's slack must lie within 20 ps
of the block's and never more than 5 ps above it. The table gives the
range of differences per mode and corner for run 14's block with the views
of commit 435b0d3, the model's slack less the block's.

=====  =======  =======================  ==============================  =======
Mode   Corner   Port groups (ps)         Ports (ps)                      Verdict
=====  =======  =======================  ==============================  =======
func   slow     -2.05 to +0.74           up to +2.65 (adc_i[0] hold)     pass
func   typical  -1.31 to +0.54           up to +1.71 (adc_i[0] hold)     pass
func   fast     -0.97 to +0.42           up to +1.21 (adc_i[0] hold)     pass
shift  slow     0.00 to +0.74            up to +2.56 (scan_in[0] hold)   pass
shift  typical  0.00 to +0.58            up to +1.65 (scan_in[0] hold)   pass
shift  fast     0.00 to +0.49            up to +1.26 (scan_in[0] hold)   pass
=====  =======  =======================  ==============================  =======

Every port group and every port is within the tolerances. The input groups
read the block's slack to 0.01 ps, except hop_in setup, which reads 0.97 to
2.05 ps less, and the output groups read up to 0.74 ps more. Why single
ports such as adc_i[0] read up to 2.65 ps more hold slack than the block,
while their groups read the same, was not traced.

7 Test
======

The block has eight scan chains of SDFH flip-flops, stitched by location at
global placement. In shift mode all three clock ports run at 100 MHz from
the tester, unrelated to each other, and no chain crosses between them.
test_mode opens both divider gates, so the clk_d2 and clk_d4 registers shift
on clk_adc, and holds every reset synchronizer output released. scan_en
selects the scan input of every flip-flop. The 38 synchronizer stages have
scan input and enable tied low and are in no chain. SDFH has only an inverted
output, so a chain of odd length delivers its input inverted. The table gives
the 5,325 chained flip-flops of the final netlist as ``make scan-shift``
traced them, and every chain shifted as traced.

=======  ===================  =====================  ========  ==============
Chain    Ports                Shift clock            Flops     scan_out
=======  ===================  =====================  ========  ==============
0, 1     scan_in[0] and [1],  clk_adc                861 each  inverted
         scan_out[0] and [1]
2        scan_in[2],          clk_adc                862       true
         scan_out[2]
3, 4     scan_in[3] and [4],  clk_adc                861 each  inverted
         scan_out[3] and [4]
5        scan_in[5],          clk_adc                862       true
         scan_out[5]
6        scan_in[6],          clk_cfg                96        true
         scan_out[6]
7        scan_in[7],          clk_bt                 61        inverted
         scan_out[7]
=======  ===================  =====================  ========  ==============

The chip must hold test_mode and scan_en at 0 in functional operation and
at 1 during shift. Capture with test_mode 1 and scan_en 0 has no SDC and was
not timed or simulated.

8 Known limits
==============

8.1 Not covered by sign-off
---------------------------

The table lists what the sign-off of run 14's layout did not cover.

==================================  ===============================================================
Item                                State
==================================  ===============================================================
DRC                                 the deck ran on 87 of the die's 435 windows, and 76,819 markers
                                    in 18 rules that stock blocks also break were not judged
Antenna                             not checked, since the kit has no antenna rules
LVS                                 the kit has no LVS deck, so the GDS metal was traced to the
                                    cells' pins and no device was extracted
Macros                              typical-only views, taken as black boxes by DRC and LVS, so
                                    every timing, power and IR figure through them is an estimate
Power activity                      from a run without cell delays, so without glitch power
Timing model                        no model for capture, and no arc to the registers of the
                                    divided clocks (section 6.5)
Capture mode, ATPG                  no SDC and no patterns, the scan test shifts only
Top level                           the abstract was placed and its 196 signal pins routed in an
                                    empty top (section 8.2), while the supply connection and flat
                                    timing at a top were not tried
==================================  ===============================================================

8.2 Views against the block
---------------------------

Each view of run 15 was read back with the tool an integrator would use
(``make views-readback``). The abstract placed in an empty top, and the
detailed router reached all 196 signal pins with no violation, although
global routing found 44 congested cells, all on the abstract's edge. Each
corner's SPEF, read into btrx.v alone, annotates all 110,160 nets that have a
driver and a load. The kit has one extraction rule set, so the three SPEF
files hold the same parasitics and differ only in their date line.
The table lists where a view differs from the block's own figures.

==============================  ===============================================================
View                            Difference from the block
==============================  ===============================================================
Timing model                    within the tolerances of section 6.6 at every port group and
                                every port, in both modes and at all three corners, for a top
                                that drives the ports with BUFx2_ASAP7_75t_R (section 6.5)
GDS                             the 17 macro instances reference three cells that the file
                                does not define, since the kit has no layout for them, so the
                                chip's stream-out must supply the SRAM layouts
Not read back                   the clock reports
==============================  ===============================================================

8.3 Open items
--------------

The project's open items are listed below.

======================================  ==============================================================
Item                                    State
======================================  ==============================================================
Hold at the fast corner                 at least 12 ps at every timed macro input, from the flow's own
                                        hold margin at the macro inputs (flow/macro_hold.sdc), with
                                        15.48 ps at the worst in both modes (``make macro-hold``). The
                                        margin covers the macros' typical-only views and flat timing
                                        at a top, where no flat timing was run
Shift-mode and scan port budgets        none in the locked limits, so shift.sdc bounds each such port
                                        with a maximum delay and a written reason (section 5.3)
Routing memory                          detailed routing needs about 35 GB, so a routing run needs the
                                        machine to itself
Derivative clock margin                 clk_d4 with its 19 macros spans 76.3 ps against 80 ps at the
                                        slow corner after ECO 2 (section 9.6)
======================================  ==============================================================

9 Derivative btrx40
===================

9.1 Choosing a product
----------------------

btrx40 has the block's ports, port budgets, clocks, modes, resets, SDC
exceptions and register map. It differs in its outline, pin positions,
macros, power and timing models, and in the table selects of the Interface
Specification, section 4.4. Both products describe a cell named ``btrx``,
which is the LEF macro, the Verilog module, the Liberty cell and the GDS top
cell in either set of views. A chip therefore instantiates exactly one
product and takes all of its views from that product's folder. The table
gives how each product is built and where its views are written.

=======  =======  ==========================  ====================  =====================================
Product  Release  Command                     Views                 Layout handed over
=======  =======  ==========================  ====================  =====================================
btrx     1.3      ``make signoff``            build/views/          run 14, with no ECO
btrx40   1.3      ``make signoff-btrx40``     build/btrx40/views/   run 14, with ECO 2 (section 9.6)
=======  =======  ==========================  ====================  =====================================

Each command builds its product from rtl/ in its own build folder, from
synthesis to GDS, the derivative with five slices and ECO 2 on its finished
layout. It then writes the views,
runs the unit benches, the project's own checks with each of them on its
broken input and the read-back of section 6.6, and signs the layout off
under the product's own locked limits. The views carry the product's name in
their file names, as the table lists.

===================  ==================================  ====================================
View                 btrx, build/views/                  btrx40, build/btrx40/views/
===================  ==================================  ====================================
abstract             btrx.lef                            btrx40.lef
netlist              btrx.v                              btrx40.v
layout               btrx.gds                            btrx40.gds
parasitics           btrx_<corner>.spef                  btrx40_<corner>.spef
func models          btrx_<corner>.lib,                  btrx40_<corner>.lib,
                     btrx_<corner>_early.lib             btrx40_<corner>_early.lib
shift models         btrx_shift_<corner>.lib,            btrx40_shift_<corner>.lib,
                     btrx_shift_<corner>_early.lib       btrx40_shift_<corner>_early.lib
constraints          btrx_<mode>.sdc                     btrx40_<mode>.sdc
clock reports        btrx_clocks_<corner>_<mode>.rpt     btrx40_clocks_<corner>_<mode>.rpt
===================  ==================================  ====================================

Here <corner> is slow, typ or fast and <mode> is func or shift. The Liberty
library names carry the file name (btrx40_slow, for example), while the cell
in every model is ``btrx``. The constraints of section 6.3 apply unchanged,
with btrx40_<mode>.sdc in place of btrx_<mode>.sdc.

9.2 Outline and abstract
------------------------

The derivative is a 292.68 x 146.34 um rectangle with its northeast quarter
(146.34 x 73.17 um, x above 146.34 um and y above 73.17 um) left out, an
area of 32,123.1 um2. The core is the L inset by 0.54 um (31,650.1 um2). The
Block Specification, section 7, derives the outline, which is held fixed in
the derivative's flow settings. btrx40.lef declares SIZE 292.68 BY 146.34,
and its obstructions are the two rectangles (0, 0) to (292.68, 73.17) and
(0, 73.17) to (146.34, 146.34) on the same layers as the block's. As in the
block (section 1.3), the notch is free at every layer and the obstructions
cover the pin shapes.

9.3 Pins
--------

The pins keep the block's edges, layers, shapes, counts and order (section
1.2), and move with the wider outline. The table gives the spans read from
btrx40.lef of run 14, which are those that the floorplan rule of the Block
Specification, section 7, yields for the derivative.

===============  ==========================  =====  =====  ===========================
Interface        Edge                        Layer  Pins   Span along the edge (um)
===============  ==========================  =====  =====  ===========================
Converter        notch, east-facing          M4     27     y 75.5 to 144.0 at x 146.34
Hop and modem    west                        M4     43     y 75.0 to 144.5
AXI4-Lite        south                       M5     108    x 74.8 to 217.8
Test             south                       M5     18     x 222.5 to 289.7
===============  ==========================  =====  =====  ===========================

The M9 supply straps keep the width, pitch and offsets of section 2.2, so
the wider die holds 27 of each supply, with their left edges at
x = 7.84 + 10.8 k um for VDD and x = 2.44 + 10.8 k um for VSS (k = 0 to 26).
The straps west of x = 146.34 um (13 of VDD, 14 of VSS) run from y = 0.531
to 145.809 um, and those east of it (14 of VDD, 13 of VSS) from y = 0.531 to
72.17 um, below the notch.

9.4 Macros
----------

The derivative has 19 macro instances, the block's 17 and a fifth
channel-filter pair, u_chf.g_slice[4].u_slice.u_hist.u_ram
(fakeregfile_32x46) and u_chf.g_slice[4].u_slice.u_coef.u_ram
(fakeram7_64x21). The five channel-filter columns stand along the notch's
south edge between the tuning macro and the east edge, about 28.7 um apart.
As in the block, btrx40.gds references the three macro cells without
defining them, so the chip's stream-out must supply the SRAM layouts for all
19 instances. clk_d4 reaches 19 macros in place of 17.

9.5 Power and IR drop
---------------------

The locked limits add 1.5 mW to the typical-view power of every macro in the
sign-off's IR analysis. This gives 28.5 mW for the derivative's 19 macros,
against the block's 25.5 mW in section 2.4. The derivative's total power,
measured by the sign-off command on its layout of run 15 at the workload,
is 65.01 mW at TT (estimate). Its worst static drop is 1.49% (10.4 mV) on VDD
at u_chf.g_slice[0].u_slice.u_coef.u_ram and 1.00% (6.98 mV) on VSS at
u_chf.g_slice[4].u_slice.u_hist.u_ram, which leaves 1.51% of the 3% limit on
VDD for the chip (estimates). The block's IR figures of section 2.3 must not
be used for the derivative.

9.6 Clocks, timing and own checks
---------------------------------

The derivative has the clock ports, uncertainties, divided clocks, port
budgets, constraint files and exceptions of sections 3.1, 3.2 and 5, and its
timing models have the arcs by port and the limits of sections 6.4 and 6.5. In
func mode its scan arcs are on scan_in[4], [6] and [7] and on scan_out[3], [6]
and [7] only, since its chains begin and end at other registers than the
block's. Its flow reads the hold margin at the macro inputs of section 8.3.
The floorplan stage swaps 5,451 flip-flops for scan flip-flops, 38 of them
synchronizer stages that stay out of the chains, and global placement stitched
the other 5,413 into six chains of 876 on clk_adc, one of 96 on clk_cfg and
one of 61 on clk_bt.

ECO 2 (eco/eco2.tcl) resizes the clock buffers of the two dec4 history
macros, u_dec4.u_hist_even.u_ram and u_dec4.u_hist_odd.u_ram, from BUFx8 to
BUFx12f on the finished layout and routes their nets again. Each buffer
drives both clock pins of its register file at the end of a long tap, and as
a BUFx8 it put the two macro clocks 30 ps after the latest clk_d4
flip-flop. The table gives the insertion delay of the derivative's layout
with ECO 2 in func mode, from its clock reports
(build/btrx40/views/btrx40_clocks_{slow,typ,fast}_func.rpt), as in section
3.3.

=========  ================  ======  ================  ================  ================
Port       Sinks             Count   Slow (ps)         Typical (ps)      Fast (ps)
=========  ================  ======  ================  ================  ================
clk_adc    clk_adc flops     982     280.1 to 296.6    200.6 to 217.7    156.8 to 174.5
clk_adc    clk_d2 flops      278     328.0 to 333.2    238.2 to 243.4    188.3 to 193.6
clk_adc    clk_d4 flops      4,024   289.0 to 348.1    210.3 to 266.1    167.9 to 225.0
clk_adc    clk_d4 macros     19      319.2 to 365.3    231.6 to 277.3    184.0 to 229.2
clk_cfg    clk_cfg flops     108     98.9 to 105.0     70.1 to 75.8      54.2 to 60.0
clk_bt     clk_bt flops      82      138.1 to 157.9    97.8 to 117.8     75.9 to 96.2
=========  ================  ======  ================  ================  ================

In shift mode clk_adc reaches 5,284 flip-flops (280.0 to 348.1, 200.6 to 266.1
and 156.8 to 225.0 ps) and the 19 macros as in func mode. With its macros
clk_d4 spans 76.3 ps at the slow corner (289.0 to 365.3 ps), against the
limit of 80 ps. The latest macro clock is that of chf slice 3's history
macro. Every skew and insertion limit is met.

The table gives the derivative's other figures, read from its route log of
run 14 and its views of run 15.

===========================================  ========================================================  =======
Figure                                       btrx40, runs 14 and 15                                    Section
===========================================  ========================================================  =======
signal wire and vias                         519,398 um and 1,131,884 vias, with 137,206 um on M2,     2.1
                                             203,968 on M3, 115,186 on M4, 33,283 on M5, 28,182 on
                                             M6, 1,572 on M7 and none above, no routing violation
                                             and no antenna violation
reference pins of the port budgets, func     ``u_mixer.g_rotate[5].y[5]$_SDFF_PP0_/CLK`` (clk_adc),    5.1
                                             ``u_rstgen.cfg_count[0]$_DFFE_PN0N_/CLK`` (clk_cfg),
                                             ``u_rstgen.bt_pending$_DFF_P_/CLK`` (clk_bt)
reference pin of clk_adc, shift              ``u_lms.acc_i[6]$_DFFE_PP_/CLK``                          5.1
port transitions at the slow corner          91.5 ps at clk_adc, 104.7 ps at clk_bt, 57.0 ps at        6.1
                                             clk_cfg, 31 to 41 ps at the converter inputs
reference arrival, late / early, func,       clk_adc 246.85 / 209.65, 182.69 / 155.15,                 6.2
slow, typical and fast (ps)                  147.05 / 125.60. clk_bt 102.15 / 84.06, 78.80 / 64.97,
                                             66.23 / 54.80. clk_cfg 76.41 / 61.95, 56.40 / 46.03,
                                             45.42 / 37.41
reference arrival of clk_adc, shift, slow    271.76 / 225.75 ps                                        6.2
===========================================  ========================================================  =======

The table gives the figures of the derivative's own checks and sign-off of
run 15 that the block's sections give for the block.

=========================================================  ======================================  =======
Figure                                                     btrx40, run 15                          Section
=========================================================  ======================================  =======
minimum pulse width slack, func, slow                      +408.7 ps                               3.2
distance of the port registers from their mean, slow       5.1 ps (clk_adc), 2.7 ps (clk_cfg),     3.4
                                                           5.8 ps (clk_bt)
scan chains as traced and shifted by ``make scan-shift``   six of 876 on clk_adc, 96 on clk_cfg,   7
                                                           61 on clk_bt, all shift
hold slack at the macro inputs at the fast corner          +17.34 ps at the worst of 1,028 timed   8.3
                                                           inputs, both modes (estimate)
SPEF annotation and GDS read-back                          116,674 of 116,674 nets annotated;      8.2
                                                           GDS and abstract read back
model read-back against the layout                         port groups at -2.24 to +0.70 ps,       6.6
                                                           ports at most +2.61 ps (adc_i[0]
                                                           hold, func, slow), both modes, every
                                                           corner (pass)
=========================================================  ======================================  =======

The outline is sized from the first synthesis of trial 13.1 and held fixed
(Block Specification, section 7): that netlist fills 53.8% of the core, and
54.2% one grid step narrower. Run 14's netlist fills 53.2% of it.
