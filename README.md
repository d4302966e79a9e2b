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

## Status

**SIGNOFF PASS.** The layout of run 06 (flow stages of de1c5a0), rebuilt
byte for byte by run 07 in a fresh clone, is the signed-off block. Under the
locked limits of RTL freeze (planned size 110,000 cells, die bounding box at
most 40,040 um2) the whole `signoff` command passed on it in both modes, at
the slow, typical and fast corners:

    SIGNOFF PASS btrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It passed with `--release` at commits acb4b26 and dd5b50a and from `make
signoff` at commits 2fe44de and dd5b50a (runs/r09_closure.rst,
runs/r11_release.rst), with the locked limits and the record
(runs/signoff.csv) compared, and the goals check listing the die's 40,033
um2. Both pending lists are empty, so no signoff/pending or tb/pending file
exists.

**Release 1.1 is commit dd5b50a.** It keeps the layout of release 1.0 and
hands off timing models that a chip top can trust: a late and an early
Liberty model for each corner in func and in shift mode, written with the
block's derates, the port driver's transition and the arrival that the port
budgets count from. Through the models, every port group and every port
reads within +3.2 ps of the block's own slack in both modes at all three
corners, against up to +55.4 ps in run 08, and `make views-readback` passes.
Run 11 (runs/r11_release.rst) rebuilt the layout from an empty build folder
in a clone of dfc804f (final.def identical byte for byte to run 10's),
stopped at the shift-mode models on a rule that dd5b50a fixes, and went on
at dd5b50a from the views without redoing any layout stage. Its `make
signoff` gave SIGNOFF PASS with all 104 sign-off figures but the simulation
time equal to run 10's, and `signoff run --release` passed at dd5b50a on its
build. A fresh clone of dd5b50a itself was not run to the end. The local
tag release-1.1 marks the commit.

**Release 1.0 is commit 2fe44de** (runs/r10_release.rst, local tag
release-1.0), with the same layout and the earlier timing models.

**RTL freeze** is declared at commit e58d6f4, the RTL of runs 04 to 11.
None of the later runs called for an RTL change. Coverage is part of CI
(`make function-ci`).

The table gives each target of the statement of work against its measured
result. Every figure was measured on the layout of run 06, which runs 07
and 10 rebuilt identically; the run column names the run record and the
commit of the measurement. Runs 10 and 11 repeated every figure.

| Target | Limit | Measured | Run, commit | State |
|---|---|---|---|---|
| Output rate, clk_d4 cycles per output | 33.15 to 33.25 | 33.181 | sign-off bench, r09 at 2fe44de | met |
| Hop strobe to new increment at the mixer | 1 clk_bt + 7 clk_d4 (34,160 ps) | 23,778 ps | make hop-latency, r09 at 2fe44de | met |
| Bench runs, RTL and both netlists | all pass | 8 of 8, gatesim from random starts and all ones | sign-off, r09 at 2fe44de | met |
| Mutants caught, all / control | 85% / 70% | 93.3% / 95%, 3 survivors | sign-off, r09 at 2fe44de | met |
| Line / branch coverage | 90% / 90% | 99.8% / 98.8% | sign-off, r09 at 2fe44de | met |
| Equivalence, RTL match, crossings, structure | pass | pass | sign-off, r09 at 2fe44de | met |
| Size | 1.5 x the planned 110,000 cells (statement's estimate 50,000 instances, 19 macros) | 110,032 cells synthesized, 113,912 placed with taps and tree, 17 macros | sign-off, r09 at 2fe44de | met |
| Die bounding box | 40,040 um2 | 40,033 um2 (282.96 x 141.48 um L) | sign-off goals, r09 at 2fe44de | met |
| Floorplan utilization of the L-shaped core | 54%, within one outline step | 53.8% (54.2% one step narrower); final 56.2% | make check-utilization, r09 at 2fe44de | met |
| Setup, func, SS / TT / FF | no negative slack | +24.2 / +244.6 / +307.5 ps | sign-off, r09 at 2fe44de | met |
| Hold, func, SS / TT / FF | no negative slack | +33.0 / +20.6 / +5.5 ps (FF into a macro, estimate) | sign-off, r09 at 2fe44de | met |
| Setup and hold, shift, SS / TT / FF | no negative slack | setup +6.05 / +6.19 / +6.27 ns; hold +28.2 / +17.1 / +5.5 ps | sign-off, r09 at 2fe44de | met |
| Slew, capacitance, fanout | Liberty limits | 0 pins over; worst slew 0.277 ns against 0.32 | sign-off, r09 at 2fe44de | met |
| Insertion clk_adc / clk_d2 / clk_d4, func, SS | 350 / 420 / 420 ps | 303.9 / 331.6 / 347.2 ps | make clock-report, r09 at 2fe44de | met |
| Skew in each domain, func, SS | 80 ps | 23.0 / 5.1 / 66.4 ps on flip-flops; 70.7 ps on clk_d4 with its 17 macros | make clock-report, r09 at 2fe44de | met |
| Skew clk_adc to clk_d2 / clk_d4, func, SS | 80 ps | 40.7 / 66.3 ps | make clock-report, r09 at 2fe44de | met |
| Clock at every register, func, shift and the flow's session | all 5,383 clock pins | 5,383 in all 8 sessions; shift clk_adc 280.8 to 347.2 ps at SS, skew 66.4 ps | make clock-report, r09 at 2fe44de | met |
| SLVT share of instances | 35% | 10.2% | make check-slvt, r09 at 2fe44de | met |
| Hold buffers at macro inputs (DR-12) | counted | 19 at 1,313 inputs | make check-hold-buffers, r09 at 2fe44de | met |
| Static IR drop, VDD / VSS | 3% | 1.30% / 1.07%, estimate | sign-off, r09 at 2fe44de | met |
| Power, workload, TT | - | 59.6 mW, estimate | sign-off, r09 at 2fe44de | - |
| Routing, antenna, DRC, LVS | clean | pass, no overflow; the kit has no antenna rules, DRC on 87 of 435 windows | sign-off, r09 at 2fe44de | met |
| Scan shift, 8 chains | every chain shifts | pass (6 x 858, 96, 61 flops) | make scan-shift, r09 at 2fe44de | met |
| Four-state outputs after reset | no X | pass | make xstate, r09 at 2fe44de | met |
| Hand-off views read back | as the block; model within 20 ps and at most 5 ps optimistic | abstract, GDS and SPEF pass; models within +3.2 ps at every port, func and shift, three corners | make views-readback, r11 at dd5b50a | met |
| CI time | 20 minutes | 12.5 minutes in a fresh clone with an empty HOME, alone on the machine | .ci/run, r11 at 488dc7c | met |

Figures that rest on the macros' typical-only views (power, IR drop and any
path through a macro, such as the worst hold at FF) are estimates. The DRC
deck ran on 87 of the die's 435 windows, and its 76,258 markers in rules that
stock blocks also break were not judged, as the sign-off command sets out.

## Open items

- **Release 1.1 run:** the layout of run 11 was built in a fresh clone of
  dfc804f, and `make signoff` went on at dd5b50a from the views. A fresh
  clone of dd5b50a was started and stopped during global placement, so the
  single clean run of the release commit itself is still to be made.
- **Timing model limits:** the models hold for a top that drives the ports
  about as BUFx2_ASAP7_75t_R does. There is no model for capture, and no arc
  to a clk_d2 or clk_d4 register, since write_timing_model writes arcs only
  to clocks that enter at a port (integration notes, section 6.5).
- **Macro layouts:** the GDS places the 17 SRAM macros as references to
  cells that it does not define, since the kit has no layout for them. The
  read-back names them as black boxes, and the chip's stream-out must supply
  them.
- **Hold at the fast corner** is +5.5 ps into a weight macro whose timing
  rests on its typical-only view (breakdown in runs/r09_closure.rst,
  section 3). A top that times this block flat may read a few ps less; no
  flat timing at a top was run.
- **Shift-mode budgets:** the locked limits give no timing budget for
  scan_in and scan_out, or for any port in shift mode. constraints/shift.sdc
  bounds each of them with set_max_delay and a written reason.
- **ECO stage:** `make eco` is a scripted stage on the routed database.
  Run 06 left nothing for it, and with flow/eco.list empty it keeps every
  wire and ran through in 5.5 minutes. Any change that removes wires makes
  it route the whole block again from the guides. With one delay cell
  (tests/cases/eco_one_hold.list) it routed clean in 52 minutes at 36 GB,
  with the flow's worst hold slack at +4.86 ps (runs/r07_clean_rebuild.rst,
  section 5). That layout was not signed off.
