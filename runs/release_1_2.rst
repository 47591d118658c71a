.. ===========================================================================
.. release_1_2.rst : release 1.2, spare cells and fast-corner hold
.. ===========================================================================

========================
Run record: release 1.2
========================

1. Change and method
====================

Release 1.2 adds spare cells in the base layers, so that later fixes can be
made in metal alone, and restores hold margin at FF, where release 1.1
signed off at +0.05 ps. Its function is release 1.1's. It is an ECO on
release 1.1's final database, in two stages with an extraction between
them, and the frozen scripts of releases 1.0 and 1.1 are not edited.

========================== ============================ ==============================================
Step                       Script                       Output
========================== ============================ ==============================================
spares                     ``eco/eco_1_2.tcl``,         69 spare groups in free sites, tie nets and
                           ``eco/spares.tcl``           two clock-wire neighbours routed with every
                                                        other wire held
extraction                 ``flow/extract.tcl``         SPEF of the ECO's own routed database
hold                       ``eco/eco_1_2_hold.tcl``     spare supplies, nets across the spare flops,
                                                        delay cells, whole-database route
final and GDS              ``flow/final.tcl``,          fill, final database, netlist, SPEF, GDS
                           ``flow/gds.py``
views                      ``make views`` on the ECO's  hand-off views, pins compared with 1.0's,
                           folder, ``eco/spare_check``  spare table
========================== ============================ ==============================================

2. Spare cells
==============

The mix of a group, the rule for their number and the distance rule are
given in the design specification, section 11. The spare stage labels every
cell of release 1.1 by the picture's unit rule, splits each control unit's
cells by k-means into one part for each started 1,500 cells (at least one
for each instance of the unit), and places a group at the cell nearest each
part's centre. It then samples the standard-cell rows on a 2 µm lattice and
adds a group at the lattice point that reaches most points beyond 21 µm of
every group, until none is left. Its output on release 1.1's database was::

    control unit u_rsp_pack: 14207 cells, 10 groups
    control unit u_sequencer: 6571 cells, 5 groups
    standard-cell area: 6889 samples at 2.0 um
    groups: 33 for control units, 36 for the distance rule
    spare cells: 828 in 69 groups
    start cells moved: 0
    spare rules: 69 complete groups, every row point within 22.7 um of one (rule 25.0 um)

The legalizer placed all 828 cells in free sites with every other cell
locked (largest move 2.9 µm from the planned site). Every input is tied to
the group's TIELO cell through one net a group, ``spare_g<N>_zero``, and the
cells and tie nets are dont_touch.

3. Hold at FF
=============

On release 1.1's final database, with its own SPEF and the flow's
constraints at FF, ten endpoints were under +3 ps, all of them D pins of
``u_rsp_pack.g_queue[2]`` (+0.05 to +2.99 ps), and seventeen were under the
hold stage's 4 ps target. Sign-off's shift mode had no endpoint under
+3.1 ps (a lane-buffer input of rck1, ``u_lane_buffer1.u_ram_high``
``wdata_in[61]``). The endpoints fall in two classes, given below.

=========================== ========= =============================== ===========================
Class                       Endpoints Cause                           Fix
=========================== ========= =============================== ===========================
g_queue[2] registers        17        signal wires on the M5 tracks   the two nets routed again
                                      beside the queue's drive0       with those tracks blocked
                                      clock wire make the clock late
lane-buffer input of rck1   1         short data path into the macro  one HB1 delay cell
=========================== ========= =============================== ===========================

The spare stage takes the clock nets from each register under the target
back to its clock gate and lists every signal net that runs for more than
20 µm on a track next to one of them. Two nets were found, both beside the
drive0 net of the g_queue[2] clock gate::

    clock neighbour: _025826_    33.3 um beside core_u_rsp_pack_g_queue_2_u_gate_u_cell_drive0
    clock neighbour: net7228     32.2 um beside core_u_rsp_pack_g_queue_2_u_gate_u_cell_drive0
    clock neighbours: 2 nets beside 10 clock nets of 17 registers

net7228 is the scan net that release 1.0's slew repair split and that the
release 1.1 record (section 8) traced. Both nets lost their wires, M5
obstructions were laid on the tracks either side of the clock wire's
segments, and the nets were routed with the tie nets. The obstructions were
removed after the route. One reroute of two nets served all 17 registers,
where delay cells would have needed one for each. The worst g_queue[2]
endpoint read, at FF on each database's own extraction:

