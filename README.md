# Toadfish-GEMV

Toadfish-GEMV (`toadfish_gemv`) is the near-memory INT8 matrix-vector engine of a
CXL memory expander. It streams an INT8 weight matrix from one DDR5-6400 channel at
the channel's full read rate of 51.2 GB/s, multiplies every 64-byte beat against an
INT8 activation vector held on chip in a row of 64 multipliers and an adder tree,
scales each row sum by a BF16 factor and returns FP32 results to the CXL controller.
It is one flat block in the ASAP7 kit with 20 SRAM macros and six clocks
(clk_core at 1.125 GHz, mclk and the four forwarded lane clocks rck0 to rck3 at
800 MHz), in a functional and a scan-shift mode.

![Final layout of release 1.3 (build cl11, commit eb09fb1), cells coloured by unit by the rule given in the legend: macros dark grey, multipliers red, adder tree orange, response path blue, host interface cyan, sequencer green, row accumulator yellow, clock tree black](doc/images/layout.png)

**Status: release 1.3 signed off. One `make signoff` on a clean checkout of commit 5b9792c with an empty build folder (build cl12) built the block and printed every part passed, with SIGNOFF PASS on its sign-off run (signoff-20); `signoff run --release` on that build gave SIGNOFF PASS with 29 checks passed (release-4).**

Commit b19d658, whose sources differ from 5b9792c's in the testbench and the Makefile's bad-case recipe, was built the same way from an empty folder (build cl13), with every part passed and SIGNOFF PASS on signoff-21 with signoff-20's figures.

## Releases

| Release | Commit | What it is | Build | Sign-off |
|---|---|---|---|---|
| 1.0 | 1edceea | the block as specified; ID 0x54470040 | cl2 | signoff-5 and release-1: SIGNOFF PASS |
| 1.1 | 7555b5f | 1.0 with ID.REVISION 0x01 and ERROR.READ_ONLY, as an ECO on 1.0's final database | cl3 | signoff-11, signoff-12 and release-2: SIGNOFF PASS |
| 1.2 | 70e548a | 1.1 with 69 spare cell groups and hold at FF brought to +4.4 ps, as an ECO on 1.1's final database | cl6 | signoff-16 and release-3: SIGNOFF PASS |
| 1.3 | 5b9792c | 1.2's function with four faults of the host port, the memory reset and STATUS.PENDING repaired, `scan_en` timed in shift mode and ID.REVISION 0x02 (ID 0x54470240), laid out anew by the flow with the spare groups placed before the clock trees | cl11, cl12 | signoff-19 and signoff-20 (`make signoff`) and release-4: SIGNOFF PASS |

Releases 1.0 to 1.2 are built and judged by `make signoff` at commit
6affede, which records them in `runs/release_1_0.rst`,
`runs/release_1_1.rst` and `runs/release_1_2.rst`. Their ECO scripts and
release 1.1's patch stay in `eco/`, and their sign-off configurations in
`signoff/`, outside the build and CI. The tree holds release 1.3, whose
faults, repairs, layout and sign-off are recorded in `runs/release_1_3.rst`.
Release 1.3's pin shapes equal those of release 1.0's floorplan, compared
by name, layer and box, and its outline, macro placement and power grid
come from the same scripts. Its cell placement, clock trees and routing are
new.

## Targets and results

The table gives each target of the specification against the figures
measured on release 1.3, with the run of each (see `runs/README.rst`). They
come from commit eb09fb1: build cl11, its sign-off run
signoff-19 and the project's own reports of the same `make signoff`
(`runs/reports/make_signoff_cl11.txt`). Build cl12 of commit 5b9792c,
whose layout inputs are eb09fb1's, rebuilt them from an empty folder with
the same databases, and its sign-off run signoff-20 and own reports
(`runs/reports/make_signoff_cl12.txt`) gave every figure below again. The
figures of the earlier releases are in their run records.

