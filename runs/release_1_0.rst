.. ===========================================================================
.. release_1_0.rst : release 1.0 sign-off record
.. ===========================================================================

========================
Run record: release 1.0
========================

1. Release
==========

Release 1.0 of Toadfish-GEMV is commit 1edceea. Its figures come from the
closure build cl2, made by make in a clean clone of the repository with an
empty build folder (runs/closure.rst, section 8). ``make route`` ran on
commit 7704eac and ``make final`` on c244031, and ``make signoff`` then ran
on 1edceea. The content stamps kept every earlier stage, since the files
between those commits differ only after routing (the ECO script), after
the final stage (the views scripts), in the testbench and in documents. No
stage was started by hand. The RTL is the frozen RTL of commit 1f0b14e.

Every stage of cl2 ran at 8 threads, as the first line of each stage log
shows (``ORD-0030 Using 8 thread(s)``). Placement and routing repeat
exactly only at one thread count, so 8 is the release's count and the
Makefile's default. The routed ECO and final stage ran again at 8 threads
in build cl3 on commit 36b382e, and gave a final DEF and netlist
byte-identical to cl2's.

2. make signoff
===============

``make signoff`` on 1edceea printed the lines below.

::

    make signoff:
    flow: passed
    views: passed
    signoff run: passed
    lane-report: passed
    clock-report: passed
    final-check: passed
    four-state: passed
    latency: passed
    scan-shift: passed

Its sign-off run (signoff-5, ``--record``) ended with this verdict::

    SIGNOFF PASS toadfish_gemv: 27 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults, record

The own scripts printed these result lines (runs/reports holds each
report in full).

::

    lane_report: all lanes met                       (slow and fast)
    clock_report: both clocks met at slow
    clock_report: both clocks met at fast
    check_final: all passed at slow
    check_final: all passed at fast
    four_state: PASS
    latency: worst 13 over 12 runs, bound 14 (output register at E12, bound E13)
    scan_shift: 10 chains passed

The views target wrote every hand-off view and passed each of its read-back
checks (runs/reports/views.txt). The resolved SDC of each mode, timed
alone in sta, gave the flow's setup slack to the picosecond for every
clock, for example 2.415 ps on clk_core in func mode.

3. signoff run --release
========================

``signoff run --release`` ran on the same database and commit, beside the
sign-off run of ``make signoff`` (release-1, runs/reports/release-1.txt),
and ended with this verdict::

    SIGNOFF PASS toadfish_gemv: 28 passed; not applicable: lock, frozen,
    antenna, rebuilt, levels, faults

The clone has no locked limits beside it, so the lock check had nothing to
compare there. ``signoff lock`` run in the repository on 1edceea printed
``LOCK PASS`` (0 of 1 locked files missing or changed).

4. Figures
==========

The main figures of release-1 are listed below, against the limits of the
specification.

=============================== ======================== ===================
Figure                          release-1                Limit
=============================== ======================== ===================
setup, SS                       +2.4 ps                  0
hold, FF / TT / SS              +0.6 / +12.6 / +25.5 ps  0
slew at SS, worst               282.4 ps                 320 ps
clk_core port skew, SS          27.9 ps                  44.45 ps
clock slew at TT                30.6 ps                  60 ps
IR drop, VDD / VSS              1.56% / 2.04%            3%
power at SS, workload           177.5 mW                 none set
die area                        41,314 µm²               41,314 µm²
placed cells                    76,575
router and deck violations      0                        0
coverage, lines / branches      100% / 99.7%             90%
mutants, all / control draw     28 of 30 / 20 of 20      85% / 70%
=============================== ======================== ===================

The own clock report gave clk_core 231.3 to 293.8 ps at SS (62.5 ps of
skew) and 157.6 to 202.4 ps at FF (44.8 ps), and the lane report a worst
lane of 100.9 ps insertion, 12.3 ps capture skew and 78.7 ps data offset at
SS.

5. Left open
============

Nothing is left in signoff/pending. The items below are not sign-off
misses and are stated in the README.

* Hold at FF has 0.6 ps of margin, on one rsp_pack queue path.
* clk_core skew at SS is 62.5 ps, within the 80 ps limit but above the
  60 ps aimed for.
* Two mutants of the all draw survive, and neither can be seen at the
  ports within a bench run.
* The hand-off netlist names registers, clock gates and macros by unit,
  and combinational cells by number.
* The SRAM macros have typical timing and power views only, so the
  figures that rest on them are estimates, and the power analysis adds the
  limits' macro power to the Liberty power.

6. Changes after the release
============================

Two later commits restructure scripts without changing what they write.
e2c2be0 moves the unit classification shared by the layout picture and the
unit count into flow/units.tcl. On cl2's final database the picture boxes
and the unit counts of the final database and of the synthesized netlist
stayed byte-identical. dd23a27 drops a second, unused record of the cells'
masters from the routed ECO. The ECO and final stage, run again on a copy
of cl2's routed database, gave a final DEF and netlist byte-identical to
cl2's.
