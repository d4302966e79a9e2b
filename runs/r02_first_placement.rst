.. ===========================================================================
.. r02_first_placement.rst  first detailed placement at CF_MACS = 4
.. ===========================================================================

==================================
Run 02: First Placement, CF_MACS 4
==================================

1 Run
=====

The netlist at CF_MACS = 4 (109,761 cells) went through the floorplan, the
power grid, timing-driven global placement, scan swap and stitching, repair
and detailed placement on eight threads. The outline came from the
synthesized area, as the floorplan log gives:

.. code-block:: text

   Outline: cells 13002.4 um2 + macros 2869.8 um2 at 54% need 29392.8 um2
            -> W 282.96 um, H 141.48 um, core 29567.7 um2
   [INFO IFP-0005] Added 6 die polygon vertices to the list.
   Design area 16113 um^2 41% utilization.

The 41% is taken over the core's bounding box; over the L-shaped core it is
54%. The netlist of this run was synthesized from the RTL before the
registered AXI readies and the registered invalid flag (commit fbc105e), as
its worst clk_cfg path shows.

2 Timing
========

The per-clock setup figures at the slow corner, with ideal clocks, were:

.. code-block:: text

   clock        WNS (ps)     TNS (ps)    failing
   clk_adc        -178.7       -789.6          7
   clk_d2          184.1          0.0          0
   clk_d4          553.7          0.0          0
   clk_cfg         -42.7        -77.1          2
   clk_bt         3446.4          0.0          0

The worst clk_adc path runs from u_mixer.increment[0] to u_mixer.angle[31]:
the 32-bit phase accumulator was mapped as a chain of 32 MAJx2 stages of
about 25 to 32 ps each. ABC had been given a 941 ps target, which it met
without seeing clock-to-output, setup, uncertainty, derate or wire. The worst
clk_cfg path ran from axi_awvalid to axi_awready, a port-to-port path inside
the two 850 ps budgets.

3 Fixes
=======

The AXI readies are now registered, and the invalid count adds a registered
flag (commit fbc105e). ABC's target is set to the 720 ps of logic that the
clk_adc budget leaves, so that it maps the accumulator and the CORDIC stages
for delay. Neither fix has been placed yet at the commit of this record, so
clk_adc remains open, more than 5% of its period from closure.