=============================================== ============ ============
Endpoint                                        Release 1.1  Spare stage
=============================================== ============ ============
``u_rsp_pack.g_queue[2].stored_data[45]/D``     +0.05 ps     +6.93 ps
``u_rsp_pack.g_queue[2].stored_data[52]/D``     +0.44 ps     +7.33 ps
``u_rsp_pack.g_queue[2].stored_data[76]/D``     +0.81 ps     +7.69 ps
worst endpoint of the block                     +0.05 ps     +3.12 ps
=============================================== ============ ============

The hold stage then timed the block on the spare stage's extraction. One
endpoint was under the target, and got a delay cell::

    before  setup SS    3.01 ps  hold SS   25.32 ps  hold FF    3.12 ps
    hold: HB1xp67_ASAP7_75t_L in front of u_lane_buffer1.u_ram_high.u_macro/wdata_in[61] (3.12 ps, setup 987.3 ps)
    after   setup SS    3.01 ps  hold SS   25.32 ps  hold FF    4.41 ps

The target is the goal's 3 ps and 1 ps for wires that the final
whole-database route moves beside a repaired path, which the stage's timer
does not see. A delay cell goes only where setup at SS leaves twice its
delay and 4 ps more, because the cell is about twice as slow there. These
margins are derived here and were not tuned by trial.

4. Routing
==========

Every change is routed with ``eco/held_route.tcl`` unchanged from release
1.1. The spare stage routed 71 nets (69 tie nets and the two clock-wire
neighbours). The first round left 32 violations, all shorts and spacing
between a tie net and a held M2 wire at a spare cell's pins. Its 19 signal
nets were released for the second round, which left one short against a
clock leaf of ``g_queue[5]`` (``core_u_rsp_pack_g_queue_5_u_gate_u_cell_mid3_leaf1``),
and the third round, with that leaf released, ended with none. The stage
took 70 minutes at 8 threads, most of it in the router's late iterations of
the first two rounds.

The hold stage first connects the spare cells' supplies and then releases
every net with a wire on a spare cell's shapes above M1. Only the spare flop
(SDFHx1) has such shapes: its D pin and four obstructions on M2. The 69
flops' 483 shapes had 141 nets on them, seven of them clock nets. These and
the delay cell's two nets were routed in one round without violations. The
whole-database route that ends the stage found 79 violations after its
first iteration (48 M2 shorts, 21 end-of-line keep-outs, spacing) and none
after its fourth.

5. Faults on the way
====================

1. The spare cells are dont_touch, and ``global_connect`` passes over such
   cells (ODB-0383), so the first final database of the spare stage had all
   1,656 supply pins of the spare cells open. ``flow/check_placed.tcl`` on
   that database reported it, and the spare check, which now also judges
   the supplies, failed on it. The hold stage connects them with
   dont_touch lifted for the call.
2. The held route does not check two held shapes against each other, and a
   placed cell's pins and obstructions count as held. The spare flops' M2
   shapes therefore lay across 141 held nets without a reported violation.
   The first hold stage's whole-database route showed them (149 violations,
   114 of them M2 shorts) and did not clear any in three iterations, so it
   was stopped. The hold stage now releases those nets before its own held
   route.
3. Sign-off's frozen check counted the 69 spare flops as added registers in
   its clock tree and logic items (an early ``--only`` run on the spare
   stage's database). Both are listed under ``except`` with the reason.
   The same early run passed size, structure, equiv and crossings, and a run
   of ``constrained`` passed with the spare flops' clocks tied.
4. The spare stage's first run stopped on a Tcl error in its report line
   after 5 minutes. It ran again from the start.

The spare stage's successful run was made by hand with the committed script
and make's command line (``ECO_START_ODB``, ``ECO_START_SPEF``,
``CORNERS=fast``, 8 threads), and its database, held-route folder and log
were placed in the build folder after make had written the stage's stamp;
the extraction was run the same way. Make then took both as built and ran
the hold stage, final stage and GDS itself.

6. The scratch session from the .odb
====================================

The head comment of ``eco/held_route.py`` (release 1.1) says that a scratch
session from the .odb crashed on the conversion of held nets to special
wiring. That was read in the tool's notes and not seen here. It was tried
once: the held route's DEF of the spare stage was written to an .odb, and a
copy of ``held_route.py`` that reads it with ``readDb`` was run with one
router iteration. It converted 78,947 nets to special wiring with 1,528,520
shapes, routed the 71 nets and wrote 20,026 wire steps (exit 0). The crash
was not reproduced. The comment is part of release 1.1's ECO stamp, so it
stays as it is until a rebuild of release 1.1 can be shown to equal cl3
byte for byte (section 8).

