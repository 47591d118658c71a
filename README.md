# Toadfish-GEMV

Toadfish-GEMV (`toadfish_gemv`) is the near-memory INT8 matrix-vector engine of a
CXL memory expander. It streams an INT8 weight matrix from one DDR5-6400 channel at
the channel's full read rate of 51.2 GB/s, multiplies every 64-byte beat against an
INT8 activation vector held on chip in a row of 64 multipliers and an adder tree,
scales each row sum by a BF16 factor and returns FP32 results to the CXL controller.
It is one flat block in the ASAP7 kit with 20 SRAM macros and six clocks
(clk_core at 1.125 GHz, mclk and the four forwarded lane clocks rck0 to rck3 at
800 MHz), in a functional and a scan-shift mode.

![Final layout of release 1.1 (build cl3, commit 7555b5f), cells coloured by unit by the rule given in the legend: macros dark grey, multipliers red, adder tree orange, response path blue, host interface cyan, sequencer green, row accumulator yellow, clock tree black](doc/images/layout.png)

**Status: releases 1.0, 1.1 and 1.2 signed off. `make signoff` on commit
70e548a, from a clean checkout (build cl6), printed every part passed for
all three releases, with SIGNOFF PASS on each sign-off run, and `signoff run
--release` on release 1.2 gave SIGNOFF PASS (release-3).**

## Releases

| Release | Commit | What it is | Build | Sign-off |
|---|---|---|---|---|
| 1.0 | 1edceea | the block as specified; ID 0x54470040 | cl2, 8 threads, `make signoff` from a clean checkout | signoff-5 (`make signoff`) and release-1 (`--release`): SIGNOFF PASS |
| 1.1 | 7555b5f | 1.0 with ID.REVISION = 0x01 (ID 0x54470140) and ERROR.READ_ONLY, as an ECO on 1.0's final database; same pins, outline, placement and clock tree | cl3, 8 threads, `make signoff-1.1` | signoff-11 (full run, `--record`): SIGNOFF PASS; signoff-12 (`make signoff-1.1`): SIGNOFF PASS, 28 passed; release-2 (`--release`): SIGNOFF PASS, 29 passed |
| 1.2 | 70e548a | 1.1 with 69 spare cell groups for metal-only fixes and hold at FF brought to +4.4 ps, as an ECO on 1.1's final database; same function, pins, outline, placement and clock tree | cl6, 8 threads, `make signoff` from a clean checkout (release 1.2's spare stage run by hand on make's command line with the script of 165674c, its later stages by make at commit 13772de; all current by their stamps) | signoff-16 (`make signoff`): SIGNOFF PASS, 28 passed; release-3 (`--release`): SIGNOFF PASS |

The files of releases 1.0 and 1.1 are frozen, so `make signoff` on a
later commit rebuilds them, or takes them from a kept build folder by the
content stamps. Build cl6 is a clean clone of commit 70e548a whose `build/`
links the kept build folder (DEVELOPERS.md). That folder holds copies of
cl3's release 1.0 and 1.1 builds and release 1.2, built there, and make
found every build stage of the three releases current by its stamps. It
then ran the views, the sign-off run and the own checks of each release:
every part passed, with SIGNOFF PASS on signoff-14 (1.0), signoff-15 (1.1)
and signoff-16 (1.2). signoff-14 and signoff-15 recorded the same figures
as the committed rows of 1.0 and 1.1, and signoff-16 wrote release 1.2's
rows. The commit after 70e548a adds those rows and the records of the run
and changes no script, RTL, constraint or configuration; see
`runs/release_1_2.rst`, section 9, for what make does with it. The final DEF and netlist of releases 1.0 and 1.1 equal
cl2's and cl3's byte for byte (`runs/reports/make_signoff_cl6.txt`).
`runs/release_1_0.rst`, `runs/release_1_1.rst` and `runs/release_1_2.rst`
record the releases, and the RTL of release 1.0 is frozen at commit 1f0b14e
(`runs/rtl_freeze.rst`).

## Targets and results

