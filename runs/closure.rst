.. ===========================================================================
.. closure.rst : sign-off misses of the first full pass, class by class
.. ===========================================================================

==========================
Run record: closure pass
==========================

The first full pass (first_full_pass.rst) ended with misses in five
classes: the clk_core tree, hold, scan links, IR drop and the layout
picture's legend. Each class is recorded below with its cause, the fix and
the figures before and after. The closure build (closure-1) carries all the
fixes and is described in section 7.

1. clk_core tree
================

1.1 Cause
---------

The tree builder's H-tree was rooted near the centre of the block. The host
flops beside the east clk_core pin were reached last (ungated host_rx
request flops at about 304 ps at SS) and the gated flops eight levels deep
first (242 ps). The Vt trim of early leaves in the routed ECO moved them
differently at SS and FF. Three attempts on that tree (178, 93.3 and
86.8 ps of skew at SS) are in first_full_pass.rst.

1.2 Fix
-------

The clk_core tree is now built by script (flow/cts_core.tcl), with the
topology of the specification's clocking section. A trunk runs from a root
buffer at the east pin to a hub in the middle of the block. One branch
leaves the hub for each band and one leaves the root for the east strip.
Sinks are grouped by location under taps. Each clock gate is moved to the
centroid of its flops and heads a group, as does a buffer over each set of
ungated flops. The host port registers sit on leaves of their own. Arrivals
are measured at SS inside the script, and BUFx8 delay buffers are put ahead
of early mids and groups. mclk stays on the tree builder. Each SRAM clock
pin still gets its own buffer one level above the leaf of its nearest
ungated flop, and that flop gets a leaf of its own (an anchor leaf).

1.3 Figures
-----------

The figures below were taken on the clock-tree database of the same placed
database (place-5), with wires estimated from placement, by the project's
clock report at SS. Host spread is the spread of arrivals over the host
port registers; clock slew is at TT.

============================== ============= =============== ===========
Figure                         Tool's tree   Scripted tree   Aim
============================== ============= =============== ===========
clk_core insertion             243.0 to      237.3 to        310 ps
                               349.5 ps      292.9 ps
clk_core skew, all sinks       106.5 ps      55.6 ps         60 ps
host port register spread      106.5 ps      50.7 ps         40 ps
worst clock pin slew at TT     103.0 ps      42.2 ps         60 ps
hold buffers in the tree stage 4,816         2,788
============================== ============= =============== ===========

A first version with the SRAM clock pins on the mid nets left those pins
20 to 45 ps after the flops (up to 313.7 ps). The anchor leaves fixed that,
at the cost of the anchor flops arriving about 10 ps early, and those are
the earliest host port registers. The tree uses 297 delay buffers, mostly
to hold ungated groups back to the gated ones.

2. Hold
=======

2.1 Lane-buffer write data
--------------------------

At FF the write clocks of the lane-buffer macros arrived 5 to 15 ps after
the capture flops that drive their write data, because each sat on a leaf
below the lane's root buffer like the flops' own leaves. signoff-3 read
-5.2 ps there. Three ways of clocking the two macros of each lane were
tried on the placed database, with the lane trees alone built and wires
estimated from placement.

============================ =============== =============== ===============
Write-clock leaf             Macro wclk, FF  Flops, FF       Flop skew, SS
============================ =============== =============== ===============
below the root (eco-1)       51.6 to 55.3 ps 41.1 to 49.6 ps 6.6 to 9.7 ps
on the root net, no leaf     44.1 to 53.2 ps 47.4 to 75.0 ps 17 to 30 ps
fed from the lane pin        41.8 to 43.4 ps 47.1 to 54.8 ps 5.7 to 8.8 ps
============================ =============== =============== ===============

On the root net the macros' clock pins slowed the root and broke the
capture skew limit. Fed from the lane's pin beside the root buffer, each
write-clock leaf arrives about 6 ps before the capture flops, and that is
the form kept in flow/cts.tcl.

2.2 Routed ECO
--------------

signoff-3 read -5.2 ps at FF, and the ECO of eco-1 had judged hold with
the SPEF read once for both corners, which left its fast-corner figures
about 6 ps away from sign-off's. The routed ECO (flow/eco.tcl) now reads
the SPEF for each corner, and on eco-1 its fast-corner hold then read
-5.2 ps, equal to sign-off's. Its setup swaps to SLVT leave alone any cell
with a pin under 14 ps of hold slack, and undo a swap whose path then falls
below the hold margin. Endpoints under 6 ps of hold slack at either corner
get an HB1 to HB4 delay cell sized to the shortfall, in up to four passes,
unless the endpoint's setup slack is too small for it. The new cells are
legalized with all other cells locked, their nets' wires are removed, and
global and detailed routing run incrementally. The stage fails if the
router leaves a violation.