7. make signoff-1.2 on cl5
==========================

cl5 is a clean clone of commit 165674c. Its build folder holds copies of
cl3's release 1.0 and 1.1 builds, whose final DEF and netlist equal cl2's
and cl3's byte for byte, and release 1.2's ECO stages, run there as section
5 describes. ``make signoff-1.2`` found every build part current by its
stamps and ran none of them. Its parts ended as below.

=================== ======= ==================================================================
Part                Result  Cause
=================== ======= ==================================================================
flow                passed  all three releases current by their stamps
views               failed  ``flow/views_check.tcl`` failed its unit names item: the 69 spare
                            flops carry their group, not a unit, in their names
spare-check         failed  no spare table, since the views target stopped before writing it
spare-check-bad     failed  the same (three cases failed as expected, ``moved_spare`` for the
                            missing table)
signoff run         failed  signoff-13: 27 checks passed, routing failed on one net routed on
                            M8 (below)
lane-report         passed  rck1 100.9 ps, 12.3 ps, 78.8 ps at SS (worst lane)
=================== ======= ==================================================================

The views check now counts registers named ``spare_g<N>_`` apart and
passes (views of the same build: "all 13169 registers, clock gates and
macros are named after their unit, 69 spare flops after their group"). The
views, spare table and spare checks then passed on the same build::

    ok   pins       pin table and LEF pins of release 1.2 equal release 1.0's (1672 LEF pins)
    ok   spare groups     69 complete groups, 828 cells; every input on its group's tie cell, every output open, supplies connected, dont_touch, outside the macro keep-outs
    ok   spare distance   every row point within 22.7 um of every cell of a complete group (rule 25.0 um)
    spare_check: 828 spare cells against 75940 logic cells (1.09%), 98.6 um2 (0.25% of the core)
    ok   spare table      828 rows equal the database's spare cells
    spare-check-bad: driven_output fails as expected (spare_g1_inv_x1/Y drives)
    spare-check-bad: moved_spare fails as expected (in the table)
    spare-check-bad: untied_input fails as expected (spare_g0_nand2/A is not tied)
    spare-check-bad: west_groups_removed fails as expected (row points lie beyond)

signoff-13 failed one item::

    FAIL  routing      4 of 5 items passed, 2137 s
            fail top_layer: 1 nets above M7: lane_write_data[322] on M8 at 19.728 172.916 um

The net is one of the 141 that the hold stage released from the spare
flops' shapes. The scratch session of the held route runs the detailed
router with no top routing layer, and it took 0.77 µm of M8 to cross a
lane-buffer macro. Release 1.1's held routes happened to stay on M7. The
hold stage now takes the wires off any of its nets that reach above M7,
lets the whole-database route route them within the session's
``set_routing_layers`` (M2 to M7), and fails if any net of the block still
has a wire above M7. The first try gave ``detailed_route`` its own layer
options, which this OpenROAD rejects (DRT-0509), and stopped there. The file
of the held route is release 1.1's and stays unchanged (section 8). The
hold and final stages were built again with the fix in the kept build
folder (commit 13772de's scripts). Its held route gave the same 143 nets
without violations, one net lost its M8 wire, and the whole-database route
again went from 79 violations after its first iteration to none. The final
check of the rebuilt database then read::

    ok   signal layers        0 of 2449845 wire and via shapes above M7, on 0 of 79019 routed nets
    ok   utilization          54.8% of the core in cells, taps and macros (at least 52%)
    check_final: all passed at slow

Its views, sign-off run and own checks ran in ``make signoff`` on cl6
(section 9). signoff-13's setup, hold, cell counts, utilization, IR drop,
power and skew figures equal those of signoff-16 in the table of section 9;
only the count of rerouted nets differs (298 against 297), and the
one-net difference was not traced. signoff-13's 298 rerouted nets were the
228 that the two stages routed (69 tie nets, 2 clock-wire neighbours, 20
nets released by the spare stage's held route, 141 nets over the spare
flops, five of them tie nets, and the delay cell's 2) and 70 that the
whole-database route reworked. That sign-off run took 37 minutes at 7
jobs.

8. Mends of release 1.1 left as they are
========================================

An edit to a file of release 1.0 or 1.1 is made only where the rebuilt
final DEF and netlist of that release can be shown equal to its release
build. Every file named below is hashed into release 1.1's ECO or repair
stamp, so an edit reruns release 1.1's ECO (about two hours with
release 1.2 after it), and no such rebuild fitted in this work. They stay,
listed:

- ``eco/held_route.py``: the head comment on the .odb session (section 6).
- The router-log parse (the violation count read from a detailed route's
  log) stands in ``eco/held_route.tcl`` for each round and in
  ``eco/eco_1_1_repair.tcl`` for the whole-database route, and release 1.2's
  hold stage has a third copy. One procedure in ``held_route.tcl`` should
  serve all.
- ``eco/eco_1_1_repair.tcl`` keeps a per-net check for nets without wires
  that its block-wide check at the end of the stage covers.
- The whole-database route belongs inside the held route, as its last step,
  so that the ECO stage's own routed database is clean. Release 1.2's stages
  call it after the held route as release 1.1's repair stage does.
- The line of release 1.1's repair stage that reports the violations "at the
  start" prints the count after the first iteration; release 1.2's says so.
- The views sub-make of an ECO release reuses the flow's rule names for the
  ECO's folder, so make warns that it overrides the recipes of
  ``5_3_eco.odb``, ``6_final.odb`` and ``6_final.gds``. Those files are held
  with ``-o``, so no stage runs from the flow's recipes. Release 1.2's own
  stamps are named apart from the flow's and release 1.1's.

9. make signoff on cl6 and the release run
==========================================

cl6 is a clean clone of commit 70e548a whose ``build/`` links the kept
build folder (DEVELOPERS.md). The folder holds copies of cl3's release 1.0
and 1.1 builds, their views made again for the views check's change of
commit 13772de, and release 1.2 as built in sections 5 and 7. ``make
signoff`` found every build stage of the three releases, and the views of
1.0 and 1.1, current by their stamps and ran none of them. It made release
1.2's views and spare table, and ran the three sign-off runs and every own
check. Its summary, with the part lines of each release joined (the lines
as printed are in ``runs/reports/make_signoff_cl6.txt``)::

    release 1.0:  flow, views, signoff run, lane-report, clock-report,
                  final-check, four-state, latency, scan-shift: passed
    release 1.1:  flow, views, signoff run, lane-report, clock-report,
                  final-check, latency, eco-patch-bad, scan-shift,
                  four-state: passed
    release 1.2:  flow, views, spare-check, spare-check-bad, signoff run,
                  lane-report, clock-report, final-check, latency,
                  scan-shift, scan-shift-spares, four-state: passed
    Elapsed (wall clock) time (h:mm:ss or m:ss): 2:51:43
    Exit status: 0

Every stage log of the three releases records 8 threads (``make threads``,
run at the end of the target). The sign-off runs were:

========== ======= ============ ====================================================
Run        Release Verdict      Figures
========== ======= ============ ====================================================
signoff-14 1.0     SIGNOFF PASS 27 passed; the 15 recorded figures equal the
                                committed rows of release 1.0
signoff-15 1.1     SIGNOFF PASS 28 passed; the 15 recorded figures equal the
                                committed rows of release 1.1
signoff-16 1.2     SIGNOFF PASS 28 passed; release 1.2's first 15 rows
========== ======= ============ ====================================================

The 1.0 and 1.1 runs ran side by side in the check lane's two slots, 41
minutes each, and their own checks took 17 minutes more. Release 1.2's
check part then took 113 minutes: views, spare table and spare checks 33,
the sign-off run 54 and own checks 27. The release builds of 1.0 and 1.1
were compared with cl2's and cl3's::

    cmp build/toadfish_gemv/6_final.def cl2: exit 0
    cmp build/toadfish_gemv/6_final.v cl2: exit 0
    cmp build/toadfish_gemv_1_1/6_final.def cl3: exit 0
    cmp build/toadfish_gemv_1_1/6_final.v cl3: exit 0

Release 1.2's own checks gave, on the rebuilt database (one line each,
shortened from the lines in the same report excerpt)::

    lane_report: all lanes met (worst rck1: 100.9 ps, 12.3 ps, 78.8 ps at SS; 60.1 ps, 10.4 ps, 48.0 ps at FF)
    clock_report: both clocks met at slow (clk_core 294.4 ps, 63.1 ps) and at fast (202.5 ps, 45.0 ps)
    ok   signal layers        0 of 2449845 wire and via shapes above M7, on 0 of 79019 routed nets
    check_final: all passed at slow, all passed at fast
    latency: worst 13 over 12 runs, bound 14 (output register at E12, bound E13)
    scan_trace: 13139 scan flops, 16 flops without scan, 13070 flops in 10 chains, 69 spare flops outside
    scan_shift: 10 chains passed
    spare_check: 0 failed (69 complete groups, 828 cells, every row point within 22.7 um)

The figures of signoff-16 are set against release 1.1's below.

=============================== ======================== ========================
Figure                          Release 1.1 (signoff-12)  Release 1.2 (signoff-16)
=============================== ======================== ========================
setup at SS                     +3.0 ps                  +3.2 ps
hold at SS, TT, FF (func)       +25.3, +12.0, +0.05 ps   +25.3, +14.2, +4.4 ps
hold at FF (shift)              +3.1 ps                  +4.4 ps
cells added, moved, resized     58, 0, 43 (against 1.0)  829, 0, 0 (against 1.1)
nets rerouted                   193 (ceiling 259)        297 (ceiling 496)
placed cells                    76,633                   77,462
utilization                     54.5%                    54.75%
wire length                     624,960 µm               625,475 µm
IR drop (VSS)                   2.04%                    2.04%
power, leakage at SS            177.54 mW, 3.650 mW      177.55 mW, 3.656 mW
clock skew, port skew           57.6 ps, 28.1 ps         57.2 ps, 28.0 ps
routing                         passed                   passed, 0 nets above M7
=============================== ======================== ========================

The rerouted nets are those that the two stages routed and those that the
whole-database route reworked; section 7 splits them for the first build.

After ``make signoff`` had ended and written signoff-16's rows into release
1.2's source copy, ``signoff run signoff/toadfish_gemv_1_2.toml --release``
ran there on the same build at 7 jobs (release-3, 61 minutes,
``runs/reports/release-3.txt``)::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS toadfish_gemv_1_2: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Its record check compared the 15 figures with signoff-16's rows, and every
other check gave the figures of signoff-16.

The commit that records this section (after 70e548a) changes only
README.md, ``doc/integration.rst`` and files in ``runs/``. Of these, only
``doc/integration.rst`` is hashed by a stamp, that of release 1.1's source
copy. In a clean clone of that commit linked to the same kept build
folder, ``make final-1.2 views-1.2`` copied release 1.1's sources again
(``copying 130 source files``, and the patch) and ran nothing else (exit 0):
every build and views stage of the three releases stayed current.

10. Open
========

- ``make signoff`` on cl6 took every build stage from the kept build folder
  by its stamps. Release 1.2's spare stage and its extraction in that
  folder were run by hand with make's command line and the committed
  script (section 5), so no make run has yet built release 1.2's spare
  stage itself, and no run has rebuilt the three releases from an empty
  build folder in one go; the chain's wall time from scratch is not
  measured.
- signoff-13's rows, from a failed run, are not kept; runs/signoff.csv
  holds signoff-16's.
- The spare stage takes its lattice pitch from the first two lattice points,
  which assumes that the first row span holds more than one point; it held
  here (2.0 µm), and the stage is part of the release 1.2 stamp.
- The spare stage took 70 minutes, most of it in the held route's late
  iterations over pins of spare cells under held M2 wires. Choosing sites
  whose M2 is free of held wires would shorten it and would also spare the
  hold stage its 141 released nets.
- ECO procedures stand in several copies: the legalize-with-everything-locked
  block (lock, ``detailed_placement``, unlock, ``check_placement``) in
  ``flow/eco.tcl``, ``eco/eco_1_1.tcl``, ``eco/eco_1_1_repair.tcl``,
  ``eco/eco_1_2.tcl`` and ``eco/eco_1_2_hold.tcl``; the router-log parse and
  the block-wide check for nets without wires in ``eco/eco_1_1_repair.tcl``
  and ``eco/eco_1_2_hold.tcl``, whose delay-cell loop is also a copy of the
  former's; ``driver_inst`` in both; ``wire_boxes`` in both release 1.2
  stages, with a small difference (the hold stage's also returns via
  outlines). One shared ECO procedure file should serve them. Each file is
  in a release's stamps, so the merge reruns release 1.2 (about two and a
  half hours) or release 1.1, and it was not made.
- In the Makefile, ``signoff-1.1-checks`` and ``signoff-1.2-checks`` are near
  copies (``eco-patch-bad`` against the spare checks) and could share one
  macro. They were left as ``make signoff`` ran them on cl6.
- ``views-1.2`` runs ``eco/spare_check.tcl`` twice (write the spare table,
  then read it back), so the unit labelling runs twice (about 35 s each on
  cl6); one session could write and read.
