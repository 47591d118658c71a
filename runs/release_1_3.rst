.. ===========================================================================
.. release_1_3.rst : release 1.3, host-port repairs on a new layout
.. ===========================================================================

========================
Run record: release 1.3
========================

1. Change and method
====================

Release 1.3 repairs four faults of the function, seen at the ports of
releases 1.0 to 1.2, and times ``scan_en`` in shift mode, which no run of
the flow or of sign-off did before. Its RTL is release 1.1's with the
repairs, and ID.REVISION reads 0x02. The repairs change the RTL of a laid
out design. An ECO on release 1.2's final database would first need
releases 1.0, 1.1 and 1.2 built again, since no build folder of them was
kept, and a new layout of one release is shorter than those three builds. The
block is therefore laid out anew by the flow, which now places the spare
groups of release 1.2 itself (design specification, section 11). Releases
1.0 to 1.2 are built and judged by ``make signoff`` at commit 6affede, and
their ECO scripts stay in ``eco/`` as their record.

2. Faults and repairs
=====================

Each fault has a test in the bench, inside the existing runs, which failed
on release 1.1's RTL and passes on release 1.3's. The failing lines below
are the bench's own.

1. PAUSE, a queued job and an activation write to its line closed the host
   port for good. ``host_rx`` holds the activation write until every
   earlier job has consumed its last row beat, and ``req_issue`` held the
   first pair of every job while PAUSE was set, so the write that clears
   PAUSE never reached the block. ``req_issue`` now lets a job start under
   PAUSE while an activation write is held (``act_held``, a copy of the
   port flop, synchronized beside PAUSE)::

       registers: paused job ahead of an activation write: request of kind 2
       presented for 2000 core cycles without being accepted

2. More descriptors than the queue holds, under PAUSE, closed the port the
   same way, since queue room appears only when a job consumes its last
   beat. ``host_rx`` counts accepted descriptors in Gray code, and
   ``req_issue`` lets a job start once 66 descriptors are accepted behind
   it, which with every job held is the oldest job while a descriptor waits
   for room. An earlier form of the repair counted 64 queued descriptors
   behind the job; it let jobs start with no request waiting, and was
   replaced::

       registers: 68 descriptors under PAUSE: request of kind 0 presented for
       2000 core cycles without being accepted

3. A descriptor held in ``host_rx`` for queue room when ``rst_mem_n`` fell
   entered the queue after the abort walk and read memory after the reset.
   ``host_rx`` now marks it (``job_aborted``), the mark travels in a spare
   bit of each queue half, ``req_issue`` drops the job as it drops an
   invalid one, and the ``sequencer`` ends it ABORTED, or INVALID if it is
   invalid, in its turn::

       reset_mem: memory reset of a full queue at core edge 750, 67 of 80
       descriptors accepted, 64 reads issued, 0 beats back
       reset_mem: job 69 completed normally although its last beat had not
       arrived before the memory reset

4. STATUS.PENDING counted a descriptor from its write into the queue, so it
   read one short while an accepted descriptor waited for room. ``csr`` now
   counts from ``host_rx.job_accepted``, one flop after the port's
   handshake, and every STATUS read of every run is checked exactly::

       stall: STATUS read 00000043, expected PENDING 68 (734 jobs accepted
       before the sampling edge, 666 last responses on or before it)

The bench's check of PAUSE allows the jobs ahead of a held activation write
and, while a descriptor waits for room, the oldest unfinished job. An RTL
that let every queued job start in that case failed the registers run
(``read 2925 started while PAUSE held the queue at 2924 reads``); that RTL
was a trial outside the tree. The new case ``full_queue`` holds the
sequences' jobs, from ``model/gen_cases.py``.

With the repairs, the bench's 12 runs took 8.5 s together (7.9 s before),
coverage is 100% of lines and 99.7% of branches, and 28 of 30 mutants and 20
of 20 in control logic are caught (run with ``signoff run --only
design,bench,coverage,mutants`` on the merged tree).

3. scan_en in shift mode
========================

The shift SDC held ``scan_en`` at 1 by case analysis and the functional SDC
at 0, and the flow's constraint setup adds a false path from it, so its
fan-out to 13,133 SE pins of scan flops and clock gates was timed in no
run. The shift SDC now leaves it free. ``flow/check_scan_enable.tcl`` reads
a database in shift mode and fails when an SE pin has no timed path; on the
final database it also fails on negative setup or hold slack from
``scan_en``. On the floorplan database of a trial run it gave::

    old shift SDC:  FAIL timed_pins  26266 untimed (13,133 pins, setup and hold)
    new shift SDC:  ok   timed_pins  0 untimed

CI runs it on the placed database, and ``make scan-enable-bad`` shows it
failing with ``scan_en`` held high.

4. Layout
=========