The table gives each target of the specification against the figures
measured on each release, with the run of each (see `runs/README.rst`).
Release 1.0's figures come from commit 1edceea: build cl2, its sign-off run
signoff-5, the release run release-1 and the project's own reports of `make
signoff`. Release 1.1's come from commit 7555b5f: build cl3, the full
recording run signoff-11, the sign-off run of `make signoff-1.1`
(signoff-12), the release run release-2 and the own reports of `make
signoff-1.1` (`runs/reports`). Release 1.2's come from commit 70e548a: build cl6, the sign-off run of
`make signoff` (signoff-16), the release run release-3 and the own reports
of the same `make signoff` (`runs/reports/make_signoff_cl6.txt`).

| Target | Specification | Release 1.0 | Run | Release 1.1 | Run | Release 1.2 | Run |
|---|---|---|---|---|---|---|---|
| Sustained rate | at most 1.41 core cycles per beat | 1.4045 | release-1 | 1.4045 | release-2 | 1.4045 | signoff-16 |
| Last beat to last response | at most 13 cycles (output register by E13) | worst E12 (figure 13 in the assertion's count) | signoff-5, `make latency` | worst E12 (figure 13 in the assertion's count) | signoff-12, `make latency` | worst E12 (figure 13 in the assertion's count) | signoff-16, `make latency` |
| clk_core setup at SS | 889 ps | met, +2.4 ps | release-1 | met, +3.0 ps | release-2 | met, +3.2 ps | signoff-16 |
| mclk, rck0 to rck3 setup at SS | 1,250 ps | met | release-1 | met | release-2 | met | signoff-16 |
| Hold at SS, TT and FF | 8 ps uncertainty | met, +25.5, +12.6 and +0.6 ps | release-1 | met, +25.3, +12.0 and +0.05 ps | release-2 | met, +25.3, +14.2 and +4.4 ps | signoff-16 |
| clk_core insertion and skew at SS | 350 ps, 80 ps | 293.8 ps, 62.5 ps | cl2, `make clock-report` | 294.1 ps, 62.8 ps | cl3, `make clock-report` | 294.4 ps, 63.1 ps | cl6, `make clock-report` |
| clk_core insertion and skew at FF | 350 ps, 80 ps | 202.4 ps, 44.8 ps | cl2, `make clock-report` | 202.5 ps, 45.0 ps | cl3, `make clock-report` | 202.5 ps, 45.0 ps | cl6, `make clock-report` |
| Host port skew (clk_core) | 44.45 ps | 27.9 ps at SS, 22.7 ps at TT, 21.3 ps at FF | release-1 | 28.1 ps at SS, 22.6 ps at TT, 21.3 ps at FF | release-2 | 28.0 ps at SS, 22.7 ps at TT, 21.4 ps at FF | signoff-16 |
| Clock slew at TT | 60 ps | 30.6 ps | release-1 | 30.6 ps | release-2 | 30.7 ps | signoff-16 |
| mclk insertion and skew | 350 ps, 80 ps | 140.2 ps, 21.7 ps (SS) | cl2, `make clock-report` | 140.2 ps, 21.7 ps (SS) | cl3, `make clock-report` | 140.2 ps, 21.7 ps (SS) | cl6, `make clock-report` |
| rck insertion, capture skew, data offset at SS | 150 ps, 25 ps, 100 ps | 100.9 ps, 12.3 ps, 78.7 ps (worst lane) | cl2, `make lane-report` | 100.9 ps, 12.3 ps, 78.7 ps (worst lane) | cl3, `make lane-report` | 100.9 ps, 12.3 ps, 78.8 ps (worst lane) | cl6, `make lane-report` |
| rck insertion, capture skew, data offset at FF | 150 ps, 25 ps, 100 ps | 60.0 ps, 10.4 ps, 48.0 ps (worst lane) | cl2, `make lane-report` | 60.0 ps, 10.4 ps, 48.0 ps (worst lane) | cl3, `make lane-report` | 60.1 ps, 10.4 ps, 48.0 ps (worst lane) | cl6, `make lane-report` |
| Slew | 320 ps | 282.4 ps at SS, 0 pins over | release-1 | 282.4 ps at SS, 0 pins over | release-2 | 282.4 ps at SS, 0 pins over | signoff-16 |
| Outline | 1.5 times as tall as wide, at most 41,314 µm² | die 166.320 x 248.400 µm (1.494), 41,314 µm² | release-1 | the same (frozen) | release-2 | the same (frozen) | signoff-16 |
| Utilization | 52% | 52.3% placed, 54.5% final | cl2, `make final-check` | 54.5% final | cl3, `make final-check` | 54.8% final | cl6, `make final-check` |
| Signal layers | M1 to M7 | no signal wire above M7 | cl2, `make final-check` | no signal wire above M7 | cl3, `make final-check` | no signal wire above M7 | cl6, `make final-check` |
| Routing | no overflow, no DRC | 0 overflow, 0 router violations; sign-off routing check passed | cl2, release-1 | 0 router violations; sign-off routing check passed | cl3, release-2 | 0 router violations; sign-off routing check passed | signoff-16 |
| DRC and LVS | no class of error beyond a stock block's | drc passed (85 of 425 windows), lvs passed | release-1 | drc passed (85 of 425 windows), lvs passed | release-2 | drc passed (85 of 425 windows), lvs passed | signoff-16 |
| IR drop | 3% per rail | 1.56% VDD, 2.04% VSS | release-1 | 1.56% VDD, 2.04% VSS | release-2 | 1.56% VDD, 2.04% VSS | signoff-16 |
| Power at SS, workload | none set | 177.5 mW, of which macros 141.6 mW (`runs/closure.rst`) | release-1 | 177.5 mW | release-2 | 177.5 mW | signoff-16 |
| SLVT share | at most 25% of cells | 2.7% (2,034 of 76,575) | cl2, `make final-check` | 2.7% (2,079 of 76,633) | cl3, `make final-check` | 2.7% (2,079 of 77,462) | cl6, `make final-check` |
| Size | about 50,000 placed cells | 67,110 synthesized, 76,575 final (by unit in the design specification) | cl2 | 67,003 synthesized, 76,633 final (58 added to 1.0) | cl3, release-2 | 67,003 synthesized, 77,462 final (829 added to 1.1, of them 828 spare cells) | cl6, signoff-16 |
| Coverage | 90% of lines and branches | 100% lines, 99.7% branches | release-1 | 100% lines, 99.7% branches | release-2 | 100% lines, 99.7% branches | signoff-16 |
| Mutants | 85% of 30, 70% of 20 in control | 28 of 30, 20 of 20 | release-1 | 28 of 30, 20 of 20 | release-2 | 28 of 30, 20 of 20 | signoff-16 |

## Test command

    make ci

`.ci/run` checks that the tools are present, installs the Python packages of
`model/requirements.txt` and runs `make ci`. That target runs the model's self-test
(`pytest`), `signoff run --only lock,design,bench,coverage,mutants`, the four-state
reset simulation in Icarus, synthesis through global placement,
`flow/check_placed.tcl` (SDC names that match nothing, unconstrained endpoints,
macro legality, supply connections), `flow/check_floorplan.tcl` (outline,
utilization, keep-outs, pin sides, macro orientation, routing layers, scan chains,
scan enable) and `signoff run --early` on the placed database. Every part
runs even when an earlier one fails (the checks of the placed database are
skipped once global placement fails), and the target ends with the count of
the parts that ran and passed. It took about 18 minutes on a clean checkout
of commit 2883539, beside a flow run on the same machine.

## Sign-off

    make signoff

This target judges all three releases. Each release has a build part (the
flow to the final GDS for release 1.0, the ECO stages for 1.1 and 1.2) and a
check part: the hand-off views, `signoff run` in full with `--record`, and
the project's own checks, which cover what the command does not measure.
Make runs the parts in two lanes, so that a release's checks run beside the
next release's ECO stages: the build lane at `NUM_CORES` (8) threads and
the check lane at `CHECK_CORES` (7), 15 cores in all. Where both can start,
the build goes first. The target prints one line for each part of each
release and fails if any part failed. The own checks of release 1.0 are
listed below, and the ECO releases add theirs (below).

| Target | Script | Checks |
|---|---|---|
| `lane-report` | `flow/lane_report.tcl` | per lane at SS and FF: rck insertion, capture skew, data offset; this is the report handed to integration |
| `clock-report` | `flow/clock_report.tcl` | clk_core and mclk insertion and skew over flops and macro clock pins, at SS and FF |
| `final-check` | `flow/check_final.tcl` | utilization, SLVT share, signal layers M1 to M7, clock-pin slew where the SDC limits it (it does not) |
| `four-state` | `tb/four_state/run.sh` | no control output unknown after reset, in Icarus |
| `latency` | `tb/latency/last_response.sh` | worst last-response time over the bench runs of the sign-off run |
| `scan-shift` | `tb/scan_shift/run.sh` | every chain traced and shifted in shift mode on the final netlist |

Each own check was seen to fail on a bad input (`tests/cases/check_final`,
`tests/cases/latency`, `tests/cases/scan_shift`, `tests/cases/floorplan_check`,
`tests/cases/eco_patch`, `tests/cases/spares`, and the databases before the
tree for the clock report). From scratch, release 1.0's build part takes
about two hours on 8 threads (80 minutes to detailed routing, 30 minutes for
the routed ECO, final stage and GDS), and each release's check part a little
over an hour (views 12 to 30 minutes, `signoff run` about 55 minutes, own
checks 15 to 25 minutes). The stamps hash file contents only, so a kept or
copied build folder is not rebuilt (`DEVELOPERS.md`).

The chain's wall time was measured once, on cl6 (commit 70e548a): 2 hours
52 minutes, with every build stage of the three releases current by its
stamps and the views of 1.0 and 1.1 current too, so the time is that of the
check parts: 1.0's and 1.1's side by side (about 60 minutes, 41 of them in
their two sign-off runs), then 1.2's (113 minutes: views, spare table and
spare checks 33, `signoff run` 54, own checks 27). A chain from an empty
build folder adds release 1.0's build part ahead of both lanes and runs the
ECO stages of 1.1 and 1.2 beside the check parts; it has not been timed in
one run.

Placement and routing repeat exactly only at one thread count. `NUM_CORES`
defaults to 8, the count that built every release, and `make threads`, run
at the end of `make signoff`, prints the count of each stage of the three
releases from its log. A stage built at another count gets a note that the
layout is not the release's.

## Release 1.1

    make signoff-1.1

Release 1.1 adds REVISION (ID bits 15:8, 0x01) and ERROR.READ_ONLY, as an ECO
on release 1.0's final database. The frozen RTL and scripts are not edited. The
RTL, model, case and testbench change is the patch `eco/release_1_1.patch`,
which make applies to a copy of the sources in `build/toadfish_gemv_1_1/src`.
The target builds release 1.0 first, or keeps it by the content stamps, and
then runs the steps below, each with a stamp of its own.

| Target | Script | Step |
|---|---|---|
| `eco-src`, `eco-synth` | `flow/synth.tcl` | patched copy, synthesized by the frozen script |
| `eco-patch` | `eco/netlist_patch.py` | gate patch from the two synthesized netlists, proved with z3 |
| `eco-1.1` | `eco/eco_1_1.tcl`, `eco/held_route.tcl`, `eco/held_route.py`, `flow/extract.tcl`, `eco/eco_1_1_repair.tcl` | cells in free sites, scan stitch, routing of the changed nets with every other wire held, repair of setup, slew and hold |
| `final-1.1` | `flow/final.tcl`, `flow/gds.py` | fill, final database, SPEF, GDS |
| `views-1.1` | `make views` on the ECO's folder | hand-off views; pin table and LEF pins compared with 1.0's |

`signoff-1.1` then runs `signoff run signoff/toadfish_gemv_1_1.toml` in the
patched copy, whose configuration includes the block's limits unchanged, adds a
`[frozen]` table against 1.0's final database and ECO goals, and runs the own
checks on the ECO's database, netlist and bench logs (lane, clock and final
reports, scan shift, last-response figure, four-state on the patched RTL) and
`eco-patch-bad`. CI applies the patch and runs the 1.1 configuration's design
and bench checks beside release 1.0's.

The ECO reroutes only the nets it changes. In the first build the detailed
router, run on the whole database, rerouted 129 nets beyond the ECO's lists,
about 94 of them nets whose wires the repair stage's incremental route had
taken off its SLVT-swapped cells (the window is now closed around the
swaps), and the rest untouched neighbours. The changed nets are now routed
in a scratch session in which every other net is held as special wiring (`eco/held_route.py`); a neighbour that blocks a new
pin is released for a second round. One whole-database route at the end of
the repair stage then clears the corner-spacing markers that the scratch
router does not see. `runs/release_1_1.rst` records the method, the faults
met on the way and the figures.

## Release 1.2

    make signoff-1.2

Release 1.2 adds spare cells for later metal-only fixes and restores hold
margin at FF, as an ECO on release 1.1's final database. The function,
bench and RTL are release 1.1's, and its sign-off runs in a copy of 1.1's
patched sources. The files of releases 1.0 and 1.1 are not edited.

| Target | Script | Step |
|---|---|---|
| `eco-1.2` | `eco/eco_1_2.tcl`, `flow/spares_lib.tcl`, `eco/held_route.tcl`, `flow/extract.tcl` | 69 spare groups in free sites (design specification, section 11), their tie nets and the two signal nets beside the g_queue[2] clock wire routed with every other wire held, extraction |
| `eco-1.2` | `eco/eco_1_2_hold.tcl` | spare supplies connected, hold at FF on this ECO's own parasitics, delay cells, nets across the spare flops' M2 shapes routed again, one whole-database route on M2 to M7 |
| `final-1.2` | `flow/final.tcl`, `flow/gds.py` | fill, final database, SPEF, GDS |
| `views-1.2` | `make views` on the ECO's folder, `eco/spare_check.tcl` | hand-off views, pin table and LEF pins compared with 1.0's, spare table written and read back |

`signoff-1.2` then runs `signoff run signoff/toadfish_gemv_1_2.toml`,
whose `[frozen]` table keeps pins, pin order, outline, placement, ports,
clock tree and logic of release 1.1 (the spare flops excepted, with the
reason), with goals on moved and added cells, rerouted nets, hold at 3 ps
and setup at release 1.1's 3 ps. Its own checks are the lane, clock and
final reports, the last-response figure, scan shift and four-state, as for
release 1.1, and `spare-check` (groups, ties, open outputs, supplies,
distance rule and the spare table), `spare-check-bad` (the cases in
`tests/cases/spares`) and `scan-shift-spares`. `runs/release_1_2.rst`
records the ECO.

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
| `flow/` | synthesis, floorplan, grid, scan, placement, clock tree, routing, ECO, GDS and view scripts, and the own checks |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | run table, run records, recorded sign-off figures and report excerpts |

## Open items

`runs/closure.rst` gives each class that the closure fixed, with its cause.
The points below are within the limits or outside what the sign-off
judges, or are work not yet done, and are stated so that nobody mistakes
them:

- `make signoff` ran all three releases to the end on one commit (cl6,
  commit 70e548a) with the build stages taken from the kept build folder by
  their stamps, not rebuilt. In that folder, release 1.2's spare stage and
  its extraction were run by hand with make's command line and the
  committed script, and make took them as built (`runs/release_1_2.rst`,
  section 5); its hold, final and GDS stages were run by make. A rebuild of
  all three releases from an empty folder has not been run in one go.
- Clock nets are routed without a non-default rule, with neither double
  spacing nor a shield. Release 1.1 lost 4.7 ps of hold at FF to one signal
  wire beside a g_queue[2] clock wire, which release 1.2 routed away again.
  A new layout of the block would route every clock net below the tree's
  drive buffers with double spacing (design specification, section 5.1).
- The mends of release 1.1's ECO scripts listed in `runs/release_1_2.rst`,
  section 8, are not made, since each reruns release 1.1's ECO.
- The scan checks (`flow/check_floorplan.tcl`, `tb/scan_shift/scan_trace.py`)
  accept spare flops outside the chains by the name prefix `spare_` alone;
  `spare-check` is what confirms that their pins are tied.
- The ECOs route their changed nets in a scratch session with every other
  net held as special wiring (`eco/held_route.py`), because the detailed
  router moves untouched neighbours otherwise. That router checks neither
  corner spacing against held wires nor a placed cell's shapes against
  held wires, so each ECO ends with one detailed route on the whole
  database, and release 1.2 first routes again the nets that lay on its
  spare flops' M2 shapes.

- Hold at FF on release 1.0 has 0.6 ps of margin, on one rsp_pack queue path
  (`u_rsp_pack.g_partial[1].stored[13]` to `g_queue[2].stored_data[45]`). The
  path had 5.3 ps before the slew repair of the routed ECO. A net that the repair
  split was rerouted beside the queue's clock wire and clocks it 4.7 ps later
  (`runs/release_1_1.rst`, section 8). The routed ECO of release 1.0 times hold
  against the parasitics from before its own changes, which read about 5 ps
  high (section 7 there).
- Releases 1.0 and 1.1 hold no spare cells, so a metal-only ECO is
  possible only from release 1.2 on.
- Release 1.1's stamps (synth, eco, final) share their names with the
  flow's, so make warns inside `make views-1.1` that it overrides those
  recipes, and the views sub-make of both ECO releases warns the same for
  their database and GDS rules. Those files are held with `-o`, so no stage
  runs from the flow's recipes; renaming release 1.1's stamps restarts its
  ECO.
- `flow/cts_core.tcl` takes the band edges of the clk_core tree (49.2, 107.5 and
  174.8 µm) and its east edge (125.0 µm) as fixed coordinates of this outline,
  not from the macro placement, so another outline needs them changed.
- clk_core skew is 62.5 ps at SS, within the 80 ps limit but above the 60 ps
  aimed for. The earliest sinks are the anchor flops beside the SRAM clock pins.
- The sign-off power analysis adds the limits' power of each macro to the macro
  model's own Liberty power, so macros count 141.6 mW of the 177.5 mW. The
  grid meets the drop limit at that power. The SRAM macros have typical views
  only, so every figure that rests on them is an estimate.
- Two mutants of the all draw survive and cannot be seen at the ports within a
  bench run: bit 21 of the JOBS_DONE counter (about two million jobs) and a
  lane-buffer read enable held high (the read data does not change).
- The hand-off netlist names every register, clock gate and macro by unit;
  combinational cells keep the numbered names of synthesis.
- The scan shift simulation shifts 128 random bits through each clk_core chain, not
  a full chain length, to keep its run near two minutes.