| Target | Specification | Release 1.3 | Run |
|---|---|---|---|
| Sustained rate | at most 1.41 core cycles per beat | 1.4045 | signoff-19 |
| Last beat to last response | at most 13 cycles (output register by E13) | worst E12 (figure 13 in the assertion's count) | signoff-19, `make latency` |
| clk_core setup at SS | 889 ps | met, +6.5 ps | signoff-19 |
| mclk, rck0 to rck3 setup at SS | 1,250 ps | met | signoff-19 |
| Hold at SS, TT and FF | 8 ps uncertainty | met, +18.2, +11.2 and +3.2 ps | signoff-19 |
| Shift mode | every port a quarter of the 10 ns period | met, setup +655.2 ps at SS, hold +18.2, +11.2 and +3.2 ps at SS, TT and FF | signoff-19 |
| scan_en in shift mode | a quarter of the 10 ns period | setup +4,685.3 ps at SS, hold +63.8 ps at SS and +14.4 ps at FF | cl11, `make scan-enable` |
| clk_core insertion and skew at SS | 350 ps, 80 ps | 297.2 ps, 75.0 ps | cl11, `make clock-report` |
| clk_core insertion and skew at FF | 350 ps, 80 ps | 206.3 ps, 59.6 ps | cl11, `make clock-report` |
| Host port skew (clk_core) | 44.45 ps | 33.3 ps at SS, 26.0 ps at TT, 22.1 ps at FF | signoff-19 |
| Clock slew at TT | 60 ps | 32.3 ps | signoff-19 |
| mclk insertion and skew | 350 ps, 80 ps | 135.6 ps, 21.7 ps (SS) | cl11, `make clock-report` |
| rck insertion, capture skew, data offset at SS | 150 ps, 25 ps, 100 ps | 94.2 ps, 9.9 ps, 69.4 ps (worst lane) | cl11, `make lane-report` |
| rck insertion, capture skew, data offset at FF | 150 ps, 25 ps, 100 ps | 56.7 ps, 8.4 ps, 42.7 ps (worst lane) | cl11, `make lane-report` |
| Slew | 320 ps | 285.1 ps at SS, 0 pins over | signoff-19 |
| Outline | 1.5 times as tall as wide, at most 41,314 µm² | die 166.320 x 248.400 µm (1.494), 41,314 µm² | signoff-19 |
| Utilization | 52% | 52.6% placed (52.4% before the spare cells), 54.7% final | cl7 (placed), cl11, `make final-check` |
| Signal layers | M1 to M7 | no signal wire above M7 | cl11, `make final-check` |
| Routing | no overflow, no DRC | 0 overflow, 0 router violations; sign-off routing check passed | cl7 (global route), cl10 (routed ECO), signoff-19 |
| DRC and LVS | no class of error beyond a stock block's | drc passed (85 of 425 windows), lvs passed | signoff-19 |
| IR drop | 3% per rail | 1.56% VDD, 2.04% VSS | signoff-19 |
| Power at SS, workload | none set | 176.8 mW, of which macros 141.5 mW (estimate) | signoff-19 |
| SLVT share | at most 25% of cells | 2.5% (1,923 of 77,416) | cl11, `make final-check` |
| Size | about 50,000 placed cells | 67,378 synthesized, 77,416 final, of them 804 spare cells (by unit in the design specification) | cl11, signoff-19 |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | signoff-19 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | signoff-19 |

## Test command

    make ci

`.ci/run` checks that the tools are present, installs the Python packages of
`model/requirements.txt` and runs `make ci`. That target runs the model's self-test
(`pytest`), `signoff run --only lock,design,bench,coverage,mutants`, the four-state
reset simulation in Icarus, synthesis through global placement,
`flow/check_placed.tcl` (SDC names that match nothing, unconstrained endpoints,
macro legality, supply connections), `flow/check_scan_enable.tcl` (every SE pin
timed from `scan_en` in shift mode) and its bad case,
`flow/check_shift_select.tcl` (the proof of the shift mode's false path to the
scan flops' D pins, below),
`flow/check_floorplan.tcl` (outline, utilization, keep-outs, pin sides, macro
orientation, routing layers, scan chains, scan enable) and `signoff run
--early` on the placed database. Every part runs even when an earlier one
fails (the checks of the placed database are skipped once global placement
fails), and the target ends with the count of the parts that ran and passed.
It took about 12 minutes on a clean checkout of commit 66ad85c, beside a flow run on the same machine.

## Sign-off

    make signoff

The target builds the flow to the final GDS and the hand-off views, and then
runs `signoff run` in full with `--record` at `CHECK_CORES` (7) threads
beside the project's own checks at `NUM_CORES` (8), which cover what the
command does not measure. It prints one line for each part and fails if any
part failed.

| Target | Script | Checks |
|---|---|---|
| `lane-report` | `flow/lane_report.tcl` | per lane at SS and FF: rck insertion, capture skew, data offset; this is the report handed to integration |
| `clock-report` | `flow/clock_report.tcl` | clk_core and mclk insertion and skew over flops and macro clock pins, at SS and FF |
| `final-check` | `flow/check_final.tcl` | utilization, SLVT share, signal layers M1 to M7, clock-pin slew where the SDC limits it (it does not) |
| `four-state` | `tb/four_state/run.sh` | no control output unknown after reset, in Icarus |
| `latency` | `tb/latency/last_response.sh` | worst last-response time over the bench runs of the sign-off run |
| `scan-shift` | `tb/scan_shift/run.sh` | every chain traced and shifted in shift mode on the final netlist |
| `scan-enable` | `flow/check_scan_enable.tcl` | every SE pin of a scan flop or clock gate timed from `scan_en` in shift mode, with setup and hold slack |
| `shift-select` | `flow/check_shift_select.tcl` | proof of the shift mode's false path to the D pins of the cells that its filter selects: with SE = 1 each master's next state (Liberty ff group) follows SI and not D; each SE pin is driven from `scan_en` through buffers and inverters with an even count of inverters, or else the flop's D pin is on a constant net |
| `shift-select-bad` | `flow/check_shift_select.tcl` | each case of `tests/cases/shift_select` fails with its named fault |
| `spare-check` | `eco/spare_check.tcl` | spare groups, ties, open outputs, supplies, the distance rule and the spare table |
| `spare-check-bad` | `eco/spare_check.tcl` | each case of `tests/cases/spares` fails with its named fault |
| `scan-shift-spares` | `tb/scan_shift/run.sh` | two more spare groups pass the scan trace and a stray flop fails it |

Each own check was seen to fail on a bad input (`tests/cases/check_final`,
`tests/cases/latency`, `tests/cases/scan_shift`, `tests/cases/floorplan_check`,
`tests/cases/spares`, `tests/cases/shift_select`, `make scan-enable-bad`, and the databases before the
tree for the clock report). From an empty build folder, `make signoff` took 1 hour 54 minutes (cl12): 65 minutes to the GDS on 8 threads, 14 for the views and 35 for the sign-off run with the own checks beside it. The stamps hash file contents
only, so a kept or copied build folder is not rebuilt (`DEVELOPERS.md`).

Placement and routing repeat exactly only at one thread count. `NUM_CORES`
defaults to 8, the count that built every release, and `make threads`, run
at the end of `make signoff`, prints the count of each stage from its log.
A stage built at another count gets a note that the layout is not the
release's.

## Flow

| Stage | Script | Output |
|---|---|---|
| `synth` | `flow/synth.tcl` | netlist mapped to the kit at the slow corner |
| `floorplan` | `flow/floorplan.tcl`, `flow/scan_swap.tcl`, `flow/macros.tcl`, `flow/pins.tcl` | outline, macros, pins, scan flops |
| `floorplan` | `flow/pdn.tcl` | power grid up to M9 |
| `global_place` | `flow/global_place.tcl`, `flow/scan_stitch.tcl` | placement, scan chains by location |
| `detail_place` | `flow/detail_place.tcl` | port buffers, repair, legal placement |
| `spares` | `flow/spares.tcl`, `flow/spares_lib.tcl` | spare cell groups in free sites (design specification, section 11) |
| `cts` | `flow/cts.tcl`, `flow/cts_core.tcl` | clock trees, repair of setup and hold |
| `route` | `flow/route.tcl` | global route, repair, detailed route |
| `eco` | `flow/extract.tcl`, `flow/eco.tcl` | routed ECO: clock skew, setup, hold and slew on extracted parasitics |
| `final` | `flow/final.tcl`, `flow/gds.py` | fill, final database, netlist, SPEF, GDS |

## Hand-off views

    make views

The target needs the final database (`make final`) and writes into
`build/toadfish_gemv/views/`. The views are not committed. Each is listed below
with the script that writes it, and the target fails if any read-back check fails.

| View | File | Generator | Checked by |
|---|---|---|---|
| GDS | `toadfish_gemv.gds` | `flow/gds.py`, copied by `flow/views.tcl` | sign-off drc and lvs |
| Abstract LEF | `toadfish_gemv.lef` | `flow/views.tcl` (write_abstract_lef) | `flow/views_check.tcl`: reads back in OpenROAD, every port and VDD, VSS a pin with a layer |
| Netlist | `toadfish_gemv.v` | `flow/views.tcl` (write_verilog without taps and fill) | `flow/views_check.tcl`: no physical-only cell, registers named by unit |
| SPEF | `toadfish_gemv.nominal.spef` | `flow/final.tcl` (one set of extraction rules in the kit) | |
| Liberty, SS and FF | `toadfish_gemv_slow.lib`, `toadfish_gemv_fast.lib` | `flow/views.tcl`, one session a corner, SDC without the port driving cell | reads in OpenSTA (`flow/views_check.tcl`) and yosys (Makefile) |
| SDC, func and shift | `toadfish_gemv.func.sdc`, `toadfish_gemv.shift.sdc` | `flow/views_sdc.tcl` (write_sdc after the mode is read on the final database) | `flow/views_check.tcl`: resolved text; `flow/views_sta.tcl`: timed alone in sta, slack equal to the flow's |
| Pin table | `toadfish_gemv.pins.csv` | `flow/views.tcl` | |
| Lane report | `toadfish_gemv.lanes.txt` | `flow/lane_report.tcl` | limits of the specification, both corners |
| Spare table | `toadfish_gemv.spares.csv` | `eco/spare_check.tcl` | read back against the database by the same script |

`doc/integration.rst` describes how to read them.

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
| `flow/` | synthesis, floorplan, grid, scan, placement, spares, clock tree, routing, ECO, GDS and view scripts, and the own checks |
| `eco/` | the spare check, and the ECO scripts and patch of releases 1.1 and 1.2 (run at commit 6affede) |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `runs/` | run table, run records, recorded sign-off figures and report excerpts |

## Open items

`runs/closure.rst` gives each class that the first closure fixed, with its
cause. The points below are within the limits or outside what the sign-off
judges, or are work not yet done, and are stated so that nobody mistakes
them:

- Placement does not repeat to the byte: cl12's detail-placed database
  differs from cl7's in one cell's orientation, while every later database
  is the same (`runs/release_1_3.rst`, section 8).
- Sign-off notes that the false path to the scan flops' D pins in shift
  mode (`constraints/shift.sdc`) needs the project's proof or assertion.
  The proof is `flow/check_shift_select.tcl` (`make shift-select`, and in
  CI on the placed database): it rests on the Liberty function of each scan
  flop and on the netlist's path from `scan_en` to each SE pin, and holds
  only while `scan_en` is 1, which is what the shift mode stands for. The
  capture cycles, with `scan_en` at 0, run the functional paths, which the
  functional mode times at its shorter period with the same hold
  uncertainty (8 ps).
  Sign-off cannot see the proof, so its note stays in every run.
- Releases 1.0, 1.1 and 1.2 are rebuilt and judged only at commit 6affede.
  The ECO scripts of releases 1.1 and 1.2 in `eco/` are not run by this
  tree's Makefile, and their mends listed in `runs/release_1_2.rst`,
  section 8, are not made. About 80 lines of spare site selection are
  repeated in `eco/eco_1_2.tcl` and `flow/spares.tcl`, so that release
  1.2's script keeps its own text.
- Clock nets are routed without a non-default rule, with neither double
  spacing nor a shield, so a signal wire may run beside a clock wire. The
  routed ECO repairs the hold that such a neighbour costs.
- clk_core skew is 75.0 ps at SS, within the 80 ps limit but above the
  72 ps at which the routed ECO aims and the 62.5 ps of release 1.0's
  layout. The earliest sinks are the anchor flops beside the SRAM clock pins.
- The scan checks (`flow/check_floorplan.tcl`, `tb/scan_shift/scan_trace.py`)
  accept spare flops outside the chains by the name prefix `spare_` alone;
  `spare-check` is what confirms that their pins are tied.
- Under a memory reset the bench requires ABORTED of each valid job whose
  last row beat had not arrived on every lane when the reset fell, and
  accepts ABORTED from any job accepted before the reset. It does not
  require that a job which had consumed its last row beat completes
  normally, as the interface specification says, since consumption is not
  seen at the ports.
- The bench fails a request that waits at the host port for 2,000 core
  cycles. The interface specification bounds no such wait; the bound is
  the bench's.
- `flow/cts_core.tcl` takes the band edges of the clk_core tree (49.2, 107.5 and
  174.8 µm) and its east edge (125.0 µm) as fixed coordinates of this outline,
  not from the macro placement, so another outline needs them changed.
- The sign-off power analysis adds the limits' power of each macro to the macro
  model's own Liberty power, so macros count 141.5 mW of the 176.8 mW.
  The grid meets the drop limit at that power. The SRAM macros have typical views
  only, so every figure that rests on them is an estimate.
- Two mutants of the all draw survive and cannot be seen at the ports within a
  bench run: bit 21 of the JOBS_DONE counter (about two million jobs) and a
  lane-buffer read enable held high (the read data does not change).
- The hand-off netlist names every register, clock gate and macro by unit;
  combinational cells keep the numbered names of synthesis.
- The scan shift simulation shifts 128 random bits through each clk_core chain, not
  a full chain length, to keep its run near two minutes.
