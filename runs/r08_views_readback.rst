.. ===========================================================================
.. r08_views_readback.rst  hand-off views read back as an integrator would
.. ===========================================================================

=====================================
Run 08: Hand-off Views Read Back
=====================================

1 Run
=====

The hand-off views of btrx were read back once each with the tool that a
top-level integrator would use, by `make views-readback` (flow/readback.mk).
The views in build/views/ were written by `make views` of this checkout at
commit 2fe44de, from run 06's layout (build/flow/results/final.odb and
final.gds). flow/views.tcl is the same there as in run 06. No view was
rebuilt by the read-back, which reads them as they stand and lists none of
them as a make prerequisite. The whole target took 5 min 58 s, with every
session on at most 4 threads and the block sessions at 1.7 GB each.

The table gives each view, the tool that read it and the result.

==================  ==========================================  ==================================
View                Tool and script                             Result
==================  ==========================================  ==================================
btrx.lef, btrx.v    openroad, scripts/readback_abstract.tcl     PASS
btrx_<corner>.lib,  sta, scripts/readback_model.tcl, and        12 of 30 port-group slacks
btrx_func.sdc       openroad on final.odb with                  beyond the tolerance (section 3)
                    btrx_<corner>.spef,
                    scripts/readback_block.tcl
btrx.gds            KLayout 0.30.8 (Python module),             PASS, with the 17 macros as black
                    scripts/readback_gds.py                     boxes that the GDS does not define
==================  ==========================================  ==================================

`make views-readback` therefore exits with an error, on the timing model
alone. Every session's log,
the top SDC that was derived for each corner, the worst path of each port
group in both sessions and the table of slacks are in build/readback/.

2 Abstract
==========

OpenROAD read the kit's technology and cell LEFs, the macros' LEFs and
btrx.lef, linked a top netlist of one btrx instance generated from btrx.v's
module header (scripts/readback_wrapper.py), and placed the abstract FIRM in
a top 21.6 um larger on every side. The die is taken from the DIEAREA
polygon of the signed-off DEF.

.. code-block:: text

   PASS abstract size 282.96 x 141.48 um, equal to the block's die
   PASS abstract class BLOCK
   PASS abstract pins: 196 signal pins, equal in name and direction to the 196 port bits of btrx.v
   PASS abstract supply pins VDD and VSS
   PASS abstract pin shapes all lie on the L
   PASS abstract obstructions on 20 layers leave the notch free
   PASS abstract placed FIRM at 21.60 21.60 304.56 163.08 in a top of 326.16 x 184.68 um
   INFO global route over the top: 44 congested cells, all on the abstract's edge
   PASS detailed route over the top: 196 nets to the abstract's pins, 0 violations

Each of the 196 ports was joined to a top port placed by place_pins. Global
routing ended with 44 congested cells (a total overflow of 175), all in the
column of routing cells just inside the notch's east-facing edge, where the
converter pins sit. Each pin is 0.192 um deep and lies inside the
obstruction, so the routing cell that holds it has no capacity. The detailed router reached every pin
and finished with no violation, in under 1.5 minutes.

write_abstract_lef covers the pins with the obstructions. A trial abstract
with each pin shape, grown by one pitch of its layer, cut out of the
obstruction on its layer (commit 1c7fb3c, reverted in 2fe44de) did worse.
OpenROAD's pin_access on one instance in an empty die, placed on every
layer's track grid, found no access point for adc_i[0] with the cut-outs,
and 658 planar access points with none missing on the abstract as written:

.. code-block:: text

   cut-outs:  [ERROR DRT-0073] No access point for u_btrx/adc_i[0] (btrx).
   as built:  #macroValidPlanarAp    = 658
              #macroNoAp             = 0

3 Timing model
==============

Each corner's model was timed in sta in a top of one btrx instance, with
the kit's Liberty of that corner. The top SDC was derived from
btrx_func.sdc as an integrator would write it. The port clocks, the port
loads and driving cells (BUFx2_ASAP7_75t_R), the case analysis and the
exceptions on ports were kept. The divided clocks and the crossings between
clocks inside the block were left out, and so were the derates, because the
model's arcs were written with them and OpenSTA would derate those arcs a
second time. The port budgets in btrx_func.sdc count from a register inside
the block (-reference_pin). The model does not have that register, so each
budget was moved to the model's clock pin (u_btrx/clk_adc, clk_bt, clk_cfg)
and increased by the midpoint of the model's min_clock_tree_path and
max_clock_tree_path, which stands for the mean arrival that the interface
specification counts from. At SS these midpoints are 213.12 ps (clk_adc),
82.89 ps (clk_bt) and 53.94 ps (clk_cfg).

