.. ===========================================================================
.. integration.rst  PHONOLITE-BTRX placement, connection and timing in a chip
.. ===========================================================================

================================
PHONOLITE-BTRX Integration Notes
================================

btrx is the Bluetooth EDR channel-extraction receiver of the combo chip, one
flat ASAP7 block with 17 SRAM macros. It is handed over as release 1.2, with
its views in build/views/. Release 1.2 is ECO 1 on the layout of releases 1.0
and 1.1, which is that of run 06 (Run 06: Synthesis to GDS with the Run 05
Fixes), rebuilt byte for byte by every clean build since. ECO 1 refuses hop
strobes for channels 79 to 127 (interface specification, section 3) and
raises the hold slack at every macro input to at least 12 ps at the fast
corner (Run 12: Release 1.2, ECO 1 on the Signed-Off Layout). It adds 20
cells and reroutes 66 nets, and moves, resizes or removes no other cell, so
the outline, pins, macros, grid and clock tree below are those of run 06, and
the views are written from the ECO's layout. Figures of sections 1 to 5 and 7
come from the whole sign-off command on the layout of run 06 at commit
2fe44de (Run 09: Closure Under the Frozen Limits, section 7), and clock
figures from ``make clock-report`` on the same layout; run 12's record gives
the ECO layout's figures beside them. Every figure that rests on the macros'
typical-only views is an estimate.

The same sources also build the 40-tap derivative btrx40, handed over as
release 1.3 with a fifth channel-filter slice and 19 macros. A chip takes
one of the two products. Sections 1 to 8 give the block, and section 9 gives
how to pick a product and what differs in the derivative.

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
and OpenROAD's pin access reached each of them from outside the block
through the obstructions (run 08). A trial abstract with the pins cut out of
the obstructions lost the access point of adc_i[0], so none are cut. A
placer that keeps other instances out of the whole SIZE rectangle will not
use the notch.

2 Routing and power
===================

2.1 Layers
----------

Signals are routed on M1 to M7, and the locked limits make M7 the top signal
layer. Sign-off found no net above M7 and no routing violation. M8 and M9
carry only the power mesh. The top routes nothing over the L on any layer,
since the abstract obstructs all of them, and it may use the notch freely.
The table gives the use of each layer and the signal wire on it (sign-off,
492,043 um and 1,073,351 vias in all).

=====  ===============================================================  ==================
Layer  Use in the block                                                 Signal wire (um)
=====  ===============================================================  ==================
M1     cell pins, standard-cell rails                                   0
M2     standard-cell rails, signals                                     130,864
M3     signals                                                          193,252
M4     signals, signal pins, macro pins                                 109,955
M5     signals, AXI and test pins, macro grid straps                    29,167
M6     signals, macro grid straps                                       26,144
M7     signals, power straps 0.544 um wide, 5.4 um pitch a supply       2,661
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

The sign-off power is 59.57 mW, an estimate. It was computed at the typical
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
combinational cells              7.4
sequential cells                 3.8
clock network                    2.7
total, leakage 2.4 of it         59.57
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
corner is +405.3 ps. The divided clocks keep running while rst_adc_n is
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
clk_adc    clk_adc flops     982     280.9 to 303.9    201.5 to 223.9    157.6 to 180.2
clk_adc    clk_d2 flops      278     326.5 to 331.6    237.0 to 242.0    187.0 to 192.3
clk_adc    clk_d4 flops      3,916   280.8 to 347.2    204.3 to 265.2    162.7 to 221.7
clk_adc    clk_d4 macros     17      291.7 to 351.5    213.3 to 260.4    170.3 to 211.4
clk_cfg    clk_cfg flops     108     100.2 to 103.7    70.5 to 74.0      54.1 to 57.8
clk_bt     clk_bt flops      82      153.7 to 161.0    109.1 to 117.3    85.1 to 93.9
=========  ================  ======  ================  ================  ================

In shift mode clk_adc clocks the clk_d2 and clk_d4 registers and the macros
through the opened divider gates. The table gives its insertion delay there
from the shift-mode clock reports
(build/views/btrx_clocks_{slow,typ,fast}_shift.rpt). clk_cfg and clk_bt are
the same as in func mode.