A trial of this stage on eco-1 (484 delay cells, 0 router violations)
showed one more gap. After the final extraction, read in a session of the
fast corner alone, host input paths read -2.7 ps where the ECO had judged
at least +6 ps. The input delay of a port refers to a clock pin near the
mean arrival, and a session with both corners picks that pin over both of
them, while sign-off picks it at each corner alone. For the first path
(hreq_data[232]) the difference was 8.7 ps. The ECO therefore counts a
hold path from an input port 9 ps short.

On the closure build the stage read the figures below.

=========================== ============= =============
Figure                      Before        After
=========================== ============= =============
hold, SS                    20.5 ps       25.5 ps
hold, FF                    -3.2 ps       5.6 ps
setup, SS                   -37.3 ps      2.2 ps
clk_core skew, SS           62.4 ps       62.4 ps
=========================== ============= =============

It swapped 61 cells to SLVT for setup (4 left alone for hold), made no
clock-skew swap, and inserted 627 delay cells in four passes, leaving 5
endpoints without setup room for one. The router then ended with 0
violations.

2.3 Global-route repair
-----------------------

The hold margin of the repair after global routing is 8 ps (was 5 ps).

3. Scan links
=============

The scan reordering of the clock-tree stage followed each chain from the
scan_in port net. The port buffer was therefore taken for a repair buffer
of the chain, and it was removed once the first flop was tied to the port
net (scan_in[2] and scan_in[4] in signoff-3). The chain now starts behind
the port buffer, and the stage stops if a scan_in port has none. In a run
of the clock-tree stage on place-5 with this change, each of the ten
scan_in ports drove a buffer (eight of them the port buffer itself, two a
hold buffer ahead of it).

The 21 slew misses of signoff-3 (up to 345 ps against 320 ps at SS) lie
in the crowded rsp_pack region, on QN nets that also carry an SI link and
on gate outputs next to them. Slew repair after global routing used a 10%
margin, and the hold buffers that followed it changed those nets. Slew is
now repaired after the scan reordering at a 20% margin (507 buffers in 255
nets on place-5), again after global routing at 20%, and once more after
the hold repair.

4. IR drop and power
====================

4.1 Power by group
------------------

signoff-2 gave the power below at SS on the workload. The figures are the
sign-off command's own group figures.

====================== ========
Group                  Power
====================== ========
macros                 141.6 mW
combinational logic    12.4 mW
registers              11.7 mW
clock network          8.9 mW
total                  174.6 mW
====================== ========

The logic draws 33 mW, close to the specification's estimate of about
25 mW, and the clock network and registers together draw 20.6 mW. The
difference from the estimate of about 80 mW lies in the macros. The
sign-off analysis adds the limits' power for each macro (2.5 or 3 mW) to
the macro model's own Liberty power at the workload's activity, which is
3.2 mW for a single-port macro and 5.3 to 6.2 mW for a two-clock macro
(power/instances.tsv of signoff-2), so a two-clock macro counts about
8 mW. No register group stands out in clock or register power, so no RTL
change for clock gating was made. The grid was sized for the analysed
power.

4.2 Cause
---------

The drop of 3.96% (VDD) and 3.95% (VSS) was at u_lane_buffer1.u_ram_low.
The sign-off command's own VDD script was run again with one group of
layers at almost no resistance each time, on the eco-1 database.

================================ ===============
Layers at almost no resistance   Worst VDD drop
================================ ===============
none                             24.9 mV
M6 and V5                        13.3 mV
M6                               13.5 mV
M8, V7 and V8                    18.5 mV
M7 and V6                        19.5 mV
M5 and V4                        19.9 mV
M1 to M3 and V1 to V3            23.9 mV
================================ ===============

Most of the drop lay in the M6 straps, which ran up to about 11 µm to the
nearest M7 strap (21.6 µm apart) where the west lane-buffer macros draw
their current. The M8 run from an M9 strap across to an M7 strap was the
second part. The largest branch currents were 6.2 mA on M8 beside
u_lane_buffer1 and 4.7 mA through one M6 to M7 via.

4.3 Fix
-------

The grid of eco-1 was replaced on a copy of its routed database and the
sign-off IR check (signoff run --only ir) was run on each version. New M7
straps overlap signal wires in that copy, so the figures hold for the drop
only.

