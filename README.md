# PHONOLITE-BTRX

PHONOLITE-BTRX is the Bluetooth EDR channel-extraction receiver of a Wi-Fi and
Bluetooth combo chip. It takes the Wi-Fi converter's complex samples at
1,062.5 MS/s, moves the hop channel to zero frequency with a CORDIC mixer,
decimates by 32 through three half-band filters and two SRAM-based decimators,
cancels the strongest nearby Wi-Fi component with an 8-tap complex LMS
canceller, filters the channel and resamples it to 8 MS/s for the modem. It is
one flat ASAP7 block, top `btrx`, with 17 SRAM macros, clocked at 1,062.5 MHz.

![floorplan](runs/floorplan.png)

The picture is the placed block of runs 06 and 07 (build/flow/place.odb,
before the clock tree), made by `make picture`. It shows the L-shaped
outline, the cells as a faint density tint, and each of the 17 macros
outlined and named by its unit: the dec4 and dec5 history macros on the
north edge, lms w0 to w3 in the southwest quarter, retune at the inside
corner, and the chf history and coefficient columns. Ticks outside the
outline mark every signal pin, coloured by interface and read from the
block's terminals. The converter pins are on the notch's inside edge with
clk_adc at its south end, the modem and hop pins on the upper half of the
west edge, and the AXI4-Lite and test pins on the south edge. The routed
block is in runs/layout.png.

## Products

The repository builds two products from the same sources. The block `btrx`
has four channel-filter slices (32 taps, 17 macros) and is released as 1.2.
The 40-tap derivative `btrx40` has five slices (40 taps, 19 macros), is built
from ECO 1's patched RTL with the define BTRX_CF_MACS = 5, and is the subject
of release 1.3, which is open (section "btrx40" below). `make signoff` builds
and signs off the block and ECO 1; `make signoff-btrx40` builds the derivative
from synthesis to sign-off in build/btrx40. The integration notes,
section 9, say how a chip picks one.

## Status

**Release 1.2 is commit 21bd9e7** (local tag release-1.2, run 12,
runs/r12_eco1.rst). It is ECO 1 on the signed-off layout of releases 1.0
and 1.1:

- A hop strobe whose hop_channel is above 78 is refused: it takes no slot,
  starts no table read, changes no landing, and is counted in
  HOP_STATUS[23:16] with the strobes that find both slots pending
  (interface specification, section 3, and its revision table).
- Every macro data, address and enable input has at least 12 ps of hold
  slack at the fast corner, a margin derived in runs/r12_eco1.rst, section 3.