The flow is release 1.0's, with the spare stage added between detailed
placement and the clock trees (design specification, section 11.2) and the
two changes of section 5 in the routed ECO. Pins, outline, macro places and
power grid come from the same scripts as before. The pin shapes of the
floorplan database, dumped by name, layer and box, equal those of release
1.0's floorplan built at commit 6affede (1,670 shapes).

A trial of the flow on release 1.1's RTL, from an empty folder on this
machine, came within a picosecond of closure at the clock tree and at global
route and detailed-routed without violations, so the flow was taken
unchanged for the new netlist. Build cl7 then ran ``make signoff-build``
from an empty folder at b15047f. Its stages, from the run table and the
stage logs, are:

================ =============== ==== ==== ======== === ====== =====
Stage            clk_core        mclk rck  Overflow DRC Cells  Util
================ =============== ==== ==== ======== === ====== =====
synthesis                                               67,398
detail placement -7.3 / -43.5    +38  +149              70,791 52.4%
spares           -7.3 / -43.5    +38  +149              71,595 52.6%
clock tree       -9.3 / -11.4    +18  +233              75,653 54.4%
global route     0.0 / 0.0       +14  +223 0            76,386 54.5%
detailed route                                      0   76,386 54.5%
routed ECO       +1.6 / 0        +50  +221 0        0   77,308 54.7%
================ =============== ==== ==== ======== === ====== =====

The spare stage placed 804 cells in 67 groups, 32 for the control units
and 35 for the distance rule, moved no placed cell and left every row point
within 22.7 µm of a complete group. The whole build to the views took
about 75 minutes on 8 threads.

5. Sign-off of cl7 and what it changed
======================================

``make signoff`` on a clean clone of 73ffc53 (cl8), with cl7's build folder,
failed three parts: the sign-off run (slack and crossings), the new
``scan-enable`` check and ``scan-shift-spares``. Every other part passed,
among them drc, lvs, routing, ir, gatesim, equivalence, coverage, mutants,
the lane and clock reports and the spare checks.

==================================== ======================================= ============================================
Miss on cl7                          Cause                                   Fix
==================================== ======================================= ============================================
shift setup, -3,177 ps (SS, TT, FF)  ``scan_en`` has an input delay against  first false paths between clocks, then
                                     each chain clock, so a transition       every ``scan_en`` path bounded by one shift
                                     launched against mclk or an rck and     period (signoff-18 and below)
                                     caught by a clk_core flop fell under
                                     the 889 ps crossing bound
shift hold, -14.2 ps at FF, -7.7 ps  the port buffer of ``scan_en`` drives   the routed ECO times hold from ``scan_en`` to
at TT                                a few SE pins of ``mac_array`` flops    each clock's own flops, so those pins get
                                     directly, whose clock is late           delay cells with the other hold misses
func setup, -0.2 ps at SS            the routed ECO swapped only endpoints   it swaps endpoints below +3 ps
                                     below 0 ps; it read +1.6 ps there
crossings, 16 unlisted in shift      with ``scan_en`` free, the reset pins   shift-mode entries for the two reset schemes
mode                                 reach their synchronizers in shift
                                     mode too
crossings, accepted count            ``u_host_rx.accepted_count`` was        the entry names the Gray register alone
                                     listed, but only its Gray register
                                     crosses
scan-enable, hold                    the check loaded both corners in one    one corner a session, with the SPEF read
                                     session and read +14.9 ps               (-19.9 ps at FF, -1.6 ps at SS on cl7)
scan-shift-spares                    the case added groups 0 and 1, which    the case uses groups 900 and 901
                                     the layout now holds itself
==================================== ======================================= ============================================

The first attempt at the ECO change removed the flow's false path with
``reset_path``, which OpenROAD does not have; the stage stopped at once
(cl9). The routed ECO now reads the functional SDC itself. On cl7's routed
database it found 35 ``scan_en`` hold paths below its 15 ps margin for port
paths.

The second ``make signoff``, on a clean clone of c2c1060 with a copy of
cl7's folder (cl10), redid the routed ECO, final and view stages. The ECO
swapped 34 cells to SLVT for 8 endpoints below +3 ps and placed 1,022 hold
cells, and the flow read +6.6 ps of setup at SS and +6.0 ps of hold at FF
after it. Its sign-off run (signoff-18) passed slack (42 of 42), crossings
and every own check but ``scan-shift-spares``, and failed two checks of the
constraints: sign-off counted the false paths of ``scan_en`` between
clocks as crossings without a bound (constrained), and the loop's
exception as one that matches no path (exceptions). The shift SDC now
bounds every ``scan_en`` path by one shift period with a single
``set_max_delay`` from the port, which in a timing session on cl10's final
database gave +5.37 ns of setup and +14.4 ps (FF) and +63.8 ps (SS) of hold
on ``scan_en``, with the rest of shift hold met. ``scan-shift-spares``
failed because its stray_flop case also added group 0; the case now uses
group 900 and fails the trace on ``stray_g0_flop`` as intended.

6. Sign-off
===========

