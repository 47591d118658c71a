.. ===========================================================================
.. release_1_1.rst : release 1.1, functional ECO on the release 1.0 layout
.. ===========================================================================

========================
Run record: release 1.1
========================

1. Change and method
====================

Release 1.1 adds REVISION to ID bits 15:8 (0x01, so ID reads 0x54470140)
and READ_ONLY to ERROR bit 3, which a register write to ID, STATUS,
JOBS_DONE or BEATS sets on the edge at which the write takes effect. Both
are stated, release by release, in the interface specification, sections
6.1, 6.2 and 7.1. The change is made as an ECO on release 1.0's final
database. The frozen RTL and scripts of release 1.0 are not edited, so
``make signoff`` still rebuilds release 1.0, and cl3's rebuild of its ECO
and final stage gave cl2's final DEF and netlist byte for byte.

The RTL, reference model, generated cases and testbench of release 1.1 are
one patch, ``eco/release_1_1.patch``. ``make eco-src`` copies the sources
into the ECO's build folder and applies it there, and the frozen synthesis
script then synthesizes the patched copy. The steps that follow are given
below.

========================== ============================ ==============================================
Step                       Script                       Output
========================== ============================ ==============================================
gate patch                 ``eco/netlist_patch.py``     cells and connections to add, from the two
                                                        synthesized netlists and the names of 1.0's
                                                        final netlist
ECO                        ``eco/eco_1_1.tcl``          1.0's final database with the patch placed in
                                                        free sites, stitched into scan and routed
extraction                 ``flow/extract.tcl``         SPEF of the patched, routed database
repair                     ``eco/eco_1_1_repair.tcl``   setup, slew and hold of the patched paths
final and GDS              ``flow/final.tcl``,          fill, final database, netlist, SPEF, GDS
                           ``flow/gds.py``
views                      ``make views`` on the ECO's  the hand-off views, and the pin table and LEF
                           folder                       pins compared with 1.0's
========================== ============================ ==============================================

2. Gate patch
=============

No tool computes a functional patch, so ``eco/netlist_patch.py`` derives one
from the frozen synthesized netlist (1.0) and the patched one (1.1). The
two differ far beyond the change, because ABC maps the whole flat design
again: only 24,516 of the patched netlist's 53,852 gates match a frozen gate
by structure. The script therefore matches by function.

Every register output, port and macro output of 1.0 gets a random
word of 32,768 bits, in blocks in which each bus draws its own density of
ones, and both netlists are simulated with the same words. A register input
whose word differs is changed. A register input that reads a new register
but simulates alike is proved equal by z3 or taken as changed. Two inputs
changed, ``u_rsp_pack.hrsp_data[8]/D`` (REVISION bit 0) and
``hrsp_data[3]/D`` (READ_ONLY in an ERROR answer), and one register was
added, ``u_csr.error[3]``.

The new function of each changed input covers the old one, which z3
proved, so the old logic is kept and ORed with a term that holds only the
difference. Inputs that the term does not read are found by simulation and
proof and set to 0, the remaining terms (70 and 92 inputs) are synthesized
together in yosys with the frozen script's cells, and each synthesized
output is proved equal to its term. The new flop's input takes the patched
netlist's cone. Every gate of the term and the cone whose word matches a
frozen net, or its complement, is proved equal and taken from 1.0 instead.
The late paths from ``hrsp_ready`` to the two inputs then gain one OR gate.

The first trial replaced the two inputs' whole cones with the patched
netlist's gates (40 cells). The copied read multiplexer collected queue
words spread over 150 µm of the east edge, and setup at SS read -261 ps.

The patch of cl3 is summarized below (``eco_patch_summary.txt``). Its 192
proofs were all decided by z3.

::

    register inputs changed      2
    register inputs rectified    2
    registers added              1
    difference term gates        40
    patch cells                  49
    patch nets                   49
    frozen nets read             96
    proofs run                   192
    frozen gates left unloaded   0