The frozen RTL, testbench, constraints and flow stages are unchanged, so
`make` still rebuilds the release 1.0 layout (run 12's final.def is
identical byte for byte to run 11's). The change is written as patches in
eco/, which make applies to a copy in build/eco1/src, and as a scripted
stage on the routed database (eco/eco1.tcl). The stage adds five gates and
15 delay cells in free sites, moves no existing cell, and routes again only
the 44 nets on the new cells and the 22 kept nets whose pin-layer wires
cross them. The hand-off views are written from the ECO's layout.

**SIGNOFF PASS for both layouts.** Run 12's `make signoff` in a fresh clone
(runs/r12_eco1.rst) signed off the frozen layout and the ECO's layout:

    SIGNOFF PASS btrx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS btrx_eco1: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

and `signoff run signoff/btrx_eco1.toml --release` at 21bd9e7 on that build
compared the lock and the record and passed:

    SIGNOFF PASS btrx_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's configuration (signoff/btrx_eco1.toml) includes the same locked
limits, judges equivalence and the RTL comparison against the patched RTL,
and holds ports, pins, pin order, outline, clock tree and placement to the
signed-off routed database; its goals on cells added (20), removed, moved
and resized (none) and nets rerouted (77 of at most 100) are met. Both
pending lists are empty.

**Release 1.1 is commit dd5b50a** (runs/r11_release.rst, local tag
release-1.1), with the layout of release 1.0 and timing models that read
back within +3.2 ps of the block at every port. **Release 1.0 is commit
2fe44de** (runs/r10_release.rst, local tag release-1.0).

**RTL freeze** is declared at commit e58d6f4, the RTL of runs 04 to 11.
ECO 1 is the only change after it, and it is kept as a patch.

The table gives each target of the statement of work against its measured
result. Rows marked r12 were measured on the ECO's layout in run 12 (the
ECO's sign-off configuration, its record run and the own checks of `make
signoff`, all at 21bd9e7); the others on the layout of run 06, which runs 07,
10, 11 and 12 rebuilt identically and which the ECO changes only by 20 cells
and 77 rerouted nets.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Output rate, clk_d4 cycles per output | 33.15 to 33.25 | 33.181 | sign-off bench, r09 at 2fe44de | met |
| Hop strobe to new increment at the mixer | 1 clk_bt + 7 clk_d4 (34,160 ps) | 23,778 ps, frozen and patched RTL | make hop-latency eco1-hop-latency, r12 at 21bd9e7 | met |
| Bench runs, RTL and both netlists | all pass | 9 of 9 with refused_hops, on the patched RTL and the ECO netlist (gatesim 18 items) | sign-off, r12 at 21bd9e7 | met |
| Mutants caught, all / control | 85% / 70% | 93.3% / 95% on the patched RTL | sign-off, r12 at 21bd9e7 | met |
| Line / branch coverage | 90% / 90% | 99.8% / 98.8% | sign-off, r12 at 21bd9e7 | met |
| Equivalence, RTL match, crossings, structure | pass | pass, against the patched RTL and its synthesis | sign-off, r12 at 21bd9e7 | met |
| Size | 1.5 x the planned 110,000 cells (statement's estimate 50,000 instances, 19 macros) | 110,032 cells synthesized (109,397 for the patched RTL), 113,932 placed with taps, tree and the ECO's 20 cells, 17 macros | sign-off, r09 at 2fe44de and r12 at 21bd9e7 | met |
| Die bounding box | 40,040 um2 | 40,033 um2 (282.96 x 141.48 um L) | sign-off goals, r09 at 2fe44de | met |
| Floorplan utilization of the L-shaped core | 54%, within one outline step | 53.8% (54.2% one step narrower); final 56.2% | make check-utilization, r09 at 2fe44de, equal in r12 at 21bd9e7 | met |
| Setup, func, SS / TT / FF | no negative slack | +24.2 / +244.6 / +307.5 ps | sign-off, r12 at 21bd9e7 | met |
| Hold, func, SS / TT / FF | no negative slack | +32.9 / +20.5 / +9.2 ps (FF on a scan path between flip-flops) | sign-off, r12 at 21bd9e7 | met |
| Setup and hold, shift, SS / TT / FF | no negative slack | setup +6.05 / +6.19 / +6.27 ns; hold +28.2 / +17.1 / +8.1 ps | sign-off, r12 at 21bd9e7 | met |
| Slew, capacitance, fanout | Liberty limits | 0 pins over; worst slew 0.277 ns against 0.32 | sign-off, r09 at 2fe44de | met |
| Insertion clk_adc / clk_d2 / clk_d4, func, SS | 350 / 420 / 420 ps | 303.9 / 331.6 / 347.2 ps | make clock-report, r09 at 2fe44de, equal in r12 at 21bd9e7 | met |
| Skew in each domain, func, SS | 80 ps | 23.0 / 5.1 / 66.4 ps on flip-flops; 70.7 ps on clk_d4 with its 17 macros | make clock-report, r09 at 2fe44de, equal in r12 at 21bd9e7 | met |
| Skew clk_adc to clk_d2 / clk_d4, func, SS | 80 ps | 40.7 / 66.3 ps | make clock-report, r09 at 2fe44de, equal in r12 at 21bd9e7 | met |
| Clock at every register, func, shift and the flow's session | all 5,383 clock pins | 5,383 in all 8 sessions; shift clk_adc 280.8 to 347.2 ps at SS, skew 66.4 ps | make clock-report, r09 at 2fe44de, equal in r12 at 21bd9e7 | met |
| SLVT share of instances | 35% | 10.2% | make check-slvt, r09 at 2fe44de, equal in r12 at 21bd9e7 | met |
| Hold at macro inputs, FF, both modes | 12 ps, derived in runs/r12_eco1.rst | +15.0 ps at the worst of 941 timed inputs (estimate); 19 flow hold buffers and 15 ECO delay cells | make macro-hold, make check-hold-buffers, r12 at 21bd9e7 | met |
| Static IR drop, VDD / VSS | 3% | 1.30% / 1.07%, estimate | sign-off, r09 at 2fe44de | met |
| Power, workload, TT | - | 59.6 mW, estimate | sign-off, r12 at 21bd9e7 | - |
| Routing, antenna, DRC, LVS | clean | pass, no overflow; the kit has no antenna rules, DRC on 87 of 435 windows | sign-off, r09 at 2fe44de | met |
| Scan shift, 8 chains | every chain shifts | pass on the ECO netlist (6 x 858, 96, 61 flops) | make scan-shift, r12 at 21bd9e7 | met |
| Four-state outputs after reset | no X | pass | make xstate, r12 at 21bd9e7 | met |
| Hand-off views read back | as the block; model within 20 ps and at most 5 ps optimistic | views of the ECO's layout: abstract, GDS and SPEF (110,220 of 110,220 nets) pass; models within +3.6 ps at every port, func and shift, three corners | make views-readback, r12 at 21bd9e7 | met |
| CI time | 20 minutes | 11.1 minutes in a fresh clone with an empty HOME, with the ECO's bench and unit benches (12.4 at c3103fc) | .ci/run, r12 at 32ac735 | met |

Figures that rest on the macros' typical-only views (power, IR drop and any
path through a macro, such as the worst hold at FF) are estimates. The DRC
deck ran on 87 of the die's 435 windows, and its 76,258 markers in rules that
stock blocks also break were not judged, as the sign-off command sets out.

## btrx40

![btrx40 floorplan](runs/btrx40_floorplan.png)

The picture is the derivative's placed database of trial run 13.1
(build/btrx40/flow/place.odb), drawn as the block's picture is: the 19
macros by unit, with the five chf columns from the inside corner to the east
edge, and the pins of each interface on the block's edges. Its routed layout
is in runs/btrx40_layout.png.

**Release 1.3 is open.** Trial run 13.1 built the derivative to GDS and
views and gave

    SIGNOFF PASS btrx40: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with every own check of `make signoff-btrx40` passing and each failing on
its broken input. That run recorded the derivative's figures in
runs/signoff.csv (commit 6b59423). It is a closure trial, not the release
run: its stages up to the clock tree ran at af1c7dd, it was stopped in
detailed routing and resumed from its saved global route, and the rest ran
at b7d0812 (runs/r13_btrx40.rst, sections 6 and 7). The release runs have
not been made (open items below). Rows marked "trial 13.1" are figures of
that trial's final layout; the others were measured on the RTL at the
commit named.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Output rate, clk_d4 cycles per output | 33.15 to 33.25 | 33.181 | sign-off bench, trial 13.1 | met |
| Bench runs, RTL and both netlists | all pass | 9 runs with refused_hops on the RTL; gatesim 18 items on the synthesized and final netlists | sign-off, trial 13.1 | met |
| Slice 4 coefficients and selects 10 to 15 | as the interface specification | all 64 words of slice 4 written and read back; SLVERR with nothing changed at 10 to 15 | bench axi run, r13 at ed0726b | met |
| Mutants caught, all / control | 85% / 70% | 93.3% / 95% | sign-off, trial 13.1 | met |
| Line / branch coverage | 90% / 90% | 99.8% / 98.8% | sign-off, trial 13.1 | met |
| Equivalence, RTL match, crossings, structure | pass | pass | sign-off, trial 13.1 | met |
| Hop strobe to new increment | 1 clk_bt + 7 clk_d4 (34,160 ps) | 23,778 ps | make PRODUCT=btrx40 hop-latency, trial 13.1 | met |
| Size | 1.5 x the planned 116,000 cells | 118,481 cells synthesized, 19 macros; 122,624 instances placed | sign-off, trial 13.1 | met |
| Die bounding box | 42,840 um2 (own goal) | 42,831 um2 (292.68 x 146.34 um L) | sign-off goals, trial 13.1 | met |
| Floorplan utilization | 54%, within one outline step | 53.8% (54.2% one step narrower); final 56.2% | make check-utilization, trial 13.1 | met |
| Setup, func, SS / TT / FF | no negative slack | +22.5 / +256.9 / +313.6 ps | sign-off, trial 13.1 | met |
| Hold, func, SS / TT / FF | no negative slack | +31.2 / +19.2 / +9.2 ps | sign-off, trial 13.1 | met |
| Setup and hold, shift, SS / TT / FF | no negative slack | setup +6.06 / +6.21 / +6.29 ns; hold +23.5 / +8.7 / +2.4 ps | sign-off, trial 13.1 | met |
| Slew, capacitance, fanout | Liberty limits | 0 pins over; worst slew 0.261 ns against 0.32 | sign-off, trial 13.1 | met |
| Insertion clk_adc / clk_d2 / clk_d4, func, SS | 350 / 420 / 420 ps | 298.2 / 335.3 / 359.6 ps | make clock-report, trial 13.1 | met |
| Skew in each domain, func, SS | 80 ps | 18.0 / 6.5 / 71.6 ps on flip-flops; 71.6 ps on clk_d4 with its 19 macros (310.8 to 356.3 ps) | make clock-report, trial 13.1 | met |
| Skew clk_adc to clk_d2 / clk_d4, func, SS | 80 ps | 46.7 / 55.2 ps | make clock-report, trial 13.1 | met |
| Clock at every register, func, shift and the flow's session | all 5,473 clock pins | 5,473 in all 8 sessions | make clock-report, trial 13.1 | met |
| SLVT share of instances | 35% | 12.2% | make check-slvt, trial 13.1 | met |
| Hold at macro inputs, FF, both modes | 12 ps, with no ECO | +22.8 ps at the worst of 1,028 timed inputs (estimate); 197 flow hold buffers at 1,446 macro inputs | make macro-hold, make check-hold-buffers, trial 13.1 | met |
| Static IR drop, VDD / VSS | 3% | 1.49% / 1.00%, estimate | sign-off, trial 13.1 | met |
| Power, workload, TT | - | 65.1 mW, estimate | sign-off, trial 13.1 | - |
| Routing, antenna, DRC, LVS | clean | pass, no overflow; the kit has no antenna rules, DRC on 90 of 450 windows | sign-off, trial 13.1 | met |
| Scan shift, 8 chains | every chain shifts | pass on the final netlist (2 x 872, 4 x 873, 96, 61 flops) | make scan-shift, trial 13.1 | met |
| Four-state outputs after reset | no X | pass, 40 words exact | make PRODUCT=btrx40 xstate, trial 13.1 | met |
| Hand-off views read back | as the block; model within 20 ps and at most 5 ps optimistic | abstract, GDS (19 macros) and SPEF (118,690 of 118,690 nets) pass; models within +2.9 ps at every port group, func and shift, three corners | make views-readback, trial 13.1 | met |
| CI time | 20 minutes | 22.2 minutes with both products, alone on this machine | .ci/run, r13 at 6b59423 | missed |
| Release runs | one clean `make signoff-btrx40` and `--release` | not made | - | open |

## Open items

- **Release 1.3:** neither release run (one clean `make signoff` of the
  block and ECO 1, and one clean `make signoff-btrx40`, each with its
  `--release` run) has been made. On this machine each takes about seven
  hours (runs/r13_btrx40.rst, section 8), more than a working session can
  give a run, and their detailed routes (about 35 GB each) can't share its
  47 GB. The derivative's figures above are those of trial 13.1, which was
  stopped and resumed at its global route and was not made at one commit.
  Run 12's final.def was lost with its machine, so the block's release run
  can be compared with run 12 only through its synthesized netlist
  (SHA-256 4fe1f562..., equal at this commit), its stage logs and the
  recorded figures.
- **Derivative's hold margins at FF:** +9.2 ps in func (between
  flip-flops in u_lms) and +2.4 ps in shift (from the port axi_wdata[26] to
  its register, under the input delay that constraints/shift.sdc assumes),
  in trial 13.1. The macro-input margin allows 6 ps for flat timing at a
  top (runs/r12_eco1.rst, section 3), and these paths have less than that,
  so a top should time them flat.
- **make -j:** `make -j signoff-btrx40` (and `make -j signoff`) is not
  safe. scan-shift and the views' read-back name none of the files that
  they read as prerequisites, so that they never rebuild the layout, and
  under -j they start before those files exist. Run the release targets
  with a serial make, as every release so far was run.
- **CI time:** 22.2 minutes (1,333 s) at 6b59423 in a fresh clone with an
  empty HOME and nothing else on this machine, over the 20-minute aim
  (26.9 minutes at ed0726b beside a flow run). The derivative's chain
  (synthesis 14:38, floorplan and grid 1:08, CI placement 2:55, early run
  about 2:40) is the longest; the block's alone is about 19.6 minutes here,
  so leaving the derivative's flow out of CI would save less than two
  minutes and still not meet the aim with margin. Synthesis takes 88% of
  its time in one ABC call (7 minutes on the machine of run 12), and
  changing it would change the block's netlist. CI keeps both products.
- **Release 1.2 run:** run 12 was not one `make signoff` at the release
  commit from an empty build folder. The frozen layout was built at dff3b7a
  in the same clone and build folder (final.def identical to run 11's), the
  ECO's sign-off record came from a separate run on the same ECO layout, and
  `make signoff` went on at 538489c and 21bd9e7, which change no build input
  of the frozen stages (runs/r12_eco1.rst, section 1).
- **ECO router:** the ECO keeps every wire but those of the 44 nets on new
  cells and 22 kept nets that cross them, yet the detailed router still
  sweeps the whole die in its first iterations (23 minutes, 34 GB). Its own
  check keeps 49 spacing markers of kept clock wires with the tree's
  double-spacing rule against the supply rails, which sign-off's routing and
  DRC checks pass (runs/r12_eco1.rst, section 4.3).
- **HOP_STATUS[23:16]** counts dropped and refused strobes together, as the
  interface specification gives, so software cannot tell the two causes
  apart, and a refused strobe that overwrote a pending slot's channel would
  not show at the ports (verification plan, section 12).
- **Timing model limits:** the models hold for a top that drives the ports
  about as BUFx2_ASAP7_75t_R does. There is no model for capture, and no arc
  to a clk_d2 or clk_d4 register, since write_timing_model writes arcs only
  to clocks that enter at a port (integration notes, section 6.5).
- **Macro layouts:** the GDS places the 17 SRAM macros as references to
  cells that it does not define, since the kit has no layout for them. The
  read-back names them as black boxes, and the chip's stream-out must supply
  them.
- **Hold margin:** the 12 ps at the macro inputs rests on the macros'
  typical-only views and on a 6 ps allowance for flat timing at a top, which
  no flat run has measured.
- **Shift-mode budgets:** the locked limits give no timing budget for
  scan_in and scan_out, or for any port in shift mode. constraints/shift.sdc
  bounds each of them with set_max_delay and a written reason.
- **Memory:** detailed routing needs about 35 GB and the ECO stage 34 GB, so
  either needs the machine to itself.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface specification, verification plan, review table, integration notes |
| rtl/ | the RTL, one module per file |
| model/ | bit-accurate reference model, case generator and its tests |
| tests/cases/ | generated bench cases (model/gen_cases.py) and bad inputs of own checks |
| tb/ | top-level testbench, own tests, unit benches, macro models |
| constraints/ | SDC for the modes func and shift, and the flow's SDC |
| flow/ | ORFS settings and the Tcl stages from floorplan to GDS |
| eco/ | ECO 1: patches of the frozen RTL and testbenches, its design file, layout stage, hold list and make rules |
| scripts/ | own layout checks and the read-back of the views |
| signoff/ | sign-off configuration and locked limits |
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
lock,design,bench,mutants,coverage`, the ECO's bench and unit benches
(`make eco1-bench eco1-units`), the hop-latency and four-state tests, the
flow through global placement, `signoff run --early` on the placed database
and the floorplan check. The RTL checks run beside the flow. CI places by
wirelength alone, into build/flow/place_global_ci.odb, since the timing- and
routability-driven passes only move cells and change nothing that CI judges.
The timing-driven placement is built by `make signoff`.

`make signoff` rebuilds every stage from synthesis to GDS, applies ECO 1
(`make eco1`: the patched copy in build/eco1/src, its synthesis, and
eco/eco1.tcl on the finished layout, which writes build/eco1/eco.odb, .def,
.v and .gds), the hand-off views from the ECO's layout (`make views`: GDS, LEF abstract of the L-shaped block, SPEF and a
late and an early Liberty model of each mode for the slow, typical and fast
corners, each written in a session of its own, the netlist and the SDC of
both modes, with the clock reports), runs the own checks (`make checks`:
clock report, SLVT share, hold buffers at macro inputs, floorplan
utilization, scan shift, hop latency, four-state simulation, floorplan) and
each of them on its broken input (`make checks-bad`), and then the whole
`signoff run` twice: signoff/btrx.toml on the frozen layout and
signoff/btrx_eco1.toml on the ECO's. The checks include the hold margin at
the macro inputs (`make macro-hold`), the patched unit benches (`make
eco1-units`) and the hop latency of the patched RTL (`make
eco1-hop-latency`); CI also runs `make eco1-bench`, the ECO configuration's
design and bench checks. In run 07 the whole `make signoff` took 3 h 18 min on 8
threads from an empty build folder, 2 h 27 min of it in the stages to GDS.
build/ may be a link to a folder outside the checkout.

`make signoff-btrx40` runs the same stages for the derivative into
build/btrx40 (make PRODUCT=btrx40 with the targets above), from the
patched copy with BTRX_CF_MACS = 5 and its fixed outline, writes its views
with btrx40 in their names, runs its own checks and the read-back of its
views, each own check and the read-back on their broken inputs, and then
`signoff run signoff/btrx40.toml`. The derivative has no ECO
stage.

`make views-readback` reads the views back with OpenROAD, sta and KLayout:
the abstract placed and routed in an empty top, the GDS, each SPEF in the
netlist alone, and each timing model in a top constrained as the
integration notes prescribe, compared port by port with the block's own
timing. `make views-readback-bad` runs each of those checks on a broken
view.
`make picture` draws runs/floorplan.png, the routed picture and
runs/eco1_cells.png, which rings the ECO's new cells on the placed layout. The
integration notes for the chip are in doc/integration.rst.