=========  ==============================  ======  ================  ================  ================
Port       Sinks                           Count   Slow (ps)         Typical (ps)      Fast (ps)
=========  ==============================  ======  ================  ================  ================
clk_adc    clk_adc, clk_d2, clk_d4 flops   5,176   280.8 to 347.2    201.5 to 265.2    157.6 to 221.7
clk_adc    macros                          17      291.7 to 351.5    213.3 to 260.4    170.3 to 211.4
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
clk_adc    270.2 / 196.1 / 155.5            25               8.1 ps (limit 47.1)
clk_d2     307.2 / 223.8 / 177.5            none             -
clk_d4     286.7 / 212.9 / 173.3            none             -
clk_cfg    93.7 / 66.7 / 51.9               78               1.7 ps (limit 94.1)
clk_bt     146.3 / 105.5 / 83.4             51               3.2 ps (limit 390.6)
=========  ===============================  ===============  ==========================

In shift mode, where clk_adc clocks the clk_d2 and clk_d4 registers too,
sign-off measured the clk_adc mean at 284.7 / 210.3 / 170.1 ps, and clk_cfg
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
rst_bt_n     4 clk_bt (31.25 ns)   16 clk_bt cycles after release       hop slots and FIFO read side reset, mdm_valid
                                                                        low, FIFO emptied and outputs dropped by the
                                                                        clk_d4 side until the read side has restarted
rst_cfg_n    4 clk_cfg (7.53 ns)   32 clk_cfg cycles after release      AXI slave idle, any access in flight abandoned
                                                                        without a response, ready and valid outputs
                                                                        low from the assertion on
===========  ====================  ===================================  =================================================

All three clocks must run while any reset is asserted. The resets may be
asserted and released in any order and at any time relative to each other, and
a lone reset neither invents nor drops a retune, nor makes the FIFO send a
stale or repeated word (Block Specification, section 3.3). Software must wait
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
``u_mixer.g_rotate[6].y[7]$_SDFF_PP0_/CLK`` for clk_adc,
``u_axi_regs.req_wdata[23]$_SDFFCE_PP0P_/CLK`` for clk_cfg and
``u_retune.u_capture.drop_toggle$_SDFFE_PP0P_/CLK`` for clk_bt. In shift mode
clk_adc counts from ``u_hb3.delay_q[103]$_SDFF_PP0_/CLK``. The
resets, scan_in and scan_out have no budget and are bounded by the exceptions
of section 5.3. test_mode and scan_en are held constant in each mode.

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

Each session reads the corner's SPEF and then the mode's SDC, in which the
port driver and the port load are replaced. Every input is given the
transition that BUFx2_ASAP7_75t_R produces into that port's own load and
4 fF at the corner (build/views/work/port_transitions_<corner>.tcl), and no
load is put on any pin. The arcs therefore hold no driver delay, the pin
capacitances are the block's own, and the top adds its driver and its load.
At the slow corner this transition is 91.7 ps at clk_adc, 121.4 ps at clk_bt,
62.3 ps at clk_cfg and 32 to 41 ps at the converter inputs.

write_timing_model sets the SDC's derates aside, so the tool's arcs are
nominal. The session therefore times every port again, once with the
block's derates (5% on cells and wires, 10% on the macros) and once without.
scripts/model_views.py checks the second measurement against the tool's
arcs, and every setup, hold and clock-to-output arc must agree within
0.05 ps. It then writes both models from the first measurement. The table
gives what each arc holds.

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
late arrival, measured from the clock pin with the derates, as its minimum
and maximum clock tree path. These are therefore not the earliest and latest
sinks of the tree, which section 3.3 gives. The table gives the values of
the func models, with the late arrival first.

=========  ==================  ==================  ==================
Clock      Slow (ps)           Typical (ps)        Fast (ps)
=========  ==================  ==================  ==================
clk_adc    250.77 / 215.29     186.26 / 159.19     150.01 / 129.11
clk_bt     108.34 / 92.66      83.51 / 70.45       70.56 / 59.52
clk_cfg    74.58 / 62.01       54.85 / 46.01       43.97 / 37.06
=========  ==================  ==================  ==================