``make eco-patch-bad`` gives the script the frozen netlist as the patched
one, and a patched netlist without the register of ERROR bit 0 (a sed
script in tests/cases/eco_patch), and the script stops on both:
``the two netlists do not differ in simulation`` and ``6 gates not reached
by simulation, a loop or an undriven net``.

3. ECO on the layout
====================

The ECO stage reads release 1.0's final database with its SPEF at SS,
takes the fillers out and creates the patch's cells. A net of 1.0 that the
patch reads and that has less than 60 ps of setup slack in 1.0 feeds the
patch through a buffer beside its driver, so that its own paths keep about
their old load. Eight nets were below the margin, between 11.6 and 49.4 ps.
The second trial had no such buffers, and the host request path through
``_063535_`` (14.1 ps in 1.0) fell to -29 ps, from a 29 µm branch to one
gate of the difference term.

Each new cell starts at the mean position of the pins it connects to, and
the legalizer places it in the nearest free site with every cell of 1.0
locked. The 57 new cells landed within 12.1 µm of their estimates and no
start cell moved. The new flop ``u_csr.error[3]`` takes the scan twin of its
master (SDFHx1), the scan enable of the other ERROR flops and the clk_core
leaf that clocks two of the three (``core_group22_mid0_leaf3``), so the
tree gains no cell. It joins the clk_core chain of the nearest scan flop,
after ``u_scaler.result_tag[6]`` and before ``u_scaler.result_code[1]``.

The 155 nets whose pins changed lose their wires and get guides from an
incremental global route. The detailed router, run on the whole database,
also moves the wires of neighbours that the change does not touch, and
wire type FIXED and dont_touch do not stop it: on the first cl3 build
(signoff-7) it moved 129 such nets, and the goal on rerouted nets failed
(section 6). The changed nets are therefore routed by ``eco/held_route.tcl``
in a scratch session (``eco/held_route.py``). The session reads the ECO
database as DEF, makes every other net a special net whose wires, vias and
patches become special wiring, so that the router treats them as fixed,
routes the changed nets along the ECO session's guides and writes their
wiring as wire-encoder steps, which the ECO session puts back into its
database. No other net's wiring is written.

With every wire held, some new pins had no free access track on M2. A full
trial held every net and stayed at 16 to 22 violations on M2 beside the new
cells after 38 iterations, and was stopped. The held route therefore runs
in rounds. The first runs 12 router iterations; each held signal net that
the router's report names in a violation is then released, its wires are
taken out in the scratch session, and it is routed with the changed nets in
the next round, up to four rounds. Clock nets stay held unless no signal net
is named. On the build of commit 48f31c1 in cl3 the stage printed::

    held_route eco_1_1 round 1: 155 changed and 0 released nets, 13 violations
    held_route eco_1_1 round 1: 10 held nets released: net2279 {u_rsp_pack.entry_data\[234\]} _005827_ _025411_ _025447_ _025164_ _012459_ _019489_ _007703_ _001251_
    held_route eco_1_1 round 2: 155 changed and 10 released nets, 0 violations
    held_route eco_1_1: 155 changed and 10 released nets, 165 wires written back

No clock net was released. The first round took 14 minutes and the second
4, at 8 threads, beside a sign-off run of release 1.0 on the same machine.
Given a net list that names a net which still has wires, the scratch
session stopped with ``held_route: FAIL net _000000_ still has wires in the
DEF``.

The repair stage then read the SPEF of the routed patch at SS and FF in one
session. On commit 7555b5f it printed the lines below.

