# Toadfish-GEMV

Toadfish-GEMV (`toadfish_gemv`) is the near-memory INT8 matrix-vector engine of a
CXL memory expander. It streams an INT8 weight matrix from one DDR5-6400 channel at
the channel's full read rate of 51.2 GB/s, multiplies every 64-byte beat against an
INT8 activation vector held on chip in a row of 64 multipliers and an adder tree,
scales each row sum by a BF16 factor and returns FP32 results to the CXL controller.
It is one flat block in the ASAP7 kit with 20 SRAM macros and five clocks
(clk_core at 1.125 GHz, mclk and the four forwarded lane clocks rck0 to rck3 at
800 MHz), in a functional and a scan-shift mode.

![Placed layout, run place-3: macros dark, flops coloured by unit (multipliers red, response path blue, sequencer green), other cells grey](doc/images/placed.png)

**Status: not signed off.** The full-size design is placed and routed, and the
testbench, mutants and the placement-stage checks pass. No full `signoff run` has
been made yet, and the clock tree misses its insertion and lane-skew budgets.

## Targets and results

The table gives each target of the specification against the latest measured
figure, with the run (see `runs/README.rst`) and commit that produced it.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained rate | at most 1.41 core cycles per beat | 1.4045 | bench `test=workload`, b30ad07 |
| Short jobs with register reads | at most 1.41 | 1.4045 | bench `test=short_jobs`, b30ad07 |
| Last beat to last response | at most 13 cycles | assertion holds in all 12 runs | bench, b30ad07 |
| clk_core setup at SS, placed | 889 ps (placement target WNS -44 ps) | WNS -12.2 ps | place-4, 3d85572 |
| clk_core setup at SS, after the tree | 889 ps | WNS -16.8 ps | cts-3, 9981779 |
| mclk, rck0 to rck3 setup at SS, placed | 1,250 ps (target -62 ps) | +133.0 ps, +173.9 ps | place-4, 3d85572 |
| Hold at SS and FF | 8 ps uncertainty | not yet measured by sign-off | |
| clk_core insertion and skew | 350 ps, 80 ps | about 400 ps latest flop (flow report) | cts-3, 9981779 |
| rck insertion, capture skew, data offset at SS | 150 ps, 25 ps, 100 ps | 127 ps, 35 ps, 116 ps (worst lane, placement parasitics; `make lane-report`) | cts-3, 9981779 |
| Outline | 1.5 times as tall as wide | 165.89 x 248.40 um (1.497) | place-3 |
| Utilization | 52% | 51.3% after global placement, 55.4% after the tree | place-3, cts-3 |
| Signal layers | M1 to M7 | global route uses M2 to M7 only | route-1, 5831f2c |
| Routing | no overflow, no DRC | 0 overflow, 0 router violations | route-1, 5831f2c |
| IR drop | 3% per rail | not yet run | |
| SLVT share | at most 25% of cells | not yet measured | |
| Size | about 50,000 placed cells | 66,414 synthesized, 84,567 after the tree | synth-1, cts-3 |
| Mutants | 85% of 30, 70% of 20 in control | 90%, 95% | signoff `mutants`, 5831f2c |

## Test command

    make ci

`.ci/run` checks that the tools are present, installs the Python packages of
`model/requirements.txt` and runs `make ci`. That target runs the model's self-test
(`pytest`), `signoff run --only lock,design,bench,mutants`, the four-state reset
simulation in Icarus, synthesis through global placement, `flow/check_placed.tcl`
(SDC names that match nothing, unconstrained endpoints, macro legality, supply
connections), `flow/check_floorplan.tcl` (outline, utilization, keep-outs, pin sides,
macro orientation, routing layers, scan chains) and `signoff run --early` on the
placed database. It took 18 minutes on a clean checkout of commit 3d85572.

The rest of the flow runs with `make cts`, `make route`, `make final` (GDS) and
`make views`. `make signoff` is not written yet.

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
| `tb/` | self-checking top-level testbench and the four-state reset test |
| `model/` | bit-exact reference model and the generator of `tests/cases/` |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | synthesis, floorplan, grid, scan, placement, clock tree, routing and GDS scripts |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run table and run records |

## Open items

- The clock tree: clk_core insertion (about 400 ps against 350 ps), lane capture
  skew (28 to 35 ps at SS against 25 ps) and the lane data offset (103 to 116 ps
  at SS against 100 ps), all from cts-3 with placement parasitics.
- Hold repair after the tree added about 12,500 buffers in route-1, mostly on scan
  inputs and SRAM pins; the chains are not yet re-stitched by clock-tree leaf.
- The clock tree and routing have not been rerun on the RTL of place-4; cts-3 and
  route-1 are on earlier commits.
- A full `signoff run`, with its misses listed in `signoff/pending`, scan shift
  simulation, IR drop, hold at FF and the hand-off views.
- Mutants that survive the bench: bit 21 of the JOBS_DONE counter (needs two
  million jobs), a lane-buffer read enable held high (no effect at the pins) and a
  register write held one cycle longer than needed (the specification sets no
  limit on that hold).
- Coverage is not yet in CI; it joins at RTL freeze.