- **Memory:** detailed routing needs about 35 GB, so a routing run needs the
  machine to itself.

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
lock,design,bench,mutants,coverage`, the hop-latency and four-state tests, the
flow through global placement, `signoff run --early` on the placed database
and the floorplan check. The RTL checks run beside the flow. CI places by
wirelength alone, into build/flow/place_global_ci.odb, since the timing- and
routability-driven passes only move cells and change nothing that CI judges.
The timing-driven placement is built by `make signoff`.

`make signoff` rebuilds every stage from synthesis to GDS, the hand-off
views (`make views`: GDS, LEF abstract of the L-shaped block, SPEF and a
late and an early Liberty model of each mode for the slow, typical and fast
corners, each written in a session of its own, the netlist and the SDC of
both modes, with the clock reports), runs the own checks (`make checks`:
clock report, SLVT share, hold buffers at macro inputs, floorplan
utilization, scan shift, hop latency, four-state simulation, floorplan) and
each of them on its broken input (`make checks-bad`), and then the whole
`signoff run`. In run 07 the whole `make signoff` took 3 h 18 min on 8
threads from an empty build folder, 2 h 27 min of it in the stages to GDS.
build/ may be a link to a folder outside the checkout.

`make views-readback` reads the views back with OpenROAD, sta and KLayout:
the abstract placed and routed in an empty top, the GDS, each SPEF in the
netlist alone, and each timing model in a top constrained as the
integration notes prescribe, compared port by port with the block's own
timing. `make views-readback-bad` runs each of those checks on a broken
view.
`make picture` draws runs/floorplan.png and the routed picture. The
integration notes for the chip are in doc/integration.rst.