The block's own session read final.odb, btrx_<corner>.spef, the kit's
Liberty of the corner with the macros' views, constraints/func.sdc and
set_propagated_clock. Both sessions report the worst setup and hold slack
of each port group through the same procedure (scripts/readback_groups.tcl).

The tolerance is 20 ps. The model's arcs are scalar and were written with
an ideal edge at every port, while both sessions drive the ports through
BUFx2, so the first stage behind a port sees a slower edge than the model
assumed. At the clock ports that is worth about 17 ps at SS (section 4).
The table gives both sessions' slacks. The difference is the model's slack
less the block's.

======  =========  =====  ==========  ===========  ===============  =======
Corner  Ports      Check  View (ps)   Block (ps)   Difference (ps)  Verdict
======  =========  =====  ==========  ===========  ===============  =======
SS      adc in     setup  181.45      126.08       +55.37           FAIL
SS      adc in     hold   535.38      496.75       +38.63           FAIL
SS      hop in     setup  3,683.44    3,635.32     +48.12           FAIL
SS      hop in     hold   3,592.63    3,579.44     +13.19           PASS
SS      mdm out    setup  3,507.32    3,501.63     +5.69            PASS
SS      mdm out    hold   4,010.28    3,993.35     +16.93           PASS
SS      axi in     setup  438.31      389.06       +49.25           FAIL
SS      axi in     hold   887.36      878.23       +9.13            PASS
SS      axi out    setup  689.28      677.41       +11.87           PASS
SS      axi out    hold   963.91      948.00       +15.91           PASS
TT      adc in     setup  283.31      244.56       +38.75           FAIL
TT      adc in     hold   496.45      467.45       +29.00           FAIL
TT      hop in     setup  3,799.29    3,766.25     +33.04           FAIL
TT      hop in     hold   3,567.19    3,556.66     +10.53           PASS
TT      mdm out    setup  3,559.14    3,556.11     +3.03            PASS
TT      mdm out    hold   3,976.36    3,964.75     +11.61           PASS
TT      axi in     setup  595.25      560.72       +34.53           FAIL
TT      axi in     hold   873.43      867.07       +6.36            PASS
TT      axi out    setup  776.79      768.54       +8.25            PASS
TT      axi out    hold   926.91      916.95       +9.96            PASS
FF      adc in     setup  336.13      307.51       +28.62           FAIL
FF      adc in     hold   473.32      449.43       +23.89           FAIL
FF      hop in     setup  3,860.15    3,835.18     +24.97           FAIL
FF      hop in     hold   3,554.20    3,544.61     +9.59            PASS
FF      mdm out    setup  3,589.61    3,587.66     +1.95            PASS
FF      mdm out    hold   3,955.56    3,946.66     +8.90            PASS
FF      axi in     setup  673.69      647.35       +26.34           FAIL
FF      axi in     hold   863.21      858.10       +5.11            PASS
FF      axi out    setup  826.83      820.79       +6.04            PASS
FF      axi out    hold   905.33      897.66       +7.67            PASS
======  =========  =====  ==========  ===========  ===============  =======

Every slack is positive in both sessions, and every difference has the
same sign: the model reads better than the block. The outputs agree within
17 ps. The input setup of all three interfaces and the converter's input
hold are beyond the tolerance at every corner, and the difference shrinks
from SS to FF with the clock insertion. None of the worst port paths passes
through a macro.

4 Why the inputs read better through the model
==============================================

The worst converter input at SS (adc_i[3] into u_adc_if.s_i[3]) shows the
causes. The block's session launches the input from the late arrival of
its reference register under the 5% derate, 290.98 ps, against a mean of
270.18 ps. The model session launches it from its clock pin, 39.27 ps
behind the top's BUFx2, plus the midpoint of 213.12 ps, which is 252.39 ps.
The 17.79 ps between the block's mean and the model's reference is the
first buffer of the clock tree, which the model measured with an ideal
edge:

.. code-block:: text

   block  11.63   91.73   41.44   41.44 ^ clk_adc (in)
   block   0.88   14.69   42.58   84.03 ^ clkbuf_pad_clk_adc_45441/Y (BUFx8_ASAP7_75t_L)
   block   0.91   10.62   25.11  109.21 ^ clkbuf_pad_clk_adc_35440/Y (BUFx8_ASAP7_75t_L)
   model  11.63   87.39   39.27   39.27 ^ clk_adc (in)
   model                 638.12  677.39 v input external delay

