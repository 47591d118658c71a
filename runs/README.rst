.. ===========================================================================
.. README.rst : table of implementation runs
.. ===========================================================================

====================
Toadfish-GEMV runs
====================

Each run of the flow that decided something is listed below. Setup slack is
the flow's own figure at SS (0.63 V, 100 C) with 5% OCV, the specification's
uncertainty, scan flops and clock gates in, and ideal clocks before the
clock tree. After routing it is taken with the extraction read from SPEF.
Slack is in ps as WNS / TNS for clk_core, WNS for mclk and the worst rck.
Area is standard-cell area without taps and macros, and utilization counts
cells, taps and macros over the core. Sign-off runs (signoff-N) are listed
in the second table with their verdict.

======= ======= ================ =============== ==== ==== ======== === ====== ====== =====
Run     Commit  Stage            clk_core        mclk rck  Overflow DRC Cells  Area   Util
======= ======= ================ =============== ==== ==== ======== === ====== ====== =====
synth-1 c07a2f8 synthesis                                               66,414
place-1 c07a2f8 detail placement -439 / 367 ends -11  met               68,910 10,411 51.9%
place-2 5def524 detail placement -470 / -11,665  -15  +170              68,575 10,430 52.0%
route-1 5831f2c global route     -321 / -5,377   0    +245 0        0   82,830 11,601 54.9%
place-3 9981779 detail placement -4 / -16        +105 +174              69,127 10,571 52.2%
cts-3   9981779 clock tree       -17 / -65       +75  +246              84,567 11,838 55.4%
place-4 3d85572 detail placement -12 / -68       +133 +174              69,261 10,633 52.2%
route-2 3b7fe15 clock tree       -24 / -195      +82  +245              83,318 11,802 55.1%
route-2 3b7fe15 global route     0 / 0           +51  +245 0            85,640 11,918 55.6%
route-2 3b7fe15 detailed route                             0        0   85,640 11,918 55.6%
place-5 1f0b14e detail placement -2 / -5         +57  +149              70,559 10,669 52.3%
cts-4   1f0b14e clock tree       0 / 0           +33  +222              76,498 11,339 54.0%
route-3 1f0b14e global route     0 / 0           +9   +214 0            77,563 11,456 54.3%
route-3 1f0b14e detailed route                             0        0   77,563 11,456 54.3%
eco-1   18214a1 routed ECO       +1 / 0          +43  +212 0        0   77,563 11,456 54.3%
cl1     70cf66d detail placement -2 / -5         +57  +149              70,559 10,669 52.3%
cl1     70cf66d clock tree       -1 / -1         +33  +233              75,269 11,452 54.3%
cl1     70cf66d global route     0 / 0           +11  +232 0            75,936 11,502 54.4%
cl1     70cf66d detailed route                             0        0   75,936 11,502 54.4%
cl1     2883539 routed ECO       +2 / 0          +45  +228 0        0   76,563 11,539 54.5%
eco3    c244031 routed ECO       +2 / 0          +45  +228 0        0   76,575 11,540 54.5%
cl2     7704eac detail placement -2 / -5         +57  +149              70,559 10,669 52.3%
cl2     7704eac detailed route                             0        0   75,936 11,502 54.4%
cl2     c244031 routed ECO       +2 / 0          +45  +228 0        0   76,575 11,540 54.5%
eco-t1  -       ECO 1.1          -261 / -                           0
eco-t2  -       ECO 1.1          -29 / -                            0   76,625
cl3     ac1cdf8 ECO 1.1 final    +3 / 0          +45  +228 0        0   76,633 11,545 54.5%
cl3     7555b5f ECO 1.1 final    +3 / 0          +45  +228 0        0   76,633 11,545 54.5%
cl5     165674c ECO 1.2 final    +3 / 0          +45  +228 0        0   77,462 11,644 54.8%
cl6     13772de ECO 1.2 final    +3 / 0          +45  +228 0        0   77,462 11,644 54.8%
trial   -       detail placement -4 / -25        +32  +145              70,358
trial   -       clock tree       0 / -1          +16  +228              74,910 11,421 54.2%
trial   -       global route     0 / 0           +42  +236 0            75,442 11,462 54.3%
trial   -       detailed route                             0        0   75,442 11,462 54.3%
cl7     b15047f synthesis                                               67,398
cl7     b15047f detail placement -7 / -44        +38  +149              70,791 10,705 52.4%
cl7     b15047f spares           -7 / -44        +38  +149              71,595 10,800 52.6%
cl7     b15047f clock tree       -9 / -11        +18  +233              75,653 11,507 54.4%
cl7     b15047f global route     0 / 0           +14  +223 0            76,386 11,563 54.5%
cl7     b15047f detailed route                             0        0   76,386 11,563 54.5%
cl7     b15047f routed ECO       +2 / 0          +50  +221 0        0   77,308 11,618 54.7%
cl10    c2c1060 routed ECO       +7 / 0          +50  +221 0        0   77,416 11,626 54.7%
cl12    5b9792c routed ECO       +7 / 0          +50  +221 0        0   77,416 11,626 54.7%
cl13    b19d658 routed ECO       +7 / 0          +50  +221 0        0   77,416 11,626 54.7%
======= ======= ================ =============== ==== ==== ======== === ====== ====== =====

