# Toadfish-GEMV

Toadfish-GEMV (`toadfish_gemv`) is the near-memory INT8 matrix-vector engine of a
CXL memory expander. It streams an INT8 weight matrix from one DDR5-6400 channel at
the channel's full read rate of 51.2 GB/s, multiplies every 64-byte beat against an
INT8 activation vector held on chip in a row of 64 multipliers and an adder tree,
scales each row sum by a BF16 factor and returns FP32 results to the CXL controller.
It is one flat block in the ASAP7 kit with 20 SRAM macros and six clocks
(clk_core at 1.125 GHz, mclk and the four forwarded lane clocks rck0 to rck3 at
800 MHz), in a functional and a scan-shift mode.

![Final layout of the closure build cl1, cells coloured by unit by the rule given in the legend: macros dark grey, multipliers red, adder tree orange, response path blue, host interface cyan, sequencer green, row accumulator yellow, clock tree black](doc/images/layout.png)

**Status: not signed off.** `make signoff` was run from a clean checkout (build
cl1, commit 2883539, `runs/closure.rst`). Every project script passed, and the
sign-off run (signoff-4) passed every check except the slew limit at SS, which
8 pins in the rsp_pack region miss by up to 24 ps. That miss stands in
`signoff/pending`. The RTL is frozen at commit 1f0b14e (`runs/rtl_freeze.rst`).

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run (see `runs/README.rst`) and the commit of the files that
produced it. Build cl1 is the closure build of the frozen RTL, made by `make
signoff` from a clean checkout, and signoff-4 is its sign-off run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained rate | at most 1.41 core cycles per beat | 1.4045 | signoff-4, 2883539 |
| Last beat to last response | at most 13 cycles (output register by E13) | worst E12 (figure 13 in the assertion's count) | signoff-4, `make latency` |
| clk_core setup at SS | 889 ps | met, +2.4 ps | signoff-4, 2883539 |
| mclk, rck0 to rck3 setup at SS | 1,250 ps | met | signoff-4, 2883539 |
| Hold at SS and FF | 8 ps uncertainty | met, +3.1 ps at FF, +25.5 ps at SS | signoff-4, 2883539 |
| clk_core insertion and skew at SS | 350 ps, 80 ps | 293.7 ps, 62.5 ps | cl1, `make clock-report` |
| clk_core insertion and skew at FF | 350 ps, 80 ps | 202.4 ps, 44.8 ps | cl1, `make clock-report` |
| Host port skew (clk_core) | 44.45 ps | 27.9 ps at SS, 22.7 ps at TT, 21.3 ps at FF | signoff-4, 2883539 |
| Clock slew at TT | 60 ps | 30.6 ps | signoff-4, 2883539 |
| mclk insertion and skew | 350 ps, 80 ps | 140.2 ps, 21.7 ps (SS) | cl1, `make clock-report` |
| rck insertion, capture skew, data offset at SS | 150 ps, 25 ps, 100 ps | 100.9 ps, 12.3 ps, 78.7 ps (worst lane) | cl1, `make lane-report` |
| rck insertion, capture skew, data offset at FF | 150 ps, 25 ps, 100 ps | 60.0 ps, 10.4 ps, 48.0 ps (worst lane) | cl1, `make lane-report` |
| Slew | 320 ps | 344 ps at SS on 8 pins (missed); 280 ps at TT and FF | signoff-4, 2883539 |
| Outline | 1.5 times as tall as wide, at most 41,314 µm² | die 166.320 x 248.400 um (1.494), 41,314 µm² | signoff-4 |
| Utilization | 52% | 52.3% placed, 54.5% final | cl1, `make final-check` |
| Signal layers | M1 to M7 | no signal wire above M7 | cl1, `make final-check` |
| Routing | no overflow, no DRC | 0 overflow, 0 router violations; sign-off routing check passed | cl1, signoff-4 |
| DRC and LVS | no class of error beyond a stock block's | drc passed (85 of 425 windows), lvs passed | signoff-4, 2883539 |
| IR drop | 3% per rail | 1.56% VDD, 2.04% VSS | signoff-4, 2883539 |
| Power at SS, workload | none set | 177.5 mW, of which macros about 142 mW (`runs/closure.rst`) | signoff-4 |
| SLVT share | at most 25% of cells | 2.7% (2,034 of 76,563) | cl1, `make final-check` |
| Size | about 50,000 placed cells | 67,110 synthesized, 76,563 final | cl1 |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | signoff-4, CI |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | signoff-4 |

## Test command

    make ci

`.ci/run` checks that the tools are present, installs the Python packages of
`model/requirements.txt` and runs `make ci`. That target runs the model's self-test
(`pytest`), `signoff run --only lock,design,bench,coverage,mutants`, the four-state
reset simulation in Icarus, synthesis through global placement,
`flow/check_placed.tcl` (SDC names that match nothing, unconstrained endpoints,
macro legality, supply connections), `flow/check_floorplan.tcl` (outline,
utilization, keep-outs, pin sides, macro orientation, routing layers, scan chains,
scan enable) and `signoff run --early` on the placed database. It took about 18 minutes
on a clean checkout of commit 2883539, beside a flow run on the same machine.

## Sign-off

    make signoff

This target runs the flow to the final GDS (`make final`: synthesis, floorplan,
grid, placement, clock trees with scan reordering, routing, the routed ECO, fill and
GDS), writes the hand-off views (`make views`), runs `signoff run` in full with
`--record`, and then the project's own checks, which cover what the command does
not measure:

| Target | Script | Checks |
|---|---|---|
| `lane-report` | `flow/lane_report.tcl` | per lane at SS and FF: rck insertion, capture skew, data offset; this is the report handed to integration |
| `clock-report` | `flow/clock_report.tcl` | clk_core and mclk insertion and skew over flops and macro clock pins, at SS and FF |
| `final-check` | `flow/check_final.tcl` | utilization, SLVT share, signal layers M1 to M7, clock-pin slew where the SDC limits it (it does not) |
| `four-state` | `tb/four_state/run.sh` | no control output unknown after reset, in Icarus |
| `latency` | `tb/latency/last_response.sh` | worst last-response time over the bench runs of the sign-off run |
| `scan-shift` | `tb/scan_shift/run.sh` | every chain traced and shifted in shift mode on the final netlist |

Each own check was seen to fail on a bad input (`tests/cases/check_final`,
`tests/cases/latency`, `tests/cases/scan_shift`, `tests/cases/floorplan_check`, and
the databases before the tree for the clock report). `make signoff` prints one line
for each part and fails if any part failed. It takes about four hours on 8
threads: about 80 minutes to detailed routing, 50 minutes for the ECO, final
stage, GDS and views, 50 minutes for `signoff run` and 15 minutes for the own
checks (build cl1). The stamps hash file contents only, so a copied build
folder is not rebuilt.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and
yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout,
OpenROAD-flow-scripts' ASAP7 platform in `$FLOW_HOME` and Python 3 with pytest and
numpy.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | design specification, interface specification, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file; `rtl/mem/` holds the macro wrappers and models |
| `tb/` | self-checking top-level testbench, four-state reset test, scan shift simulation, last-response figure |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, grid, scan, placement, clock tree, routing, ECO, GDS and view scripts, and the own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records, recorded sign-off figures and report excerpts |

## Open items

The sign-off misses stand in `signoff/pending` with their figures, and
`runs/closure.rst` gives their causes and the fixes made so far. In short:

- Slew at SS: 8 pins in the crowded rsp_pack region read up to 344 ps against
  320 ps after extraction. Slew is repaired on global-route wires with a 20%
  margin (10% left 21 pins), and the detailed routes there are longer. The next
  fix is slew repair in the routed ECO on the extracted wires.
- The sign-off power analysis adds the limits' power of each macro to the macro
  model's own Liberty power, so macros count about 142 mW of the 177.5 mW. The
  grid meets the drop limit at that power.
- clk_core skew is 62.5 ps at SS, within the 80 ps limit but above the 60 ps
  aimed for. The earliest sinks are the anchor flops beside the SRAM clock pins.
- The three surviving mutants cannot be seen at the ports within a run: bit 21 of
  the JOBS_DONE counter (about two million jobs), a lane-buffer read enable held
  high, and a register write held one cycle longer than needed (the specification
  sets no limit on that hold).
- The scan shift simulation shifts 128 random bits through each clk_core chain, not
  a full chain length, to keep its run near two minutes.