===== ======================== ============== ======== ======== ==============
Try   M7                       M8 / M9 pitch  VDD      VSS      M7 tracks used
===== ======================== ============== ======== ======== ==============
eco-1 0.544 µm every 21.6 µm   21.6 / 21.6 µm 3.96%    3.95%    6.6%
1     0.544 µm every 21.6 µm   10.8 / 21.6 µm 2.65%    2.54%    6.8%
2     0.544 µm every 10.8 µm   10.8 / 10.8 µm 1.62%    1.78%    13.0%
3     0.288 µm every 10.8 µm   10.8 / 10.8 µm 1.75%    2.04%    8.3%
4     0.16 µm every 10.8 µm    10.8 / 10.8 µm 2.18%    2.60%    6.0%
5     0.416 µm every 16.2 µm   10.8 / 16.2 µm 2.23%    2.40%    7.0%
===== ======================== ============== ======== ======== ==============

Try 3 was kept: it leaves 0.96 points of margin on VSS for 1.7 points more
of M7. Its M9 straps lie over the M7 straps of the same net, so the feed
drops straight through M8. The worst drop moved to the job-queue macros in
the east strip. pdngen and check_power_grid pass on a fresh floorplan.

5. Layout picture
=================

The picture coloured only the cells whose instance names carry a unit, and
most of the multiplier region's logic, flattened and renamed by synthesis,
was drawn grey as if it were repair logic. Every placed cell is now
classified by a stated rule, drawn in the picture's legend. Flops, clock
gates and macros carry their unit in their names. Logic takes the unit most
common among the cells it drives, level by level back from those registers
for at most 32 levels, or else that of the cells that feed it. Clock-tree,
clock-gate, tie and tap cells are classes of their own. On eco-1 no cell
was left unclassified: 13,085 flops by name, 61,422 logic cells by the
cells they drive and 1,160 by the cells that feed them.

6. Build stamps
===============

A stage's stamp hashed the names of its input files along with their
contents, and the names of earlier stamps lie inside the build folder, so a
copied folder rebuilt everything. The stamps now hash contents only, and a
missing input stops the stamp.

7. Closure build
================

7.1 Build
---------

The closure build (cl1) was made by make in a clean clone of the
repository. ``make route`` ran first on commit 70cf66d, from synthesis to
detailed routing (synthesis at 16:50, detailed route ended at 18:10, about
80 minutes on 8 threads). The clone was then brought to commit 2883539,
whose files differ from 70cf66d only in the routed ECO script and in
documents, and ``make signoff`` was run there. By the content stamps it
kept the stages up to routing and ran the ECO, the final stage, the GDS,
the views, ``signoff run`` in full (signoff-4) and the project's own
checks. No stage was started by hand. Global routing ended with no
overflow, detailed routing and the ECO's routing with 0 violations.

7.2 Sign-off
------------

signoff-4 ended with this verdict::

   SIGNOFF FAIL toadfish_gemv (not signed off): 23 passed; failed: ir,
   slack, clocks, electrical

ir, slack and clocks failed only on pending rows under which nothing
failed any more, and those rows were removed. electrical failed on the
slew limit at SS. The figures of the classes above, before and after, are
listed below.

=============================== ========================= ========================
Check                           signoff-2 and signoff-3   signoff-4
=============================== ========================= ========================
clk_core port skew, SS          52.9 ps (at most 44.45)   27.9 ps
clk_core port skew, TT, FF      48.9 ps, 48.3 ps          22.7 ps, 21.3 ps
clock slew at TT                89.6 ps (at most 60)      30.6 ps
hold, FF                        -5.2 ps, 17 endpoints     +3.1 ps
hold, SS                        -0.24 ps, 1 endpoint      +25.5 ps
setup, SS                       +0.9 ps                   +2.4 ps
IR drop, VDD / VSS              3.96% / 3.95%             1.56% / 2.04%
port buffers                    2 scan inputs without     met
slew at SS                      21 pins over 320 ps,      8 pins over, worst
                                worst 345 ps              344 ps
drc, lvs, routing               passed (signoff-3)        passed
power                           174.6 mW                  177.5 mW
=============================== ========================= ========================

The worst IR drop is now at the compute-half job-queue macro in the east
strip (9.8 mV on VDD, 12.9 mV on VSS).

7.3 Slew at SS
--------------

Eight pins in the rsp_pack region read up to 344 ps against 320 ps at SS
(``_067348_/A``, ``u_rsp_pack.hrsp_data[183]`` SI and six more), and all
are below 280 ps at TT and FF. Slew is repaired on global-route wires, and
in the crowded rsp_pack region the detailed routes are longer than those
estimates. A 10% margin left 21 pins over and a 20% margin left 8. The
next fix is slew repair inside the routed ECO on the extracted wires, with
the hold cells in the same incremental route. It stays in
signoff/pending.

A first look at that fix was taken on a copy of cl1's ECO database with the
final SPEF read for each corner. The flow's timing then showed the same 8
pins as sign-off (344.13 ps at ``_067348_/A``), and ``repair_design`` at a
10% margin found 10 slew violations, inserted 12 buffers in 10 nets and
resized 2 cells. The cells were not routed or extracted in that look, so it
is not counted as an attempt.