cl1 and cl2 are closure builds, made by make from a clean checkout
(closure.rst, sections 7 and 8). cl2's stages up to detailed routing gave
the same databases as cl1's (equal wire length and via count), and eco3 is
the trial of cl2's ECO script on a copy of cl1's routed database, whose
final DEF equals cl2's. route-2 is the flow of commit 3b7fe15 on the placed database of place-4
(RTL 3d85572). place-5 to eco-1 are one build of RTL 1f0b14e with the flow
of commits 62a6451 (placement to routing) and 18214a1 (ECO and final
stage); the RTL is the frozen RTL. The commit column names the commit whose
files the run used. eco-t1 and eco-t2 are trials of the release 1.1 ECO on
copies of cl2's final database, run from scripts before their first commit:
the gate patch's first form (the whole cones of the changed inputs) and its
second (rectification, without the isolation buffers). They give the setup
at SS of the routed patch (release_1_1.rst, sections 2 and 3). cl3 is the
build of release 1.1 by ``make signoff-1.1``: its first rows are the build
of ac1cdf8, whose detailed router rerouted neighbours, and the second is the
release build of 7555b5f, with the held route and the repair stage's
whole-database route (release_1_1.rst, section 3). cl4 is a clean clone of
7cbb966 into which cl3's release 1.0 build folder was copied, for ``make
signoff``. cl5 is a clean clone of 165674c whose kept build folder holds
copies of cl3's release 1.0 and 1.1 builds and release 1.2, built there
(release_1_2.rst, sections 5 and 7); its row is the first build of release
1.2, before the hold stage's fix for wires above M7. cl6 is a clean clone
of 70e548a whose build folder is the kept one, with cl3's release 1.0 and
1.1 builds and release 1.2 rebuilt there with the fix (hold, final and GDS
stages by make at commit 13772de, whose release 1.2 files hash as
70e548a's); ``make signoff`` ran there to its end (release_1_2.rst,
section 9).

The trial is a clone of 6affede with release 1.1's patch applied to its
sources, run by make from an empty folder on this machine to show that the
flow closes on a netlist other than the frozen one; it was stopped after
detailed routing. cl7 is a clean clone of b15047f, release 1.3's first
commit with every build input, whose build folder is the kept one, built
there from empty by ``make signoff-build`` (release_1_3.rst). cl8 is a
clean clone of 73ffc53 on that folder, for ``make signoff``. cl10 is a clean
clone of c2c1060 on a copy of the folder, in which make redid the routed
ECO, final and view stages after the ECO script changed; it was
fast-forwarded to 5b7c00e, which changes only the sign-off configuration's
crossing list and documents, before its sign-off run began. cl11 is a
clean clone of eb09fb1 on the same folder, in which make redid only the
views. cl12 is a clean clone of 5b9792c with an empty build folder, built
to the sign-off by one ``make signoff``; its databases from synthesis to
the final GDS equal cl10's, but for one cell's orientation in the
detail-placed and spare databases, so its stage rows equal cl7's and its
routed ECO row equals cl10's (release_1_3.rst, section 8). cl13 is a
clean clone of b19d658 with an empty build folder, built to the sign-off
by one ``make signoff`` in 105 minutes with every part passed
(reports/make_signoff_cl13.txt). Its sources differ from 5b9792c's in the
testbench and in the Makefile's recipe of the bad-case targets, besides
documents. cl12's folder was not at hand, so the databases were not
compared; its synthesis cell count and its stage summaries from detail
placement to the routed ECO equal cl7's rows and cl12's, and its sign-off
run signoff-21 printed signoff-20's report lines and figures.

The sign-off runs are listed below.

========== ========= ============================================================= =========================================
Run        Database  Failed checks                                                 Record
========== ========= ============================================================= =========================================
signoff-1  route-2   crossings, ir, slack, clocks, electrical, constrained,         first_full_pass.rst
                     exceptions, record
