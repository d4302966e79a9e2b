# PHONOLITE-BTRX

PHONOLITE-BTRX is the Bluetooth EDR channel-extraction receiver of a Wi-Fi and
Bluetooth combo chip. It takes the Wi-Fi converter's complex samples at
1,062.5 MS/s, moves the hop channel to zero frequency with a CORDIC mixer,
decimates by 32 through three half-band filters and two SRAM-based decimators,
cancels the strongest nearby Wi-Fi component with an 8-tap complex LMS
canceller, filters the channel and resamples it to 8 MS/s for the modem. It is
one flat ASAP7 block, top `btrx`, with 17 SRAM macros, clocked at 1,062.5 MHz.

![floorplan](runs/floorplan.png)

The picture is the placed block of run 14 (build/flow/place.odb, before the
clock tree), made by `make picture`. It shows the L-shaped outline, the cells
as a faint density tint, and each of the 17 macros outlined and named by its
unit: the dec4 and dec5 history macros on the north edge, lms w0 to w3 in the
southwest quarter, retune at the inside corner, and the chf history and
coefficient columns. Ticks outside the outline mark every signal pin,
coloured by interface and read from the block's terminals. The converter pins
are on the notch's inside edge with clk_adc at its south end, the modem and
hop pins on the upper half of the west edge, and the AXI4-Lite and test pins
on the south edge. The routed block is in runs/layout.png.

## Products

The repository builds two products from the same sources. The block `btrx`
has four channel-filter slices (32 taps, 17 macros). The 40-tap derivative
`btrx40` has five slices (40 taps, 19 macros) and is built with the define
BTRX_CF_MACS = 5. `make signoff` builds and signs off the block in build/,
and `make signoff-btrx40` the derivative in build/btrx40. The integration
notes, section 9, say how a chip picks one.

## Status

**Release 1.3 is commit 13f6c4d** (local tag release-1.3, run 15,
runs/r15_closure.rst). The commits after it change documents and run records,
and how make writes the synthesis inputs' copy (644f200, 868857c, for CI's
job order; no stage or check reads it differently). Both products
keep hop requests across a clk_bt reset (specification, section 3.3) and
contain ECO 1's change of release 1.2 (hop strobes for channels above 78 are
refused).

- The block's layout is run 14's (runs/r14_release13.rst), built from
  synthesis to GDS at commit 262e8c9 with no ECO stage. Run 15
  (runs/r15_closure.rst) wrote its views again with timing models measured
  as the block is signed off (commit 435b0d3), and `make signoff` then ran
  through every step on that layout: views, unit benches, every own check
  and each on its broken input, the views' read-back and its broken views,
  and the sign-off command (`SIGNOFF PASS btrx: 29 passed; not applicable:
  frozen, antenna, rebuilt, levels, faults`).
- The derivative's layout is run 14's with ECO 2 (eco/eco2.tcl, commit
  9f39119), which resizes the clock buffers of its two dec4 history macros
  from BUFx8 to BUFx12f, so that clk_d4 with its macros spans 76.3 ps
  against 80. ECO 2 ran on run 14's finished layout through its make rule
  (`make PRODUCT=btrx40 eco2`), and `make signoff-btrx40` then found it up
  to date and ran every step as for the block (`SIGNOFF PASS btrx40: 30
  passed; not applicable: antenna, rebuilt, levels, faults`).

The release runs, `signoff run --release` at 13f6c4d in a clean clone
beside the project's locked limits, on those layouts:

    SIGNOFF PASS btrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btrx40: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both makes ran in the working checkout, whose build folder held run 14's
build, so neither layout was rebuilt from synthesis in run 15. The block's
make ran at 435b0d3, with ECO 2's make rules and the new utilization check of
9f39119 in the working tree; the derivative's ran at 9f39119. The utilization
check's new broken input, which the block's make did not run, was run on the
block by hand and failed as planned.

ECO 1's patches, layout stage, design file and sign-off configuration
(eco/eco1*, signoff/btrx_eco1.toml) stay in the tree for reference. They run
at commit 21bd9e7 only, where the Makefile includes eco/eco1.mk, and neither
the build nor CI uses them now. ECO 2 (eco/eco2.tcl, eco/eco2.mk) is a stage
of the derivative's build.

**Release 1.2 is commit 21bd9e7** (local tag release-1.2, run 12,
runs/r12_eco1.rst), ECO 1 on the signed-off layout of releases 1.0 and 1.1.
**Release 1.1 is commit dd5b50a** (runs/r11_release.rst, local tag
release-1.1), with timing models, and **release 1.0 is commit 2fe44de**
(runs/r10_release.rst, local tag release-1.0). The layouts of releases 1.0 to
1.2 lose a hop request that waits for farrow's tag when rst_bt_n comes.

