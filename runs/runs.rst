.. ===========================================================================
.. runs.rst  table of the implementation runs of btrx
.. ===========================================================================

=========
Run Table
=========

Each run that decided something is listed below with the stage it reached.
Timing is setup at the slow corner in func mode, with ideal clocks before the
clock tree, 5% derate and the specification's uncertainty. Figures that rest
on the macros' typical-only views are estimates. A dash marks a figure that
the stage does not give.

===  =======  ================  ===================  =============  ==========  ========  ====  ====================
Run  Commit   Stage reached     WNS (ps) by clock    TNS (ps)       Hold        Overflow  DRC   Area (um2)
===  =======  ================  ===================  =============  ==========  ========  ====  ====================
r01  8ab91d3  synthesis         -                    -              -           -         -     16,445 (CF_MACS 5)
r02  7621c3a  detailed place    adc -178.7,          adc -789.6,    -           -         -     16,113 cells and
                                d2 +184.1,           cfg -77.1                                  macros, 54% of the
                                d4 +553.7,                                                      L-shaped core
                                cfg -42.7,
                                bt +3446.4
r03  8115065  global route      all clocks -139      adc -659       +11.9 ps    0         -     CF_MACS 4 at CTS;
              (CF_MACS 5),      at CTS (CF_MACS 4);                 at CTS                      route on CF_MACS 5
              detailed route    -215 at global
              stopped at 20 GB  route
r04  c8ad4da  detailed place    adc +18.1,           0              -           -         -     16,134, 54.6% of the
                                d2 +320.6,                                                      L-shaped core
                                d4 +543.1,
                                cfg +381.0,
                                bt +3468.2
r05  892e290  GDS and full      adc +19.2,           0 (func);      +11.2 ps    0         pass  16,533 with macros,
              sign-off          d2 +232.0,           shift hold     (func);                     55.9% of the
                                d4 +263.3,           -4.5 ps at FF  -4.5 ps                     L-shaped core
                                cfg +386.7,                         (shift FF)
                                bt +3469.5
r06  de1c5a0  GDS and full      adc +24.2,           0              +33.0 ps    0         pass  16,625 with macros,
              sign-off,         d2 +229.1,                          (SS);                       56.2% of the
              SIGNOFF PASS      d4 +286.5,                          +5.5 ps                     L-shaped core
                                cfg +390.0,                         (FF,
                                bt +3501.5                          estimate)
r07  62efeb2  GDS and full      as r06               0              as r06      0         pass  as r06; final.def
              sign-off from                                                                     identical to r06's
              a fresh clone,
              SIGNOFF PASS
r08  2fe44de  views read back   model inputs 25 to   -              model       -         -     abstract 282.96 x
              (r06 layout)      55 ps better than                   inputs 24                   141.48 um, 196 pins
                                the block                           to 39 ps                    routed in a top
                                                                    better
r09  2fe44de  full sign-off     as r06               0              as r06      0         pass  die 40,033 (goal
              under the new     (r06 layout)                                                    40,040); floorplan
              lock, SIGNOFF                                                                     53.8%, final 56.2%
              PASS
r10  2fe44de  release 1.0,      as r06               0              as r06      0         pass  as r06; final.def
              GDS and full                                                                      and views identical
              sign-off from                                                                     to r07's
              a fresh clone,
              SIGNOFF PASS
r11  dd5b50a  release 1.1,      as r06; models       0              as r06;     0         pass  as r06; final.def
              GDS, views read   within +3.2 ps of                   models                      identical to r10's
              back and full     the block at every                  within
              sign-off from     port, both modes                    +3.2 ps
              a fresh clone,
              SIGNOFF PASS
r12  21bd9e7  release 1.2,      as r06               0              +9.2 ps     0         pass  20 cells added, 77
              ECO 1 on the                                          (func FF);                  nets rerouted, none
              r06 layout, GDS                                       macro                       moved or removed
              and full                                              inputs
              sign-off of                                           +15.0 ps
              both layouts,
              SIGNOFF PASS
r13  af1c7dd  btrx40 trial      -20.8 at global      -75.6 at       -7.8 ps     0         -     118,500 cells
              13.1: global      route before         global route   before                      synthesized;
              route, detailed   repair, -2.1 after   before repair  repair,                     292.68 x 146.34 um,
              route stopped     (flow's view, both                  +4.5 ps                     54.8% of the L core
              at iteration 3    corners)                            after                       placed
r13  b7d0812  btrx40 trial      adc +22.5 (func      0              +2.4 ps     0         pass  536,640 um of wire;
              13.1 resumed      SS)                                 (shift                      final 56.2% of the
              from global                                           FF);                        L core; 65.1 mW
              route: routed,                                        macro                       (estimate)
              GDS, views,                                           inputs
              SIGNOFF PASS                                          +22.8 ps
r14  262e8c9  release 1.3,      btrx adc +16.5,      0              btrx +5.6   0         pass  btrx 488,082 um
              both products     btrx40 adc +15.7                    ps, btrx40                  of wire, 59.65 mW;
              from rtl/ with    (func SS)                           +5.2 ps                     btrx40 519,399 um,
              kept hop                                              (shift                      65.01 mW
              requests: GDS,                                        FF);                        (estimates)
              views, SIGNOFF                                        macro
              PASS; own checks                                      inputs
              miss at one                                           +15.5 and
              model port                                            +17.3 ps
              (btrx), clk_d4
              macro skew and
              outline (btrx40)
r15  9f39119  release 1.3       btrx adc +16.5,      0              btrx +5.6   0         pass  btrx40 519,397 um
              closure: views    btrx40 adc +15.7                    ps, btrx40                  of wire, 65.01 mW
              of both products  (func SS),                          +5.2 ps                     (estimate); ECO 2
              from the signed-  unchanged                           (shift                      resized 2 buffers,
              off port timing,                                      FF),                        rerouted 17 nets
              ECO 2 on the                                          unchanged
              derivative; make
              signoff and make
              signoff-btrx40
              pass every step
===  =======  ================  ===================  =============  ==========  ========  ====  ====================

The records are r01_first_synthesis.rst, r02_first_placement.rst,
r03_clock_tree_trial.rst, r04_placement_closed.rst, r05_first_full_pass.rst,
r06_closing_run.rst, r07_clean_rebuild.rst, r08_views_readback.rst,
r09_closure.rst, r10_release.rst, r11_release.rst, r12_eco1.rst,
r13_btrx40.rst (the 40-tap derivative), r14_release13.rst (both products
with kept hop requests) and r15_closure.rst (release 1.3 closure). RTL freeze is
declared at commit e58d6f4, the RTL of runs 04 to 11, which run 12 patches
with ECO 1. The WNS of runs 05 to 07 is from
the extracted layout at the slow corner (flow/finish.tcl); the hold of runs
06 and 07 is sign-off's.
