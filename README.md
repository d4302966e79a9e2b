# PHONOLITE-BTRX

PHONOLITE-BTRX is the Bluetooth EDR channel-extraction receiver of a Wi-Fi and
Bluetooth combo chip. It takes the Wi-Fi converter's complex samples at
1,062.5 MS/s, moves the hop channel to zero frequency with a CORDIC mixer,
decimates by 32 through three half-band filters and two SRAM-based decimators,
cancels the strongest nearby Wi-Fi component with an 8-tap complex LMS
canceller, filters the channel and resamples it to 8 MS/s for the modem. It is
one flat ASAP7 block, top `btrx`, with 17 SRAM macros, clocked at 1,062.5 MHz.

![placed layout](runs/layout.png)

The picture is the placed block of run 04 (runs/r04_placement_closed.rst):
the L-shaped outline with its density map, the converter pins on the inside
edge of the notch, the hop and modem pins on the west edge and the AXI and
test pins on the south edge.

## Status

The block is **not signed off**. The RTL, the testbench, the constraints and
the flow through detailed placement are in place and run. The clock-tree and
routing stages exist and were tried (runs/r03_clock_tree_trial.rst), but
detailed routing has not finished, so there is no routed database, GDS or
full `signoff run` yet. RTL freeze has not been declared. The figures below
come from the runs named in the table, at the commit of the run record that
gives them (runs/runs.rst).

The table gives each target of the statement of work against its measured
result.

| Target | Limit | Measured | Run | State |
|---|---|---|---|---|
| Output rate, clk_d4 cycles per output | 33.15 to 33.25 | 33.181 | bench workload | met |
| Hop strobe to new increment at the mixer | 1 clk_bt + 7 clk_d4 (34,160 ps) | 23,778 ps | make hop-latency | met |
| Bench runs under signoff | all pass | 8 of 8 | make function-ci | met |
| Mutants caught, all / control | 85% / 70% | passed, 3 survivors | make function-ci | met |
| Line / branch coverage | 90% / 90% | 99.8% / 98.8% | make function-ci | met |
| Instances | about 50,000 | 109,761 synthesized (CF_MACS = 4) | runs/r01, r02 | open |
| Utilization of the L-shaped core | 54% at start | 54.6% | runs/r04 | met |
| Setup, func, SS, placed | within 5% of each period | all clocks met, clk_adc +18.1 ps | runs/r04 | met |
| Setup and hold, both modes, SS and FF, routed | closed | not routed | runs/r03 | open |
| Insertion clk_adc / clk_d2 / clk_d4 | 350 / 420 / 420 ps | 322 / 354 / 374 ps at CTS, estimate | runs/r03 | not signed off |
| Skew in each domain | 80 ps | 19 / 6 / 64 ps on flip-flops; macro pins beyond 80 ps | runs/r03 | open |
| Skew clk_adc to each divided clock | 80 ps | 40 / 71 ps at CTS | runs/r03 | not signed off |
| SLVT share of instances | 35% | 12.2% at CTS | runs/r03 | not signed off |
| Static IR drop per rail | 3% | not run | - | open |
| DRC, LVS, antenna | clean | not run | - | open |

Figures at the clock tree rest on placement parasitics and on the macros'
typical-only views, so they are estimates.

## Open items

- The instance count is about twice the statement's estimate of 50,000. The
  arithmetic that the specification fixes (23-bit histories, 18-bit
  coefficients, 16-bit complex weights with a full-precision update) sets it;
  CF_MACS = 4 is the setting nearest the estimate (runs/r01_first_synthesis.rst).
- The locked planned size `cells = 100000` in signoff/btrx.limits.toml is
  twice the statement's 50,000 instances. It is listed in signoff/pending.
- Detailed routing grew past 20 GB of memory in the trial and was stopped;
  routing, GDS, the hand-off views and a full `signoff run` are still to be
  made. signoff/pending lists every check that has not passed with its
  reason.
- The crossings check needs [[crossing]] entries in signoff/btrx.toml, which
  are written once a routed netlist exists.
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
with the ASAP7 platform, OpenROAD, Yosys, Verilator, Icarus Verilog, KLayout
and Python 3 with numpy and pytest.

## Use

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model tests, the unit benches, `signoff run --only
lock,design,bench,mutants,coverage`, the hop-latency and four-state tests, the
flow through global placement, `signoff run --early` on the placed database
and the floorplan check. `make signoff` rebuilds every stage and runs the whole
sign-off. build/ may be a link to a folder outside the checkout.