In the shift models clk_adc also reaches the clk_d2 and clk_d4 registers, and
its reference arrival is 268.85 / 225.76 ps at the slow corner. clk_bt and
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
scan_in, func mode                           setup and hold on scan_in[4], [6] and [7], to clk_adc, clk_cfg
                                             and clk_bt, and none on the others, whose chains begin at a
                                             clk_d2 or clk_d4 register
scan_out, func mode                          clock to output on scan_out[3], [6] and [7] only, for the same
                                             reason
scan_in, shift mode                          setup and hold on every bit to its chain's shift clock: [0] to
                                             [5] to clk_adc, [6] to clk_cfg, [7] to clk_bt
scan_out, shift mode                         clock to output on every bit from its chain's shift clock
test_mode, scan_en                           none, held at 0 in func and at 1 in shift
===========================================  ===============================================================

6.5 Limits of the model
-----------------------

The model holds where the top meets the assumptions below.

- The top drives each port about as BUFx2_ASAP7_75t_R does. A slower edge at
  a clock port slows the first stages of the tree, which the scalar arcs do
  not follow.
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
largest difference per mode and corner from run 11, the model's slack less
the block's.

=====  =======  =======================  ===========================  =======
Mode   Corner   Port groups (ps)         Ports (ps)                   Verdict
=====  =======  =======================  ===========================  =======
func   slow     +0.35 to +2.96           up to +3.12 (adc_i[5] hold)  pass
func   typical  +0.21 to +1.77           up to +1.81                  pass
func   fast     +0.09 to +1.19           up to +1.22                  pass
shift  slow     +0.02 to +2.14           up to +3.17 (scan_in[3]      pass
                                         hold)
shift  typical  -0.29 to +1.45           up to +1.71                  pass
shift  fast     -0.13 to +0.88           up to +1.32                  pass
=====  =======  =======================  ===========================  =======

The model reads at most 3.2 ps more slack than the block. At the worst
converter input at SS (adc_i[3] setup, +2.15 ps) the largest part is the top's
clock driver. The model gives each pin one capacitance, while the block's
early analysis loads the driver with its pins' smaller early capacitance
(10.82 fF against 11.63 fF at clk_adc), so the capturing edge reaches the
model 2.2 ps later than it reaches the block's tree. Run 08's models, written
from ideal port edges without derates, read up to 55.4 ps more.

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
the 5,305 chained flip-flops of the final netlist as ``make scan-shift``
traced them, and every chain shifted as traced.

=======  ===================  =====================  ========  ==============
Chain    Ports                Shift clock            Flops     scan_out
=======  ===================  =====================  ========  ==============
0 to 5   scan_in[0] to [5],   clk_adc                858 each  true
         scan_out[0] to [5]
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

The table lists what the sign-off of run 06's layout did not cover.

==================================  ===============================================================
Item                                State
==================================  ===============================================================
DRC                                 the deck ran on 87 of the die's 435 windows, and 76,258 markers
                                    in 19 rules that stock blocks also break were not judged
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
                                    empty top (run 08), while the supply connection and flat
                                    timing at a top were not tried
==================================  ===============================================================

8.2 Views against the block
---------------------------

Each view was read back with the tool an integrator would use, first in run
08, again in run 11 with the models of section 6, and in run 12 from the
ECO's layout, where the models read within +3.54 ps of the block at every
port. The abstract placed in an empty top, and the detailed router reached
all 196 signal pins with no violation, although global routing congests the
cells along the notch edge where the converter pins lie inside the
obstruction. Each corner's SPEF of the ECO's layout, read into btrx.v alone,
annotates all 110,220 nets that have a driver and a load.
The kit has one extraction rule set, so the three SPEF files hold the same
parasitics and differ only in their date line.
The table lists where a view differs from the block's own figures.

==============================  ===============================================================
View                            Difference from the block
==============================  ===============================================================
Timing model                    within the tolerances of section 6.6 at every port group and
                                every port, in both modes and at all three corners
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
Hold at the fast corner                 at least 12 ps at every macro input since ECO 1, a margin for
                                        the macros' typical-only views and for flat timing at a top,
                                        where no flat timing was run