``make signoff`` on a clean clone of eb09fb1 (cl11), on cl10's build
folder, found every build stage current but the views, which it wrote again
for the new shift SDC, and printed every part passed in 50 minutes
(``runs/reports/make_signoff_cl11.txt``). Its sign-off run, signoff-19,
gave SIGNOFF PASS with 27 checks passed (``runs/reports/signoff-19.txt``).

=============================== ================== ================================
Figure                          cl7 (signoff-17)   cl11 (signoff-19)
=============================== ================== ================================
clk_core setup at SS            -0.2 ps            +6.5 ps
hold at SS, TT, FF (func)       +18.2, +11.2,      +18.2, +11.2, +3.2 ps
                                +2.6 ps
worst shift setup               -4,240 ps          +655 ps
worst shift hold at FF          -14.2 ps           +3.2 ps
scan_en hold at FF              -19.9 ps (check)   +14.4 ps (check)
cells, final                    77,308             77,416
=============================== ================== ================================

The ``scan_en`` timing in the shift SDC includes the port budget: on the
final database a path from ``scan_en`` to the SE pin of
``u_mac_array.g_column[0].activation[0]`` arrives at 2,889 ps at SS, of
which 2,500 ps are the input delay of a quarter period, against a required
9,862 ps. Sign-off notes that ``scan_en``, like the reset pins, is timed by
a ``set_max_delay`` and not by a port budget of its own. The note on the
false path to the scan flops' D pins in shift mode, present in every earlier
run, also stands, and no proof of that exception was written.

7. What was not done
====================

* ``signoff run --release`` was not run on release 1.3 at this point; it
  was run later (section 8).
* Releases 1.0 to 1.2 were not rebuilt in this tree; they are built at
  commit 6affede.
* The clock nets of the new layout are routed without double spacing.
* The bench's memory-reset checks counted a job's pad beat, where the
  interface specification ends a job's abort window at its last row beat,
  and the bench checked the reset edges of ``hrsp_valid`` and the ``mrq``
  valids one edge earlier than the specification gives. Both were mended
  later (section 8).

8. Rebuild from empty, proof of the shift exception and release run
====================================================================

Three changes followed the sign-off of section 6, none of them to a build
input of the layout:

* ``flow/check_shift_select.tcl`` proves the false path of the shift SDC to
  the scan flops' D pins, which every sign-off run notes as needing the
  project's proof. It reads the exception's filter from
  ``constraints/shift.sdc`` and, for those cells, shows from the Liberty ff
  group of each master that with SE = 1 the next state follows SI and not
  D, and traces each SE pin back to ``scan_en`` through buffers and
  inverters with an even count of inverters, or finds the flop's D pin on a
  constant net (the spare flops). CI runs it on the placed database, and
  ``make signoff`` on the final one (``shift-select``), with four cases in
  ``tests/cases/shift_select`` that must fail it (``shift-select-bad``).
* The bench requires ABORTED under a memory reset only of a job whose last
  row beat has not arrived (it counted the pad beat), and checks
  ``hrsp_valid`` and the ``mrq`` valids from the fifth edge after a reset
  pin falls, as the interface specification gives. The specification's row
  for ``rst_core_n`` now gives the fifth mclk edge from which no new read
  request is presented, which the bench checks.
* The interface specification's memory-reset paragraph and its PAUSE row
  were made to agree with the rules beside them.

cl12 is a clean clone of 5b9792c with an empty build folder, in which one
``make signoff`` built the flow, the views and the sign-off with every part
passed (``runs/reports/make_signoff_cl12.txt``). It took 65 minutes to the
GDS, 14 more for the views and 35 for the sign-off run beside the own
checks, 1 hour 54 minutes in all, on 8 threads for the flow. Its databases
equal those of the kept folder of cl7, cl10 and cl11: the synthesis
netlist and the floorplan, grid, global placement, clock-tree, global
route, routed, routed-ECO and final databases have the same bytes, as do
the final DEF and netlist. The detail-placed and spare databases differ in
one cell's orientation (_067128_, N against FN, in DEF written from each),
and the clock-tree stage, which places again, gives the same database from
both. The SPEF differs only in its date line, and the GDS compares equal in
KLayout's layout comparison. Every figure of the own checks
equals cl11's, and its sign-off run, signoff-20, gave SIGNOFF PASS with 27
checks passed and the same figures as signoff-19
(``runs/reports/signoff-20.txt``). The new proof printed::

    ok   flops       13150 cells under the exception
    ok   function    10 masters: with SE = 1 the next state follows SI and not D
    ok   select      13083 flops take SE from scan_en through at most 21
                     buffers and inverters, an even count of inverters on each;
                     67 with SE elsewhere have D on a constant net

Sign-off still notes the exception as unproved, since it cannot see the
project's proof. ``signoff run --release`` on cl12's build folder from the
repository at 8045715, whose build inputs are 5b9792c's, gave SIGNOFF PASS
with 29 checks passed, lock and record among them
(``runs/reports/release-4.txt``).