signoff-2  eco-1     routing, ir, drc, lvs, slack, clocks, electrical              first_full_pass.rst
signoff-3  eco-1     (--only drc, lvs, routing, slack, electrical) slack,          first_full_pass.rst
           rebuilt   electrical; drc, lvs and routing passed
signoff-4  cl1       electrical (slew at SS, 8 pins); ir, slack and clocks failed    closure.rst
                     only on pending rows with nothing left under them
signoff-5  cl2       none, SIGNOFF PASS                                            closure.rst,
                                                                                   release_1_0.rst
release-1  cl2       none, SIGNOFF PASS (--release)                                release_1_0.rst
signoff-6  cl3       lvs and parasitics (one delay-cell net left unrouted);         release_1_1.rst
           first     slack, equiv, frozen and the rest passed
signoff-7  cl3       goals (nets_rerouted 286 against 259), record; 27 passed      release_1_1.rst
signoff-8  cl4       none, SIGNOFF PASS (release 1.0 part of ``make signoff``)     release_1_1.rst
signoff-9  cl3       stopped after lvs: 94 nets open (repair stage swaps)          release_1_1.rst
signoff-10 cl3       routing, drc (corner spacing beside the new cells);           release_1_1.rst
                     goals passed (166 rerouted nets)
signoff-11 cl3       none, SIGNOFF PASS (by hand, --record)                        release_1_1.rst
signoff-12 cl3       SIGNOFF PASS, 28 passed (make signoff-1.1)                    release_1_1.rst
release-2  cl3       SIGNOFF PASS, 29 passed (--release)                           release_1_1.rst
signoff-13 cl5       routing (one net on M8); 27 passed (make signoff-1.2)         release_1_2.rst
signoff-14 cl6       none, SIGNOFF PASS, 27 passed (release 1.0, make signoff)     release_1_2.rst
signoff-15 cl6       none, SIGNOFF PASS, 28 passed (release 1.1, make signoff)     release_1_2.rst
signoff-16 cl6       none, SIGNOFF PASS, 28 passed (release 1.2, make signoff)     release_1_2.rst
release-3  cl6       SIGNOFF PASS, 29 passed (--release, release 1.2)              release_1_2.rst
signoff-17 cl8       slack (shift-mode scan_en, func setup -0.2 ps), crossings;    release_1_3.rst
                     25 passed (release 1.3, make signoff)
signoff-18 cl10      constrained, exceptions (scan_en false paths between          release_1_3.rst
                     clocks); 25 passed, slack and crossings among them
signoff-19 cl11      none, SIGNOFF PASS, 27 passed (release 1.3, make signoff)     release_1_3.rst
signoff-20 cl12      none, SIGNOFF PASS, 27 passed (release 1.3, make signoff      release_1_3.rst
                     from an empty build folder)
release-4  cl12      SIGNOFF PASS, 29 passed (--release, release 1.3)                                                   release_1_3.rst
signoff-21 cl13      none, SIGNOFF PASS, 27 passed (make signoff from an empty build   reports/signoff-21.txt
                     folder, testbench of b19d658)
========== ========= ============================================================= =========================================

The records are:

* first_synthesis.rst: size of the first synthesis and the MAC_COLUMNS
  decision (synth-1).
* placed_timing.rst: the long paths at placement and the RTL changes that
  removed them (place-1 to place-3). place-4 is the CI build of 3d85572, after
  the five band copies of the lane pointers were kept apart in synthesis.
* first_full_pass.rst: the first routed builds and full sign-off runs, the
  clock-tree, scan-order, port-buffer and grid changes they called for, and
  the routed ECO (route-2 to eco-1, signoff-1 and later).
* rtl_freeze.rst: the RTL freeze.
* closure.rst: the misses of the first full pass, class by class, and the
  closure builds (cl1, cl2).
* release_1_0.rst: release 1.0, ``make signoff`` and ``signoff run
  --release`` on cl2.
* release_1_1.rst: release 1.1 as an ECO on release 1.0's layout, its gate
  patch, trials and ``make signoff-1.1`` on cl3, and the hold correlation
  and hold loss of release 1.0.
* release_1_2.rst: release 1.2, its spare cells, the hold repair at FF by
  class, the faults met on the way, ``make signoff-1.2`` on cl5, and ``make
  signoff`` of the three releases and the release run on cl6.
* release_1_3.rst: release 1.3, the four faults of the function and their
  tests, ``scan_en`` in shift mode, the new layout with the flow's spare
  stage, and its sign-off.