Shift-mode and scan port budgets        none in the locked limits, so shift.sdc bounds each such port
                                        with a maximum delay and a written reason (section 5.3)
ECO stage                               eco/eco1.tcl keeps every wire but those of the nets that the
                                        change touches, yet the router still sweeps the whole block in
                                        its first iterations (about 30 GB), and about 50 spacing markers
                                        of kept clock-root wires stay in its own check (run 12)
Routing memory                          detailed routing needs about 35 GB, so a routing run needs the
                                        machine to itself
Derivative layout                       the figures of btrx40's layout listed in section 9.6 are not in
                                        this document, and the record of run 13 will give them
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
btrx     1.2      ``make signoff``            build/views/          ECO 1 on the layout of run 06
btrx40   1.3      ``make signoff-btrx40``     build/btrx40/views/   the derivative's finished layout,
                                                                    with no ECO
=======  =======  ==========================  ====================  =====================================

``make signoff`` builds and signs off the block's frozen layout and ECO 1's
layout and leaves the derivative alone. ``make signoff-btrx40`` builds the
derivative from the RTL of release 1.2 with five slices, writes its views,
runs the project's own checks and the read-back of section 6.6 on them, and
signs the layout off under its own locked limits. The views carry the
product's name in their file names, as the table lists.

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
1.2), and move with the wider outline. The table gives the spans that the
floorplan rule of the Block Specification, section 7, yields for the
derivative. They were derived from the rule and have not yet been read from
btrx40.lef.

===============  ==========================  =====  =====  ===========================
Interface        Edge                        Layer  Pins   Span along the edge (um)
===============  ==========================  =====  =====  ===========================
Converter        notch, east-facing          M4     27     y 75.5 to 144.0 at x 146.34
Hop and modem    west                        M4     43     y 75.0 to 144.5
AXI4-Lite        south                       M5     108    x 74.8 to 217.8
Test             south                       M5     18     x 222.5 to 289.7
===============  ==========================  =====  =====  ===========================

The M9 supply straps keep the width, pitch and offsets of section 2.2, so
the wider die holds more of them. Their number and lengths will be read from
btrx40.lef in run 13.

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
its workload current, its worst drop on each rail and the share of the 3%
limit left for the chip come from its own sign-off and are not yet known.
Both of the block's worst points lie at channel-filter macros south of the
notch, and the derivative places a fifth column in that region, so the
block's IR figures of section 2.3 must not be used for the derivative.

9.6 Clocks, timing and figures to come
--------------------------------------

The derivative has the clock ports, uncertainties, divided clocks, port
budgets, constraint files and exceptions of sections 3.1, 3.2 and 5, and its
timing models have the arcs by port and the limits of sections 6.4 and 6.5.
Its flow repairs hold with 12 ps more uncertainty at the macro clock pins,
so that the margin of at least 12 ps at every macro input at the fast corner
comes from the flow rather than from an ECO. ``make signoff-btrx40`` checks
that margin with ``make macro-hold``. The floorplan stage swaps 5,431
flip-flops for scan flip-flops, 38 of them synchronizer stages that stay out
of the chains, so 5,393 flip-flops are chained, against the block's 5,305
(section 7).

The figures of sections 1 to 8 that rest on the layout are the block's and
are not carried over to the derivative. The table lists them. The record of
run 13, the derivative's sign-off, will give each of them, and they are left
out of this document until then.

=========================================================  ================
Figure                                                     Section
=========================================================  ================
signal wire per layer and via count                        2.1
supply strap count and lengths                             2.2, 9.3
static IR drop per rail and the share left for the chip    2.3
power at the workload and its parts                        2.4
minimum pulse width slack of the divided clocks            3.2
insertion delay per sink group, func and shift             3.3
mean clock arrival and distance of the port registers      3.4
reference pins of the port budgets                         5.1
reference arrival in the timing models                     6.2
model read-back against the layout                         6.6
scan chain lengths                                         7
hold slack at the macro inputs at the fast corner          8.3
pin spans read from the abstract                           9.3
=========================================================  ================
