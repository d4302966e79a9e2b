# PHONOLITE-BTRX

PHONOLITE-BTRX is the Bluetooth EDR channel-extraction receiver of a Wi-Fi and
Bluetooth combo chip. It takes the Wi-Fi converter's complex samples at
1,062.5 MS/s, moves the hop channel to zero frequency with a CORDIC mixer,
decimates by 32 through three half-band filters and two SRAM-based decimators,
cancels the strongest nearby Wi-Fi component with an 8-tap complex LMS
canceller, filters the channel and resamples it to 8 MS/s for the modem. It is
one flat ASAP7 block, top `btrx`, with 17 SRAM macros, clocked at 1,062.5 MHz.

![routed layout](runs/layout.png)

The picture is the routed block of run 06 (runs/r06_closing_run.rst),
made by `make picture`: the L-shaped outline with the signal routing, the
17 macros along the west edge and the middle of the die, the hop and modem
pins on the west edge and the AXI and test pins on the south edge.

## Status

**SIGNOFF PASS.** Run 06 took the frozen RTL from synthesis through
placement, the clock tree, routing, filler cells and GDS, and the whole
`signoff` command in both modes passed on that layout:

    SIGNOFF PASS btrx: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The layout was made by the flow stages of commit de1c5a0 and signed off at
commit 609c66d (with --record, which wrote runs/signoff.csv); a third full
run on the same layout at commit 8f064fe passed again, the record check
included. Run 07 (runs/r07_clean_rebuild.rst) ran one `make signoff` in a
fresh clone of commit 62efeb2 with an empty build folder. In 3 h 18 min it
rebuilt the same layout (final.def identical byte for byte, the GDS
identical in KLayout's comparison), passed every own check and gave SIGNOFF
PASS again, with every sign-off figure equal to run 06's. The whole
command passed once more on that layout at commit fb7cd05, with the locked
limits and the record compared. The figures below
come from run 06 unless the table says otherwise. Run 06 fixed the three failures of run 05 (runs/r05_first_full_pass.rst):
slew on a shared tie net, hold in shift mode on the converter inputs, and two
late macro clocks. One item stays open: the locked planned size (see Open
items).

**RTL freeze** is declared at commit e58d6f4, the RTL of runs 04 to 06.
None of the sign-off runs called for an RTL change, and from here on an RTL
change needs a reason from a report, a review or a failing test. Coverage is
part of CI (`make function-ci`).

The table gives each target of the statement of work against its measured
result.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Output rate, clk_d4 cycles per output | 33.15 to 33.25 | 33.181 | bench workload | met |
| Hop strobe to new increment at the mixer | 1 clk_bt + 7 clk_d4 (34,160 ps) | 23,778 ps | make hop-latency, r06 | met |
| Bench runs, RTL and both netlists | all pass | 8 of 8, gatesim from random starts and all ones | signoff, r06 | met |
| Mutants caught, all / control | 85% / 70% | 93.3% / 95%, 3 survivors | signoff, r06 | met |
| Line / branch coverage | 90% / 90% | 99.8% / 98.8% | signoff, r06 | met |
| Equivalence, RTL match, crossings, structure | pass | pass | signoff, r06 | met |
| Instances | about 50,000 | 110,032 synthesized, 113,912 placed with taps and tree | signoff, r06 | open |
| Utilization of the L-shaped core | 66% at most | 56.2% | make check-utilization, r06 | met |
| Setup, func, SS / TT / FF | no negative slack | +24.2 / +244.6 / +307.5 ps | signoff, r06 | met |
| Hold, func, SS / TT / FF | no negative slack | +33.0 / +20.6 / +5.5 ps (FF into a macro, estimate) | signoff, r06 | met |
| Setup and hold, shift, SS / TT / FF | no negative slack | setup +6.2 ns or more; hold +28.2 / +17.1 / +5.5 ps | signoff, r06 | met |
| Slew, capacitance, fanout | Liberty limits | 0 pins over; worst slew 0.277 ns against 0.32 | signoff, r06 | met |
| Insertion clk_adc / clk_d2 / clk_d4, SS | 350 / 420 / 420 ps | 303.9 / 331.6 / 347.2 ps | make clock-report, r06 | met |
| Skew in each domain, SS | 80 ps | 23.0 / 5.1 / 66.4 ps on flip-flops; 70.7 ps on clk_d4 with its 17 macros | make clock-report, r06 | met |
| Skew clk_adc to clk_d2 / clk_d4, SS | 80 ps | 40.7 / 66.3 ps | make clock-report, r06 | met |
| SLVT share of instances | 35% | 10.2% | make check-slvt, r06 | met |
| Hold buffers at macro inputs (DR-12) | counted | 19 at 1,313 inputs | make check-hold-buffers, r06 | met |
| Static IR drop, VDD / VSS | 3% | 1.30% / 1.07%, estimate | signoff, r06 | met |
| Power, workload, TT | - | 59.6 mW, estimate | signoff, r06 | - |
| Routing, antenna, DRC, LVS | clean | pass, no overflow; the kit has no antenna rules, DRC on 87 of 435 windows | signoff, r06 | met |
| Scan shift, 8 chains | every chain shifts | pass (6 x 858, 96, 61 flops) | make scan-shift, r06 | met |
| Four-state outputs after reset | no X | pass | make xstate, r06 | met |

Figures that rest on the macros' typical-only views (power, IR drop and any
path through a macro, such as the worst hold at FF) are estimates. The DRC
deck ran on 87 of the die's 435 windows, and its 76,258 markers in rules that
stock blocks also break were not judged, as the sign-off command sets out.

