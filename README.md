# Toadfish-GEMV

Toadfish-GEMV (`toadfish_gemv`) is the near-memory INT8 matrix-vector engine of a
CXL memory expander. It streams an INT8 weight matrix from one DDR5-6400 channel at
the channel's full read rate of 51.2 GB/s, multiplies every 64-byte beat against an
INT8 activation vector held on chip in a row of 64 multipliers and an adder tree,
scales each row sum by a BF16 factor and returns FP32 results to the CXL controller.
It is one flat block in the ASAP7 kit with 20 SRAM macros and five clocks
(clk_core at 1.125 GHz, mclk and the four forwarded lane clocks rck0 to rck3 at
800 MHz), in a functional and a scan-shift mode.

![Final layout of the closure build cl1, cells coloured by unit by the rule given in the legend: macros dark grey, multipliers red, adder tree orange, response path blue, host interface cyan, sequencer green, row accumulator yellow, clock tree black](doc/images/layout.png)

**Status: not signed off.** The full-size design is routed to a GDS with 0 router
violations, and a full `signoff run` (signoff-2) has been made on it. Its GDS
faults (lost router patches, joined wire ends) were mended in the flow, and
drc, lvs and routing then passed on the rebuilt ECO (signoff-3). The misses that
remain stand in `signoff/pending`, each with its figure and reason. The RTL is frozen at
commit 1f0b14e (`runs/rtl_freeze.rst`).

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run (see `runs/README.rst`) and the commit of the files that
produced it. Run eco-1 is the routed and ECO'd build of the frozen RTL, and
signoff-2 is the full sign-off run on it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained rate | at most 1.41 core cycles per beat | 1.4045 | bench `test=workload`, c93b133 |
| Last beat to last response | at most 13 cycles (output register by E13) | worst E12 (figure 13 in the assertion's count) | bench, 12 runs, c93b133 |
| clk_core setup at SS | 889 ps | met | signoff-2, 18214a1 |
| mclk, rck0 to rck3 setup at SS | 1,250 ps | met | signoff-2, 18214a1 |
| Hold at SS and FF | 8 ps uncertainty | FF: -5.2 ps, 17 endpoints (lane capture flops to lane-buffer write data); SS: -0.2 ps, 1 endpoint (missed) | signoff-3, 688474d |
| clk_core insertion and skew at SS | 350 ps, 80 ps | 328.4 ps, 86.8 ps (missed) | eco-1, `make clock-report` |
| clk_core insertion and skew at FF | 350 ps, 80 ps | 233.7 ps, 80.0 ps | eco-1, `make clock-report` |
| mclk insertion and skew | 350 ps, 80 ps | 148.8 ps, 27.1 ps (SS) | eco-1, `make clock-report` |
| rck insertion, capture skew, data offset at SS | 150 ps, 25 ps, 100 ps | 81.0 ps, 15.8 ps, 58.9 ps (worst lane) | eco-1, `make lane-report` |
| rck insertion, capture skew, data offset at FF | 150 ps, 25 ps, 100 ps | 53.7 ps, 13.6 ps, 41.6 ps (worst lane) | eco-1, `make lane-report` |
| Outline | 1.5 times as tall as wide | die 166.320 x 248.400 um (1.494) | eco-1 |
| Utilization | 52% | 52.3% placed, 54.3% final | place-5, eco-1 |
| Signal layers | M1 to M7 | no signal wire above M7 | eco-1, `make final-check` |
| Routing | no overflow, no DRC | 0 overflow, 0 router violations; sign-off routing check passed | route-3; signoff-3, 688474d |
| DRC and LVS | no class of error beyond a stock block's | drc passed (85 of 425 windows), lvs passed | signoff-3, 428ffd9 |
| IR drop | 3% per rail | 3.96% VDD, 3.95% VSS (missed) | signoff-2, 18214a1 |
| SLVT share | at most 25% of cells | 1.8% (1,372 of 77,563) | eco-1, `make final-check` |
| Size | about 50,000 placed cells | 67,130 synthesized, 77,563 final | eco-1 |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | signoff-2, CI |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 19 of 20 | signoff-2 |

## Test command

    make ci

`.ci/run` checks that the tools are present, installs the Python packages of
`model/requirements.txt` and runs `make ci`. That target runs the model's self-test
(`pytest`), `signoff run --only lock,design,bench,coverage,mutants`, the four-state
reset simulation in Icarus, synthesis through global placement,
`flow/check_placed.tcl` (SDC names that match nothing, unconstrained endpoints,
macro legality, supply connections), `flow/check_floorplan.tcl` (outline,
utilization, keep-outs, pin sides, macro orientation, routing layers, scan chains,
scan enable) and `signoff run --early` on the placed database. It took 13.6 minutes
on a clean checkout of commit 50a1eba.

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
for each part and fails if any part failed. It was run on the eco-1 build, whose
stages were already built, and not yet from a clean checkout; the run and its
figures are recorded in `runs/first_full_pass.rst`.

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
`runs/first_full_pass.rst` gives their causes. In short:

- clk_core skew is 86.8 ps at SS against 80 ps (insertion 328.4 ps is met). Three
  attempts (stock tree, SLVT tree with SRAM clock buffers, Vt-swap trim of the
  earliest leaves) narrowed it from 178 ps. The same spread makes the host port
  registers miss the port-skew limit by 4 to 9 ps, and one gated leaf in rsp_pack
  has a clock slew of 90 ps at TT against 60 ps.
- The clk_core tree is the tree builder's: it runs from the east pin to a root
  near the centre and branches as an H-tree, not as the plan's trunk with one
  branch per band. The rck trees are the plan's (two levels, local to each band),
  and mclk is the tree builder's over the request logic.
- IR drop is 3.96% at the west lane-buffer macros against 3%.
- Hold at FF misses by up to 5 ps on the lane-buffer write data and a few rsp_pack
  and SI paths, and the scan reordering left two scan inputs without a port buffer
  and 21 SI pins over the slew limit. These need a routed ECO with new cells.
- The three surviving mutants cannot be seen at the ports within a run: bit 21 of
  the JOBS_DONE counter (about two million jobs), a lane-buffer read enable held
  high, and a register write held one cycle longer than needed (the specification
  sets no limit on that hold).
- The scan shift simulation shifts 128 random bits through each clk_core chain, not
  a full chain length, to keep its run near two minutes.