The 55.37 ps difference adds up as listed below.

=============================================================  ===========
Part                                                           Model gains
=============================================================  ===========
Derate on the block's reference register (290.98 - 270.18)     20.80 ps
Ideal clock edge of the model's insertion (270.18 - 252.39)    17.79 ps
Setup arc, 76.91 ps against 88.69 ps through the block         11.78 ps
Top driver without the early derate (39.27 - 35.07)            4.20 ps
Data port driver and wire (15.48 - 14.70)                      0.78 ps
=============================================================  ===========

The converter's input hold at SS differs by 38.63 ps, of which 32.00 ps lie
in the hold arc (109.37 ps in the model against 141.37 ps through the
block), about 18 ps of it from the same first clock buffer on the capture
side. The
budgets of the views' SDC count from registers that were chosen in the
constraints session, which reads no parasitics. On the routed block the
views' clk_adc register sits 4.5 ps (SS) before the mean, midway between its
early and late arrival, while the own session picks one within 0.01 ps.

5 GDS
=====

KLayout read btrx.gds, found btrx as the only top cell, the L on the
boundary layer 235/0 equal to the DEF's die polygon, no instance or shape
in the notch, and the 17 macro instances:

.. code-block:: text

   PASS gds bounding box 282.96 x 141.48 um, equal to the block's die
   PASS gds outline on 235/0: the L of 6 corners of the DEF's die
   PASS gds notch 141.48 x 70.74 um holds no instance and no shape
   PASS gds macros: 17 instances (5 fakeram7_128x64, 4 fakeram7_64x21, 8 fakeregfile_32x46)
   INFO gds black boxes: 3 macro cells without layout in the kit, used by 17 instances: fakeram7_128x64 fakeram7_64x21 fakeregfile_32x46
   PASS gds references: the other 194 cells used by btrx are defined and hold shapes

The kit has no GDS for these macros, and the merge is allowed to leave them
empty (GDS_ALLOW_EMPTY = fake.* in flow/config.mk). The 17 references
therefore point to cells that the file does not hold, and an integrator's
stream-out must supply the macros' layouts. The first read-back failed on
them. The check now names the kit's macro masters as black boxes and fails
on any other cell that is undefined or empty.

6 Broken inputs
===============

`make views-readback-bad` (1 min 35 s) derives a broken copy of three views
into build/readback/bad/ with tests/cases/bad_views.py, and each check
failed on it for the planted reason:

.. code-block:: text

   FAIL abstract size 283.07 x 141.48 um, the block's die is 282.96 x 141.48
   FAIL abstract pins: 1 ports of btrx.v have no pin: hop_strobe
   FAIL slow mdm_out setup view    3407.32  block    3501.63  difference   -94.31 ps, beyond 20 ps
   FAIL gds macros: 16 instances (4 fakeram7_128x64, 4 fakeram7_64x21, 8 fakeregfile_32x46), not 17
   views-readback-bad: every read-back check failed on its broken view

The model's mdm_valid arcs were moved 100 ps later, an arc that the
good model gives within the tolerance, and one fakeram7_128x64 instance was
removed from the GDS.

7 Gaps and what was not checked
===============================

- The timing model reads 25 to 55 ps better than the block at every
  interface's input setup, and 24 to 39 ps better at the converter's input
  hold (section 3). The model was written from an ideal edge at every port,
  and its scalar arcs cannot follow the slower edge that the top's driver
  gives, which is about 17 ps at the clock port at SS.
- The block's own timing counts each input budget from its reference
  register's late arrival under the 5% derate, which the model, counted
  from its insertion's midpoint, does not repeat (20.8 ps at SS).
- The views carry no mean clock arrival. The top SDC took the midpoint of
  the model's earliest and latest insertion, 17.8 ps (SS) below the block's
  mean as the own session measures it.
- The reference registers in btrx_func.sdc were chosen without parasitics.
  The clk_adc one arrives 4.5 ps before the routed block's mean at SS.
- At the top, the derates were left out, since OpenSTA would apply them to
  the model's arcs a second time. The top's port drivers therefore go
  without derate (4.2 ps at SS on clk_adc).
- btrx.gds references the 17 macros but does not define them.
- Global routing over the abstract congests the routing cells along its
  edge, since its pins lie inside the obstruction. Only the detailed route
  of 196 nets in an empty top was run, with no other top-level logic.
- The shift-mode SDC (btrx_shift.sdc), the SPEF as a view of its own and
  the clock reports were not read back. Hold of the scan ports was not
  compared.