The third attempt puts that repair into the routed ECO (flow/eco.tcl). After
the setup swaps, and before the hold cells are chosen, ``repair_design``
runs at a 10% slew margin on the routed database with the extracted wires
of each corner. Every cell's master and every net's pins are recorded
before it. Once the hold cells are in, every new or resized cell is the
only kind left free for the legalizer, and each net whose pins changed or
that reaches such a cell loses its wires before the incremental global and
detailed route. A trial ran the stage on a copy of cl1's routed database
(eco3), followed by the final stage and ``signoff run --only
electrical,timing``.

::

    [INFO RSZ-0034] Found 10 slew violations.
    [INFO RSZ-0039] Resized 2 instances.
    [INFO RSZ-0038] Inserted 12 buffers in 10 nets.
    hold buffers: 627, 5 endpoints left without a buffer
    ECO cells placed: 641, nets rerouted: 1134
    router violations: 0

The trial's figures at sign-off are listed below against signoff-4.

=============================== ================= =================
Check                           signoff-4 (cl1)   eco3 trial
=============================== ================= =================
slew at SS, pins over 320 ps    8                 0
worst slew at SS                344.1 ps          282.4 ps
setup, SS                       +2.4 ps           +2.4 ps
hold, FF                        +3.1 ps           +0.6 ps
hold, SS                        +25.5 ps          +25.5 ps
=============================== ================= =================

The worst slew now lies on a queue flop's SI pin in rsp_pack
(``u_rsp_pack.g_queue[3].stored_data[197]``). Hold at FF fell from +3.1 to
+0.6 ps (section 8).


7.4 Project scripts
-------------------

Every part of ``make signoff`` other than the sign-off run passed on cl1
(runs/reports). The clock report gave clk_core 231.3 to 293.7 ps and 62.5 ps
of skew at SS, and 157.6 to 202.4 ps and 44.8 ps at FF, on the extracted
final database. That meets the limits of 350 ps and 80 ps, and misses the
60 ps aimed for at SS by 2.5 ps. The earliest sinks are the anchor flops
beside the SRAM clock pins and the latest are rsp_pack queue flops. The lane
report met every limit (worst 100.9 ps insertion, 12.3 ps capture skew and
78.7 ps offset at SS), and the final check read 54.5% utilization and 2.7%
SLVT. The scan shift simulation passed on all 10 chains of the final
netlist, the four-state simulation passed, and the worst last response was
at E12 on every bench run.

8. Closure build cl2
====================

cl2 was made by make in a clean clone of the repository. ``make route`` ran
on commit 7704eac, and its routed database matched cl1's (623 mm of wire
in both, 780,971 vias). The clone was brought to commit c244031, which adds
the slew repair of section 7.3 to the routed ECO, and ``make final`` ran the
ECO, the final stage and the GDS. Its final DEF equals that of the eco3
trial. The clone was then brought to commit 1edceea, whose files differ
from c244031 in the views scripts, the testbench and documents, and ``make
signoff`` ran the views, ``signoff run`` in full with ``--record``
(signoff-5) and the project's own checks. No stage was started by hand.
``signoff run --release`` (release-1) ran on the same database and commit
beside it. Both gave SIGNOFF PASS, and runs/release_1_0.rst records them.

The slew class is closed by its third attempt. The figures of signoff-5
against signoff-4 are listed below.

=============================== ================= =================
Check                           signoff-4 (cl1)   signoff-5 (cl2)
=============================== ================= =================
verdict                         FAIL, electrical  PASS
slew at SS, worst               344.1 ps, 8 over  282.4 ps, 0 over
setup, SS                       +2.4 ps           +2.4 ps
hold, FF                        +3.1 ps           +0.6 ps
hold, SS                        +25.5 ps          +25.5 ps
clk_core port skew, SS          27.9 ps           27.9 ps
clock slew at TT                30.6 ps           30.6 ps
IR drop, VDD / VSS              1.56% / 2.04%     1.56% / 2.04%
power, SS                       177.5 mW          177.5 mW
cells                           76,563            76,575
mutants, control draw           19 of 20          20 of 20
=============================== ================= =================

The control-draw mutant that had survived (a register write held one
cycle longer behind register reads) is caught by the testbench's timing of
the write's release, which the interface specification now gives to the
edge. Hold at FF has the least margin of any check, +0.6 ps from
``u_rsp_pack.g_partial[1].stored[13]`` to ``g_queue[2].stored_data[45]``,
against +3.1 ps in signoff-4. The ECO judges hold with a 6 ps margin before
its incremental route, which rerouted 1,134 nets this time. Why that path
lost the margin was not traced.