## Open items

- The instance count is about twice the statement's estimate of 50,000. The
  arithmetic that the specification fixes (23-bit histories, 18-bit
  coefficients, 16-bit complex weights with a full-precision update) sets it;
  CF_MACS = 4 is the setting nearest the estimate (runs/r01_first_synthesis.rst).
  The locked planned size `cells = 100000` in signoff/btrx.limits.toml is
  twice the statement's 50,000 instances and is listed in signoff/pending
  (limits-planned-size); the size check passes against the locked figure.
- Hold at the fast corner is +5.5 ps into a macro whose timing rests on its
  typical-only view. A top that times this block flat may read a few ps
  less than the block alone; no flat timing at a top was run.
- The locked limits give no timing budget for scan_in and scan_out, or for
  any port in shift mode. constraints/shift.sdc bounds each of them with
  set_max_delay and a written reason.
- The ECO stage (`make eco`) is a scripted stage on the routed database.
  Run 06 left nothing for it, and with flow/eco.list empty it keeps every
  wire and ran through in 5.5 minutes. Any change that removes wires
  makes it route the whole block again from the guides. With one delay
  cell (tests/cases/eco_one_hold.list) it routed clean in 52 minutes at
  36 GB, with the flow's worst hold slack at +4.86 ps
  (runs/r07_clean_rebuild.rst, section 5). That layout was not signed off.
- Detailed routing needs about 35 GB, so a routing run needs the machine to
  itself.
- `.ci/run` (`make ci`) took 19.5 minutes in a fresh clone of commit
  62efeb2 with an empty HOME, beside a flow run on 8 threads, against an aim
  of 20 minutes. Synthesis took 15.5 of them there (6.4 in the clone of
  35fa22c, which ran alone), so the margin depends on the machine.

## Layout of the repository

| Folder | Content |
|---|---|
| doc/ | specification, interface specification, verification plan, review table |
| rtl/ | the RTL, one module per file |
| model/ | bit-accurate reference model, case generator and its tests |
| tests/cases/ | generated bench cases (model/gen_cases.py) and bad inputs of own checks |
| tb/ | top-level testbench, own tests, unit benches, macro models |
| constraints/ | SDC for the modes func and shift, and the flow's SDC |
| flow/ | ORFS settings and the Tcl stages from floorplan to GDS |
| scripts/ | own layout checks |
| signoff/ | sign-off configuration, locked limits and the pending list |
| runs/ | run table, run records and the layout picture |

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

`make signoff` rebuilds every stage from synthesis to GDS, the hand-off views
(`make views`: GDS, LEF abstract of the L-shaped block, Liberty and SPEF for
the slow, typical and fast corners, each written in a session of its own
from an SDC without set_driving_cell, netlist, SPEF and the SDC of both modes, with the clock
reports), runs the own checks (`make checks`: clock report, SLVT share,
hold buffers at macro inputs, utilization of the L-shaped core, scan shift,
hop latency, four-state simulation, floorplan) and each of them on its broken
input (`make checks-bad`), and then the whole `signoff run`. In run 07 the
whole `make signoff` took 3 h 18 min on 8 threads from an empty build
folder, 2 h 27 min of it in the stages to GDS. build/ may be a link to a folder outside the
checkout.
