# PHONOLITE-BTRX

PHONOLITE-BTRX is the Bluetooth EDR channel-extraction receiver of a Wi-Fi and
Bluetooth combo chip. It takes the Wi-Fi converter's complex samples at
1,062.5 MS/s, moves the hop channel to zero frequency with a CORDIC mixer,
decimates by 32 through three half-band filters and two SRAM-based decimators,
cancels the strongest nearby Wi-Fi component with an 8-tap complex LMS
canceller, filters the channel and resamples it to 8 MS/s for the modem. It is
one flat ASAP7 block, top `btrx`, with 17 SRAM macros, clocked at 1,062.5 MHz.

![routed layout](runs/layout.png)

The picture is the routed block of run 05 (runs/r05_first_full_pass.rst),
made by `make picture`: the L-shaped outline with the signal routing, the
17 macros along the west edge and the middle of the die, the hop and modem
pins on the west edge and the AXI and test pins on the south edge.

## Status

The block is **not signed off**. Run 05 took the design from the placement
of run 04 through the clock tree, routing, filler cells and GDS, and ran the
whole `signoff` command in both modes on that layout. The last run gave
SIGNOFF OPEN: every check passed except two, electrical (slew) and slack
(hold in shift mode on the converter inputs), which stand in
signoff/pending with their figures. The own clock report fails on two macro
clock pins. The figures below come from run 05, whose layout was made by the stages at
commit 253ed61 and signed off at commit bfba3a8, unless the table says
otherwise.

**RTL freeze** is declared at commit e58d6f4, the RTL of runs 04 and 05.
None of the sign-off runs of run 05 called for an RTL change, and from here
on an RTL change needs a reason from a report, a review or a failing test.
Coverage is part of CI (`make function-ci`).

The table gives each target of the statement of work against its measured
result.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Output rate, clk_d4 cycles per output | 33.15 to 33.25 | 33.181 | bench workload | met |
| Hop strobe to new increment at the mixer | 1 clk_bt + 7 clk_d4 (34,160 ps) | 23,778 ps | make hop-latency | met |
| Bench runs, RTL and both netlists | all pass | 8 of 8, gatesim from 3 random starts and all ones | signoff, r05 | met |
| Mutants caught, all / control | 85% / 70% | passed, 3 survivors | signoff, r05 | met |
| Line / branch coverage | 90% / 90% | 99.8% / 98.8% | signoff, r05 | met |
| Equivalence, RTL match, crossings, structure | pass | pass | signoff, r05 | met |
| Instances | about 50,000 | 110,032 synthesized, 113,274 placed with taps and tree | r01, r05 | open |
| Utilization of the L-shaped core | 66% at most | 55.9% | make check-utilization, r05 | met |
| Setup and hold, func, SS / TT / FF | no negative slack | met; setup +19.2 ps on clk_adc, hold +11.2 ps | signoff, r05 | met |
| Setup and hold, shift, SS / TT / FF | no negative slack | hold -4.5 ps on 8 converter inputs at FF, -2.5 ps on 2 at TT | signoff, r05 | open |
| Slew, capacitance, fanout | Liberty limits | 66 pins over the slew limit, worst 18.6 ns on a tie net | signoff, r05 | open |
| Insertion clk_adc / clk_d2 / clk_d4, SS | 350 / 420 / 420 ps | 297.5 / 333.6 / 343.6 ps | make clock-report, r05 | met |
| Skew in each domain, SS | 80 ps | 19.0 / 6.4 / 62.3 ps on flip-flops; two clk_d4 macros widen it to 80.5 and 83.0 ps | make clock-report, r05 | open |
| Skew clk_adc to clk_d2 / clk_d4, SS | 80 ps | 45.8 / 62.7 ps | make clock-report, r05 | met |
| SLVT share of instances | 35% | 10.2% | make check-slvt, r05 | met |
| Hold buffers at macro inputs (DR-12) | counted | 214 at 1,313 inputs | make check-hold-buffers, r05 | met |
| Static IR drop, VDD / VSS | 3% | 1.30% / 1.07%, estimate | signoff, r05 | met |
| Routing, antenna, DRC, LVS | clean | pass, no overflow; the kit has no antenna rules, DRC on 87 of 435 windows | signoff, r05 | met |
| Scan shift, 8 chains | every chain shifts | pass (6 x 858, 96, 61 flops) | make scan-shift, r05 | met |
| Four-state outputs after reset | no X | pass | make xstate | met |

Figures that rest on the macros' typical-only views (power, IR drop and any
path through a macro) are estimates. The DRC deck ran on 87 of the die's 435
windows, and its 75,085 markers in rules that stock blocks also break were
not judged, as the sign-off command sets out.

## Open items

- Slew: the floorplan stage keeps synthesis's single tie cell per constant,
  so one TIEHI drives 399 pins across the die. The ECO stage (`make eco`)
  splits the tie nets, repairs slew and pads the converter inputs, but in
  run 05 its detailed route first stopped with DRT-0206 and then, with the
  taps locked, routed the whole block again and diverged, so sign-off reads
  the finished layout. The floorplan stage now splits the ties itself
  (flow/floorplan.tcl, section "Tie cells"); that change has been run through
  global placement only (setup met, floorplan check passed), not yet to a
  routed layout.
- Hold in shift mode on the converter inputs, by at most 4.5 ps: the flow's
  SDC did not hold the zero external delay of shift mode, so hold repair
  never saw these paths. constraints/flow.sdc now gives those inputs a
  minimum delay of zero; that change has not yet been run to a routed
  layout.
- Two clk_d4 macro clock pins land late enough to widen the domain to 80.5
  and 83.0 ps. cts.tcl picks each macro's tap by distance, and the two far
  channel-filter history macros had their nearest tree buffer 63 and 100 um
  away.
- The instance count is about twice the statement's estimate of 50,000. The
  arithmetic that the specification fixes (23-bit histories, 18-bit
  coefficients, 16-bit complex weights with a full-precision update) sets it;
  CF_MACS = 4 is the setting nearest the estimate (runs/r01_first_synthesis.rst).
  The locked planned size `cells = 100000` in signoff/btrx.limits.toml is
  twice the statement's 50,000 instances and is listed in signoff/pending.
- Detailed routing needs about 36 GB, so a routing run needs the machine to
  itself.
- `make ci` takes about 35 minutes, most of it in global placement, against
  an aim of 20 minutes.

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
and the floorplan check.

`make signoff` rebuilds every stage from synthesis to GDS, the hand-off views
(`make views`: GDS, LEF abstract of the L-shaped block, Liberty for the slow
and the fast corner, each written in a session of its own from an SDC without
set_driving_cell, netlist, SPEF and the SDC of both modes, with the clock
reports), runs the own checks (`make checks`: clock report, SLVT share,
hold buffers at macro inputs, utilization of the L-shaped core, scan shift,
hop latency, four-state simulation, floorplan) and each of them on its broken
input (`make checks-bad`), and then the whole `signoff run`. It takes about
three hours on 8 threads. build/ may be a link to a folder outside the
checkout.