The tables give each target of the statement of work against its measured
result. Figures that rest on the macros' typical-only views (power, IR drop
and any path through a macro, such as the worst hold at FF) are estimates.
The DRC deck runs on a fifth of the die's windows, and its markers in rules
that stock blocks also break are not judged, as the sign-off command sets
out.

## btrx

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Output rate, clk_d4 cycles per output | 33.15 to 33.25 | 33.181 | sign-off bench, run 14 | met |
| Hop strobe to new increment at the mixer | 1 clk_bt + 7 clk_d4 (34,160 ps) | 23,778 ps for strobes 32 clk_bt cycles apart or more; strobes two clk_bt cycles apart, whose requests waited for farrow's tag (specification, section 6.3), landed up to 183 ns after their strobes in a simulation that run 14 did not repeat | make hop-latency, run 14 at 262e8c9 | met for strobes 32 clk_bt cycles apart or more, not met for closer strobes |
| Bench runs, RTL and both netlists | all pass | 10 runs pass on the RTL, reset_hop_wait included; gatesim 20 items on the synthesized and final netlists | sign-off --release at 13f6c4d | met |
| Mutants caught, all / control | 85% / 70% | 93.3% / 95% | sign-off --release at 13f6c4d | met |
| Line / branch coverage | 90% / 90% | 99.8% / 98.9% | sign-off --release at 13f6c4d | met |
| Equivalence, RTL match, crossings, structure | pass | pass | sign-off --release at 13f6c4d | met |
| Size | 1.5 x the planned 110,000 cells (statement's estimate 50,000 instances, 19 macros) | 110,070 cells synthesized, 103,360 counted by sign-off (buffers and ties aside), 109,594 standard-cell instances placed, 17 macros | sign-off and make check-slvt, run 14 | met |
| Die bounding box | 40,040 um2 | 40,033 um2 (282.96 x 141.48 um L) | sign-off goals, run 14 | met |
| Floorplan utilization of the L-shaped core | 54%, within one outline step | 53.8% (54.2% one step narrower) | make check-utilization, run 14 | met |
| Setup, func, SS / TT / FF | no negative slack | +16.5 / +261.1 / +316.9 ps | sign-off, run 14 | met |
| Hold, func, SS / TT / FF | no negative slack | +30.2 / +18.9 / +10.5 ps | sign-off, run 14 | met |
| Setup and hold, shift, SS / TT / FF | no negative slack | setup +6.07 / +6.21 / +6.29 ns; hold +25.8 / +14.5 / +5.6 ps (FF from the port axi_wvalid) | sign-off, run 14 | met |
| Slew, capacitance, fanout | Liberty limits | 0 pins over; worst slew 0.264 ns against 0.32 | sign-off, run 14 | met |
| Insertion clk_adc / clk_d2 / clk_d4, func, SS | 350 / 420 / 420 ps | 296.9 / 337.0 / 351.6 ps | make clock-report, run 14 | met |
| Skew in each domain, func, SS | 80 ps | 14.7 / 5.6 / 65.8 ps on flip-flops; clk_d4's 17 macros at 291.9 to 348.1 ps, inside its flip-flops' span | make clock-report, run 14 | met |
| Skew clk_adc to clk_d2 / clk_d4, func, SS | 80 ps | 48.9 / 52.0 ps | make clock-report, run 14 | met |
| Clock at every register, func, shift and the flow's session | all 5,403 clock pins | 5,403 in all 8 sessions; shift clk_adc 351.6 ps at SS, skew 69.4 ps | make clock-report, run 14 | met |
| SLVT share of instances | 35% | 12.9% | make check-slvt, run 14 | met |
| Hold at macro inputs, FF, both modes | 12 ps, derived in runs/r12_eco1.rst | +15.5 ps at the worst of 941 timed inputs (estimate), with no ECO; 38 flow hold buffers at 1,313 macro inputs | make macro-hold, make check-hold-buffers, run 14 | met |
| Static IR drop, VDD / VSS | 3% | 1.30% / 1.07%, estimate | sign-off, run 14 | met |
| Power, workload, TT | - | 59.65 mW, estimate | sign-off, run 14 | - |
| Routing, antenna, DRC, LVS | clean | pass, 0 violations after 7 iterations; the kit has no antenna rules, DRC on 87 of 435 windows | sign-off, run 14 | met |
| Scan shift, 8 chains | every chain shifts | pass on the final netlist (4 x 861, 2 x 862, 96, 61 flops) | make scan-shift, run 14 | met |
| Four-state outputs after reset | no X | pass | make xstate, run 14 | met |
| Hand-off views read back | as the block; model within 20 ps and at most 5 ps optimistic | abstract, GDS (17 macros) and SPEF (110,160 of 110,160 nets) pass; every port group of both modes at -2.05 to +0.74 ps, every port at most +2.65 ps (adc_i[0] hold, func, SS); each check fails on its broken view | make views-readback and views-readback-bad, run 15 at 435b0d3 | met |
| CI time | 20 minutes | 18.9 minutes (1,136 s) in a fresh clone with an empty HOME, alone on the machine; 23.7 minutes (1,422 s) at 13f6c4d, whose synthesis copy rule held the block's synthesis back by 6 minutes | .ci/run at 868857c | met |

Figures of runs 14 and 15 come from the layout built at commit 262e8c9.
Sign-off's figures are from `signoff run signoff/btrx.toml --record` on that
layout (run 14), the own checks' and the read-back's from `make signoff` at
435b0d3 (run 15), and the release run's from `signoff run signoff/btrx.toml
--release` at 13f6c4d on the same layout.

## btrx40

![btrx40 floorplan](runs/btrx40_floorplan.png)

The picture is the derivative's placed database of run 14
(build/btrx40/flow/place.odb), drawn as the block's picture is: the 19 macros
by unit, with the five chf columns from the inside corner to the east edge,
and the pins of each interface on the block's edges. Its routed layout with
ECO 2 (build/btrx40/eco2/eco.odb, run 15) is in runs/btrx40_layout.png.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Output rate, clk_d4 cycles per output | 33.15 to 33.25 | 33.181 | sign-off bench, run 15 | met |
| Hop strobe to new increment | 1 clk_bt + 7 clk_d4 (34,160 ps) | 23,778 ps for strobes 32 clk_bt cycles apart or more; closer strobes can wait for farrow's tag, as in the block | make PRODUCT=btrx40 hop-latency, run 15 | met for strobes 32 clk_bt cycles apart or more, not met for closer strobes |
| Bench runs, RTL and both netlists | all pass | 10 runs pass on the RTL, reset_hop_wait included; gatesim 20 items on the synthesized and final netlists | sign-off --release at 13f6c4d | met |
| Slice 4 coefficients and selects 10 to 15 | as the interface specification | all 64 words of slice 4 written and read back; SLVERR with nothing changed at 10 to 15 | sign-off bench (axi run), run 15 | met |
| Mutants caught, all / control | 85% / 70% | 93.3% / 95% | sign-off --release at 13f6c4d | met |
| Line / branch coverage | 90% / 90% | 99.8% / 98.9% | sign-off --release at 13f6c4d | met |
| Equivalence, RTL match, crossings, structure | pass | pass | sign-off --release at 13f6c4d | met |
| ECO 2 against run 14's finished layout | ports, pins, pin order, outline, logic, placement and clock tree kept but the two resized buffers; goals 2 resized and moved, none added or removed, 40 nets rerouted | 2 resized and moved, none added or removed, 17 nets rerouted | sign-off frozen and goals, run 15 | met |
| Size | 1.5 x the planned 116,000 cells | 116,497 cells synthesized, 109,420 counted by sign-off (buffers and ties aside), 116,048 standard-cell instances placed, 19 macros | sign-off and make check-slvt, run 15 | met |
| Die bounding box | 42,840 um2 (own goal) | 42,831 um2 (292.68 x 146.34 um L) | sign-off goals, run 15 | met |
| Floorplan utilization | 54%, within one outline step, from the first synthesis (specification, section 7) | 53.8% of the first synthesis (54.2% one step narrower); run 14's netlist fills the held outline at 53.2% | make check-utilization, run 15 at 9f39119 | met |
| Setup, func, SS / TT / FF | no negative slack | +15.7 / +266.1 / +318.9 ps | sign-off, run 15 | met |
| Hold, func, SS / TT / FF | no negative slack | +25.0 / +18.0 / +6.9 ps | sign-off, run 15 | met |
| Setup and hold, shift, SS / TT / FF | no negative slack | setup +6.08 / +6.23 / +6.31 ns; hold +25.0 / +13.0 / +5.2 ps (FF from the port axi_wdata[24]) | sign-off, run 15 | met |
| Slew, capacitance, fanout | Liberty limits | 0 pins over; worst slew 0.261 ns against 0.32 | sign-off, run 15 | met |
| Insertion clk_adc / clk_d2 / clk_d4, func, SS | 350 / 420 / 420 ps | 296.6 / 333.2 / 348.1 ps on flip-flops; clk_d4's macros up to 365.3 ps | make clock-report, run 15 at 9f39119 | met |
| Skew in each domain, func, SS | 80 ps | 16.5 / 5.2 / 59.1 ps on flip-flops; clk_d4 with its 19 macros 76.3 ps (289.0 to 365.3 ps) after ECO 2 | make clock-report, run 15 at 9f39119 | met |
| Skew clk_adc to clk_d2 / clk_d4, func, SS | 80 ps | 43.4 / 41.2 ps | make clock-report, run 15 | met |
| Clock at every register, func, shift and the flow's session | all 5,493 clock pins | 5,493 in all 8 sessions | make clock-report, run 15 | met |
| SLVT share of instances | 35% | 11.4% | make check-slvt, run 15 | met |
| Hold at macro inputs, FF, both modes | 12 ps, with no hold ECO | +17.3 ps at the worst of 1,028 timed inputs (estimate), with no hold ECO; 219 flow hold buffers at 1,446 macro inputs | make macro-hold, make check-hold-buffers, run 15 | met |
| Static IR drop, VDD / VSS | 3% | 1.49% / 1.00%, estimate | sign-off, run 15 | met |
| Power, workload, TT | - | 65.01 mW, estimate | sign-off, run 15 | - |
| Routing, antenna, DRC, LVS | clean | pass, 0 violations after 7 iterations in run 14 and no marker on ECO 2's nets; the kit has no antenna rules, DRC on 90 of 450 windows | sign-off, run 15 | met |
| Scan shift, 8 chains | every chain shifts | pass on the final netlist (6 x 876, 96, 61 flops) | make scan-shift, run 15 | met |
| Four-state outputs after reset | no X | pass, 40 words exact | make PRODUCT=btrx40 xstate, run 15 | met |
| Hand-off views read back | as the block; model within 20 ps and at most 5 ps optimistic | abstract, GDS (19 macros) and SPEF (116,674 of 116,674 nets) pass; every port group of both modes at -2.24 to +0.70 ps, every port at most +2.61 ps (adc_i[0] hold, func, SS); each check fails on its broken view | make views-readback and views-readback-bad, run 15 at 9f39119 | met |
| CI time | 20 minutes | 18.9 minutes with both products | .ci/run at 868857c | met |

## Open items

No own check and no sign-off check fails, and signoff/pending is empty
(removed). What is open or was not done:

- **Rebuild:** run 15 built neither layout from synthesis. The block's is run
  14's, made at 262e8c9 from an empty build folder, and the derivative's is
  run 14's with ECO 2. Between 262e8c9 and the release commit the flow's
  stages from synthesis to the finished layout are unchanged, and synthesis
  now depends on the design file's top, files, include folders and defines
  only, so a bench change no longer redoes the layout.
- **clk_d4 margin in the derivative:** with its macros clk_d4 spans 76.3 ps
  against 80 ps at SS, the latest being chf slice 3's history macro (365.3
  ps), which ECO 2 did not touch. flow/macro_taps.tcl aims each macro at the
  middle of its domain's flip-flops from placement parasitics, and in the
  derivative it found no tap early enough for the two dec4 history macros,
  which ECO 2 mends after routing.
- **Hold margins at FF below the 6 ps flat-timing allowance:** block +5.6 ps
  in shift (from the port axi_wvalid), derivative +6.9 ps in func (between
  flip-flops in u_lms) and +5.2 ps in shift (from the port axi_wdata[24]),
  under the input delays that constraints/shift.sdc assumes. The
  macro-input margin allows 6 ps for flat timing at a top (runs/r12_eco1.rst,
  section 3), so a top should time these paths flat.
- **Kept hop slot:** the rule that a kept request's slot stays pending to
  the clk_bt side cannot be reached at the block's ports with the rated
  clocks, since every kept request is issued before the clk_bt side takes
  strobes again. Only the retune unit bench checks it (verification plan,
  section 5.5).
- **Shift-mode insertion:** in shift mode clk_adc reaches the latest
  flip-flop at 351.6 ps at SS in the block (the clock report gives it as
  information; the 350 ps limit is judged in func mode).
- **make -j:** `make -j signoff` and `make -j signoff-btrx40` are not safe.
  scan-shift and the views' read-back name none of the files that they read
  as prerequisites, so that they never rebuild the layout, and under -j they
  start before those files exist. Run the release targets with a serial
  make.
- **Memory:** detailed routing takes 36 to 38 GB and ECO 2's stage 36 GB,
  so two products can't route at the same time on a 47 GB machine.
  ROUTE_LOCK serializes the route stages, ECO 2's included, of two builds
  side by side.
- **HOP_STATUS[23:16]** counts dropped and refused strobes together, as the
  interface specification gives, so software cannot tell the two causes
  apart (verification plan, section 12).
- **Timing model limits:** the models are written for a top that drives
  the ports with BUFx2_ASAP7_75t_R, the specification's port driver, and
  read each port back as the block's sign-off does for that driver. Another
  driver is timed into the model's pin capacitance without the port net's
  wire behind the pin. Single ports read up to 2.65 ps more hold slack than
  the block (adc_i[0], SS), which was not traced. There is no model for
  capture, and no arc to a clk_d2 or clk_d4 register, since
  write_timing_model writes arcs only to clocks that enter at a port
  (integration notes, section 6.5).
- **Macro layouts:** the GDS places the SRAM macros as references to cells
  that it does not define, since the kit has no layout for them. The
  read-back names them as black boxes, and the chip's stream-out must supply
  them.
- **Hold margin:** the 12 ps at the macro inputs rests on the macros'
  typical-only views and on a 6 ps allowance for flat timing at a top, which
  no flat run has measured.
- **Shift-mode budgets:** the locked limits give no timing budget for
  scan_in and scan_out, or for any port in shift mode. constraints/shift.sdc
  bounds each of them with set_max_delay and a written reason.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface specification, verification plan, review table, integration notes |
| rtl/ | the RTL, one module per file |
| model/ | bit-accurate reference model, case generator and its tests |
| tests/cases/ | generated bench cases (model/gen_cases.py) and bad inputs of own checks |
| tb/ | top-level testbench, own tests, unit benches, macro models |
| constraints/ | SDC for the modes func and shift, and the flow's SDC |
| flow/ | ORFS settings, the flow-only macro hold margin and the Tcl stages from floorplan to GDS |
| btrx40/ | the derivative's design description and flow settings |
| eco/ | ECO 2, the derivative's macro clock buffers (layout stage and make rules, part of its build), and ECO 1 of release 1.2 (patches, design file, layout stage, hold list, make rules), which runs at commit 21bd9e7 only |
| scripts/ | own layout checks and the read-back of the views |
| signoff/ | sign-off configurations and locked limits |
| runs/ | run table, run records and the layout pictures |

## Tools

The project needs the machine's installed tools: the `signoff` command (the
project's sign-off; only SIGNOFF PASS is signed off), OpenROAD-flow-scripts
with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout,
ImageMagick (for the layout picture) and Python 3 with numpy and pytest.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the unit benches, `signoff run --only
lock,design,bench,mutants,coverage` for the block and `--only
lock,design,bench` for the derivative, the hop-latency and four-state tests
of both products, each product's flow through global placement, `signoff run
--early` on each placed database and the floorplan check. The RTL checks run
beside the flows. CI places by wirelength alone, into
build/flow/place_global_ci.odb, since the timing- and routability-driven
passes only move cells and change nothing that CI judges. The timing-driven
placement is built by `make signoff`.

`make signoff` rebuilds every stage of the block from synthesis to GDS in
build/, writes the hand-off views (`make views`: GDS, LEF abstract of the
L-shaped block, SPEF and a late and an early Liberty model of each mode for
the slow, typical and fast corners, each written in a session of its own,
the netlist and the SDC of both modes, with the clock reports), runs the unit
benches, the own checks (`make checks`: clock report, SLVT share, hold buffers
at macro inputs, floorplan utilization, scan shift, hop latency, four-state
simulation, floorplan, hold margin at the macro inputs) and each of them on
its broken input (`make checks-bad`), reads the views back (`make
views-readback` and `make views-readback-bad`), and then runs the whole
`signoff run signoff/btrx.toml`. `make signoff-btrx40` does the same for the
derivative in build/btrx40 with signoff/btrx40.toml, with ECO 2
(eco/eco2.tcl) between its finished layout and its views. Run either with a serial
make (see the open items). ROUTE_LOCK may name a command (such as `flock
FILE`) under which the route stage runs, so that two builds side by side
route one at a time. build/ may be a link to a folder outside the checkout.

`make views-readback` reads the views back with OpenROAD, sta and KLayout:
the abstract placed and routed in an empty top, the GDS, each SPEF in the
netlist alone, and each timing model in a top constrained as the
integration notes prescribe, compared port by port with the block's own
timing. `make picture` draws the placed and the routed picture of the
product (runs/floorplan.png and runs/btrx40_floorplan.png from place.odb,
and the routed picture into build/.../flow/reports/layout.png, which is
copied to runs/layout.png or runs/btrx40_layout.png). The integration notes
for the chip are in doc/integration.rst.