::

    before  slow   hold patched    24.3 design    24.3  setup patched   -25.4 design   -25.4
    before  fast   hold patched    -5.2 design    -5.2  setup patched   213.0 design   213.0
    isolation: 0 buffers
    setup pass 1: 10 failing endpoints, 2 cells to SLVT
    setup pass 2: 10 failing endpoints, 43 cells to SLVT
    setup: 2 patched and 43 start cells swapped to SLVT, 0 left for hold
    slew and capacitance: 0 patched drivers enlarged
    hold: HB2xp67_ASAP7_75t_L in front of u_csr.error[3]$_SDFF_PP0_/SI (-5.2 ps)
    hold: 1 delay cells
    after   slow   hold patched    37.5 design    25.3  setup patched     8.1 design     3.0
    after   fast   hold patched    13.3 design     0.1  setup patched   237.0 design   232.2
    held_route eco_1_1_repair round 1: 2 changed and 0 released nets, 0 violations
    whole-database route: 4 violations at the start, 0 at the end

The swaps keep every footprint, so they need no new route. The delay cell
splits one net, and its two nets were routed with every other wire held, in
one round. The stage then runs the detailed router once on the whole
database, where every wire is a regular net again, because the scratch
router does not keep corner-to-corner spacing against held wires (signoff-10
below). It started from the routed state, found 7 violations during its
first iteration and 4 after it (the figure that the stage prints as "at the
start"), and ended with 0 after three iterations, in 21 minutes at 8
threads. The stage then checks that no net of the block is without wires,
and the final stage filled the rows again and wrote the GDS.

Two faults of the held route were found on the way, each by sign-off:

* signoff-9 (commit 48f31c1, stopped after its lvs check) found 94 nets
  open. The repair stage's incremental global route took the wires off every
  net of a cell that it swapped to SLVT, and the held route routed only its
  listed nets; before the held route, the whole-database router had routed
  them again, and they were part of the 129 neighbours of signoff-7. Shown on
  one inverter, whose two nets lost their wires when it was swapped inside
  the incremental window and kept them when swapped outside it. The stage
  now closes the window around its swaps and fails on any net of the block
  left without wires.
* signoff-10 (commit cf7a735) passed lvs, slack and the goals (166 rerouted
  nets) and failed routing and drc: the router's check found 6
  corner-to-corner markers on M2, 23 on M3, 3 end-of-line keep-out markers
  and one spacing marker on M2, and the deck 6 M3.S.6 corner-to-corner
  markers, all beside the new cells. The router of the scratch session, which
  saw the held wires as special wiring, had counted 0. The whole-database
  route above was added for them.

In the first round the held routes of the ECO stage in cl3 and in a second
clone (cl4, started from the same 1.0 build) wrote the same wire steps and
released the same 10 nets.

On the way, the first cl3 run of the repair stage missed the delay cell's
net: the incremental global route started after the edit, so the net got no
guide and the detailed route left it without wires while counting 0
violations. That run's sign-off (signoff-6, on commit 15868f2) found the net
open in lvs and without parasitics. The route now starts before the first
edit, and the stage fails on a rerouted net without wires. A rerun then
stopped on a name from that run, because the repair stage appended its nets
to the ECO stage's list; the repair stage now writes a list of its own.

4. make signoff-1.1
===================

``make signoff-1.1`` ran in build cl3, a clean clone of the repository into
which cl2's release 1.0 build folder was copied. The content stamps kept
1.0's stages up to routing. 1.0's routed ECO and final stage ran again
(their script had changed after the release) and reproduced cl2's final
DEF and netlist. make was stopped and started again on each fix, and no
stage was started by hand; the stamps then reran the stages from the one
whose inputs had changed. Every stage ran at 8 threads. The sign-off runs of
release 1.1 are listed below.

=========== ======= =================================================================
Run         Commit  Result
=========== ======= =================================================================
signoff-6   15868f2 lvs and parasitics failed: a delay-cell net without wires
signoff-7   ac1cdf8 goals (286 rerouted nets against 259) and record failed;
                    27 passed
signoff-9   48f31c1 stopped after lvs, which found 94 nets open (section 3)
signoff-10  cf7a735 routing and drc failed (corner-to-corner markers beside the new
                    cells, section 3); goals passed with 166 rerouted nets
signoff-11  7555b5f SIGNOFF PASS, 28 passed (full run, --record, by hand)
signoff-12  7555b5f SIGNOFF PASS, 28 passed
release-2   7555b5f SIGNOFF PASS, 29 passed
=========== ======= =================================================================

On commit 7555b5f the synthesis and gate patch are those of 8d541f9, the
ECO stage that of 48f31c1, and the repair stage and all after it those of
7555b5f. signoff-11 is a full ``signoff run --record`` started by hand in
the patched copy as soon as the final database was written, beside the
views and sign-off run (signoff-12) of ``make signoff-1.1``, because a
release run compares its figures with a recorded row and the session's time
did not allow the three runs one after the other. release-2 is ``signoff run
--release`` in the patched copy on the same database, started when
signoff-11 had recorded. All three ran the same configuration on the same
database at ``-j 8``. The target printed the lines below.

::

    make signoff-1.1:
    flow: passed
    views: passed
    signoff run: passed
    lane-report: passed
    clock-report: passed
    final-check: passed
    latency: passed
    eco-patch-bad: passed
    scan-shift: passed
    four-state: passed

signoff-11 and signoff-12 ended with this verdict, and release-2 with the
second (its record check compared its figures with signoff-11's rows)::

    SIGNOFF PASS toadfish_gemv_1_1: 28 passed; not applicable: lock, antenna,
    rebuilt, levels, faults, record

    SIGNOFF PASS toadfish_gemv_1_1: 29 passed; not applicable: lock, antenna,
    rebuilt, levels, faults

The clone has no locked limits beside it, so the lock check had nothing to
compare there; ``signoff lock`` in the repository printed ``LOCK PASS``.

The frozen check of signoff-11 compared the final database with release
1.0's. Its items and the ECO figures (report.json) were::

    pins 0 changes, pin_order 0 changes, outline 0 changes, placement 0 changes,
    ports 0 changes, clock_tree 0 changes (1 allowed by frozen.except),
    listed: 0 frozen.except names that match no change
    cells_added 58, cells_removed 0, cells_resized 43, cells_moved 0,
    nets_rerouted 193

The ECO stage routed 155 changed and 10 released nets and the repair stage
2. signoff-10, on the same ECO stage without the whole-database route,
counted 166 rerouted nets, so that route reworked 27 more beside the new
cells, against the 129 neighbours that the router moved on signoff-7.

The ECO stage takes every filler out and the final stage fills the rows
again, so 197 fewer fillers stand beside the new cells (559,216 against
559,413). The placement item of the frozen check ignores fillers: it passed
with no change, and cells_added counts the new cells only.

The own scripts of ``make signoff-1.1`` printed these result lines on the
final database of 7555b5f (runs/reports holds the excerpts).

::

    lane_report: all lanes met                       (slow and fast)
    clock_report: both clocks met at slow
    clock_report: both clocks met at fast
    check_final: all passed at slow
    check_final: all passed at fast
    latency: worst 13 over 12 runs, bound 14 (output register at E12, bound E13)
    netlist_patch: FAIL the two netlists do not differ in simulation
    netlist_patch: FAIL 6 gates not reached by simulation, a loop or an undriven net (first _071455_)
    chain 8  clk_core   2399 flops  0 inverters  parity odd   128 bits  passed
    scan_shift: 10 chains passed
    four_state: PASS

The two netlist_patch lines are the expected stops of eco-patch-bad. The
clock report gave clk_core 231.3 to 294.1 ps at SS (62.8 ps of skew) and
157.5 to 202.5 ps at FF (45.0 ps), and the final check 54.5% utilization
and 2,079 SLVT cells of 76,633 (2.7%). signoff-7's build had 62.5 ps and
2,091. The four-state simulation ran on the
patched RTL.

The views target wrote every view of release 1.1 and passed each of its
read-back checks. The pin table (1,702 lines) and the PIN sections of the
abstract LEF (13,404 lines) equal release 1.0's, by the diff in ``make
views-1.1``, which printed::

    ok   pins       pin table and LEF pins of release 1.1 equal release 1.0's (1672 LEF pins)

The same diff, given a copy of the 1.1 pin table with one pin moved by one
track (lane0_data[0] from y = 2.172 to 2.226 µm), printed the changed line and
returned 1.

The lane report of release 1.1 equals release 1.0's: worst lane rck1 with
100.9 ps insertion, 12.3 ps capture skew and 78.7 ps offset at SS, and 60.0,
10.4 and 48.0 ps at FF.

5. Figures
==========

The main figures of signoff-11 are listed below with release 1.0's
(release-1), signoff-7's (the first 1.1 build, before the held route) and
the limits.

=============================== ======================== ======================== ======================== ===================
Figure                          release-1 (1.0)          signoff-7 (1.1, first)   signoff-11 (1.1)         Limit
=============================== ======================== ======================== ======================== ===================
setup, SS                       +2.4 ps                  +2.6 ps                  +3.0 ps                  0
hold, FF / TT / SS              +0.6 / +12.6 / +25.5 ps  +0.3 / +12.2 / +25.2 ps  +0.05 / +12.0 / +25.3 ps 0
slew at SS, worst               282.4 ps                 282.4 ps                 282.4 ps                 320 ps
clk_core port skew, SS          27.9 ps                  27.8 ps                  28.1 ps                  44.45 ps
clock slew at TT                30.6 ps                  30.6 ps                  30.6 ps                  60 ps
IR drop, VDD / VSS              1.56% / 2.04%            1.56% / 2.04%            1.56% / 2.04%            3%
power at SS, workload           177.5 mW                 177.5 mW                 177.5 mW                 none set
placed cells                    76,575                   76,633                   76,633
synthesized cells               67,110                   67,003                   67,003
router and deck violations      0                        0                        0                        0
coverage, lines / branches      100% / 99.7%             100% / 99.7%             100% / 99.7%             90%
mutants, all / control draw     28 of 30 / 20 of 20      28 of 30 / 20 of 20      28 of 30 / 20 of 20      85% / 70%
=============================== ======================== ======================== ======================== ===================

Hold at FF is the thinnest margin of release 1.1: +0.05 ps (0.053 ps in
report.json) on the same path as release 1.0's worst, from
``u_rsp_pack.g_partial[1].stored[13]`` to
``u_rsp_pack.g_queue[2].stored_data[45]`` (section 8), which lost 0.6 ps
against release 1.0. It is met, by a margin below any model's accuracy.
The repair stage holds the patched paths to 12 ps at FF and reads this
path, which the patch does not touch, at +0.1 ps in its own session. The
cause of the loss was not traced; section 8 shows that this path moves with
the coupling of the g_queue[2] clock wire, and the ECO routes new nets in
that part of the east edge.

6. ECO targets
==============

The configuration holds three goals, each counted from the gate patch
(the configuration gives the sum).

=============== ======= ========= ========== ============================================
Figure          Ceiling signoff-7 signoff-11 Counted from
=============== ======= ========= ========== ============================================
cells_moved     0       0         0          no start cell moves in an ECO of free sites
cells_added     150     58        58         49 patch cells, a buffer for each of the 96
                                             nets read, a delay cell for each of 5 endpoints
nets_rerouted   259     286       193        the patch's nets and the nets it reads or
                                             rewires, with their buffers and delay cells
=============== ======= ========= ========== ============================================

The 58 added cells are the 49 of the patch, 8 buffers on nets read and one
delay cell. On signoff-7 the ECO and repair stages listed 157 rerouted nets
and the whole-database router moved 129 others, about 94 of them the nets
of swapped cells that the incremental route had stripped (section 3). The
stages' lists of signoff-11's build hold 167 nets (155 changed, 10
released neighbours, the 2 nets of the delay cell). signoff-10, whose build
had no whole-database route, counted 166 rerouted nets, and signoff-11 27
more, which that route reworked beside the new cells. cells_resized (43) counts the start cells swapped to SLVT, for
which no goal is set.

7. Hold at FF: the routed ECO against sign-off
==============================================

On cl2 the routed ECO of release 1.0 printed +5.6 ps of hold at FF after
its hold cells, where sign-off read +0.6 ps. Sign-off's FF session was
repeated in an OpenROAD session of its own (same libraries, SPEF, SDC and
case analysis), which gave +0.6 ps on the same path, and one setting was
then changed at a time toward the ECO session's. The results are given
below (worst FF hold, and the path from ``u_rsp_pack.g_partial[1].stored[13]``
to ``u_rsp_pack.g_queue[2].stored_data[45]``, in ps).

===== ================================================ ====== =====
Row   Setting                                          Worst  Path
===== ================================================ ====== =====
0     sign-off's FF session on 6_final with its SPEF   +0.6   +0.6
1     SPEF read only after the SDC                     +0.6   +0.6
2     the platform's sequential libraries              +0.6   +0.6
3     the flow's SDC mode (scan_en free)               +0.6   +0.6
4     the SDC's own settings only                      +0.6   +0.6
5     SS and FF in one session, SPEF read per corner   +0.6   +0.6
6     5_3_eco.odb in place of 6_final.odb              +0.6   +0.6
7     5_2_route.spef in place of 6_final.spef          +5.5   +6.1
===== ================================================ ====== =====

Row 7 is the ECO session's setting, and it matches the ECO's log to
0.1 ps. The whole gap comes from the parasitics. The ECO times hold against
the SPEF extracted from 5_route.odb, before its own changes, so the nets
that it creates have no parasitics there and the nets that it reroutes keep
their old coupling. The capture clock of the g_queue[2] registers arrives
4.7 ps early in that SPEF, the path read +6.1 ps, just above the 6 ps hold
margin, and it was not repaired. Loading both corners in one session costs
a further 0.5 ps on the worst endpoint with the route SPEF and nothing with
the final one. No step of the release 1.0 flow times hold on the final
parasitics, since final.tcl reports setup only.

The 9 ps offset that eco.tcl subtracts from hold paths that start at an
input port was found reversed on cl2: with both corners loaded the host
port paths read 1.4 ps lower, not higher, than in a session of FF alone.
The offset makes port paths about 10 ps more pessimistic than needed. It
costs hold cells and setup room but does not change the printed figure.

The gap on release 1.0 is therefore about 5 ps. The repair stage of
release 1.1 times against a SPEF extracted after the patch was routed, so
only its own delay cells lack parasitics, and its hold target on the
patched paths is 12 ps: the flow's 6 ps margin, the 5 ps gap and 1 ps
over.

8. Hold at FF on release 1.0: cause of the drop
===============================================

The worst FF hold was +3.1 ps on cl1, before the routed ECO gained its slew
repair, and +0.6 ps on cl2. The +3.1 ps endpoint of cl1 is a lane buffer
input (``u_lane_rx1.capture_data[125]`` to ``wdata_in[61]``). The rsp_pack
queue path had +5.3 ps on cl1, so it lost 4.7 ps and became the worst.

Both paths were read at FF alone with sign-off's settings and each
database's own final SPEF. The DEF of the two builds was compared net by
net. The table below gives what changed on the path.

=============================================== ======== ========
Point                                           cl1      cl2
=============================================== ======== ========
data arrival at D                               208.7 ps 208.7 ps
load on the g_queue[2] drive0 clock net         28.60 fF 30.72 fF
wire to mid0_buffer, slew there                 31.6 ps, 31.6 ps,
                                                95.3 ps  107.9 ps
capture clock at CLK                            196.6 ps 201.3 ps
slack                                           +5.3 ps  +0.6 ps
=============================================== ======== ========

All 20 cells of the data path and both clock paths have the same master
and place in both builds, and all 23 of their nets have the same routes. The
slew repair split the scan net from ``hrsp_tag[7]`` to
``g_queue[3].stored_data[91]/SI`` with a buffer (wire7229), and the
incremental route put the new net (net7228) for 32 µm on the M5 track next
to the drive0 clock wire of g_queue[2], which had no neighbour there on
cl1. That adds 3.45 fF of coupling, slows the clock wire by 4.2 ps and its
mid buffer by 0.4 ps, so the g_queue[2] registers are clocked 4.7 ps later.
With cl1's parasitics for that one clock net, cl2 reads +5.3 ps again.
Other g_queue[2] endpoints lost the same 4.7 ps (``stored_data[52]`` went
from +5.7 to +1.0 ps). The frozen scripts were not changed for it.

9. Thread count
===============

Releases 1.0 and 1.1 were built at 8 threads. ``NUM_CORES`` defaulted to 4
before this release, so ``make signoff`` run as the README gave it would
have built at 4 and not repeated cl2. The default is now 8, and ``make
threads``, which ``make signoff`` runs at its end, prints the count from
each stage log and a note for every stage built at another count. On a
build folder whose later stage logs are missing it printed, for example,
``note: 4_cts was not built at 8 threads, so this is not release 1.0's
layout``.

10. Left open
=============

Nothing is left in signoff/pending. The points below are stated so that nobody mistakes them.

* Hold at FF on release 1.1 is +0.05 ps, on release 1.0's worst path
  (section 5). It is met, but the loss of 0.6 ps against release 1.0 was
  not traced, and the repair stage does not target paths that the patch
  does not touch.
* ``make signoff`` (release 1.0, then release 1.1) ran its release 1.0 part
  to the end on cl4 (signoff-8, SIGNOFF PASS, figures equal to release-1's;
  started on commit 7cbb966, with the clone moved to 48f31c1 before its
  release 1.1 part, which changed only files under ``eco/``). Its release 1.1
  part was stopped when the fault of signoff-9 was found, so the combined
  target has not run to its end on one commit.
* signoff-11, the run that recorded release 1.1's rows, was started by hand
  in the patched copy, beside the sign-off run of ``make signoff-1.1``
  (signoff-12), so that release-2 could start before the session ended.
  Both ran the same configuration on the same database.
* The comment at the head of ``eco/held_route.py`` says that a scratch
  session from the .odb crashed on the conversion. That was read in the
  sign-off tool's notes on ECOs (``signoff help closing``), not seen here;
  a session from the .odb was not tried. The comment waits for the next run
  of the ECO, since it is part of the stage's stamp.
* The repair stage prints "4 violations at the start" for its
  whole-database route; 4 is the count after the router's first iteration
  (7 during it).
* The ECO stage's held route takes a first round of 12 router iterations
  when some new pins lack access (14 minutes here); the iteration count was
  set from the one trial, not derived.
* 43 cells of release 1.0 on the patched paths were swapped to SLVT by the
  repair stage. They keep their footprints and places, and the frozen
  check counts them as resized. The first held build swapped 42, with the
  incremental route open around the swaps; why the closed window changed
  one hold-floor decision was not traced.
* The testbench checks that READ_ONLY is not set one edge late by an ERROR
  clear accepted on the release edge, and that check was seen to fail on an
  RTL copy that sets the flag one edge late. The other side, a flag set
  before the release edge, is checked through the held ERROR reads, but no
  design was built that fails it without changing host_rx.
* The gate patch rests on random simulation to find the changed register
  inputs. An input that differs only in cases that the words miss would
  keep its old logic. Sign-off's equivalence check of the final netlist
  against the patched synthesis is the proof that none was missed.
* The isolation margin of 60 ps and the repair stage's setup target of
  5 ps were set from the trials of this ECO, not derived.
* ``make views-1.1`` runs the views rule with the ECO's folder as build
  folder, where the ECO's stamps (synth, eco, final) share their names with
  the flow's, and make warns that it overrides those recipes. The views
  stamp is held with ``-o``, so no stage runs from them, but the names
  should differ. Renaming them restarts the ECO, so it waits for the next
  run of the ECO.
