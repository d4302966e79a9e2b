.. ===========================================================================
.. r04_placement_closed.rst  placement after the two RTL timing fixes
.. ===========================================================================

====================================
Run 04: Placement With Setup Met
====================================

1 Run
=====

The RTL of commit e58d6f4 (registered AXI readies, registered invalid flag,
carry-select phase accumulator) went through synthesis, floorplan, power
grid, global placement and detailed placement at commit c8ad4da. The stage
times and peak memory from make were:

.. code-block:: text

   build/flow/synth.odb: 6:57.54 elapsed, 744012 KB peak
   build/flow/floorplan.odb: 0:14.65 elapsed, 682264 KB peak
   build/flow/pdn.odb: 1:07.80 elapsed, 1869672 KB peak
   build/flow/place_global.odb: 17:35.13 elapsed, 2003096 KB peak
   build/flow/place.odb: 2:40.06 elapsed, 2483160 KB peak

2 Result
========

Setup at the slow corner in func mode, with ideal clocks, is met on every
clock, as the placement report gives:

.. code-block:: text

   clock        WNS (ps)     TNS (ps)    failing
   clk_adc          18.1          0.0          0
   clk_d2          320.6          0.0          0
   clk_d4          543.1          0.0          0
   clk_cfg         381.0          0.0          0
   clk_bt         3468.2          0.0          0

The worst clk_adc path is still the phase accumulator
(u_mixer.increment[0] to u_mixer.angle[31]), now with 18 ps to spare. The
floorplan check passed on the global and the detailed placement (54.5% and
54.6% of the L-shaped core, 17 macros, 196 ports, 5,305 flip-flops on 8
chains), and `signoff run --early` on the global placement passed lock,
placement, constrained, sdc and exceptions.

Compared with run 02, the table gives the change.

=========  ==================  ==================
Clock      Run 02 WNS (ps)     Run 04 WNS (ps)
=========  ==================  ==================
clk_adc    -178.7              +18.1
clk_d2     +184.1              +320.6
clk_d4     +553.7              +543.1
clk_cfg    -42.7               +381.0
clk_bt     +3,446.4            +3,468.2
=========  ==================  ==================

Hold, clock-tree figures and routing were not run on this placement. The
18 ps on clk_adc has no margin for the clock tree's skew and the extracted
wires, so the accumulator may need a pipeline stage once routed timing is
known.
