.. ===========================================================================
.. first_full_pass.rst : first routed sign-off runs and their fixes
.. ===========================================================================

======================================
Run record: first full sign-off pass
======================================

1. First routed build and full sign-off (route-2, signoff-1)
============================================================

The placed database of place-4 (RTL 3d85572) was taken through the stock
clock tree, routing, fill and GDS by the flow of commit 3b7fe15 (route-2).
Global routing had no overflow and the detailed router ended with 0
violations. ``signoff run`` was then made in full on that GDS (signoff-1).
Its verdict line was::

   SIGNOFF FAIL toadfish_gemv (not signed off): 21 passed; failed: crossings,
   ir, slack, clocks, electrical, constrained, exceptions, record

Lock, size, structure, design, bench, coverage, rtl, lvs, grid, equiv,
placement, power, parasitics, corners, gatesim, macros, mutants, routing,
drc, sdc and goals passed. The failures and their causes are listed below.

=================== ================================================================ ====================================================
Check               Tool's line (shortened)                                          Cause
=================== ================================================================ ====================================================
crossings           79 crossings with no [[crossing]] entry                          no entries in the configuration yet
ir                  drop/VDD: 4.8917 % (at most 3), 30.8 mV at                       core M5 straps 5.4 µm apart met the two-clock
                    u_job_queue.u_ram_compute.u_macro                                macro's M4 supply pins with 18 cuts in all
slack               setup/func/SS: -0.028457 ns, u_host_rx.request_kind[0] to        host_rx request register, late clock at its end
                    u_host_rx.request_data[440], 2 endpoints
slack               hold/func/FF: -0.010111 ns, request_data[376] QN to              scan SI paths between leaves of different arrival
                    request_data[372] SI, 117 endpoints
slack               hold/shift/SS: -0.24987 ns, u_lane_rx0.write_gray[5] to          D pins timed in shift mode, and no crossing bounds
                    u_release.u_sync_write.meta[5]/D, 564 endpoints                  or hold exceptions in the shift SDC
clocks              port_skew/func/SS/clk_core: 0.086027 ns (at most 0.04445),       stock tree: host_rx flops 86 ps after the mean of
                    u_host_rx.request_data[511] at 0.395, mean 0.3089                the port registers
clocks              slew/func/TT: 180.92 ps (at most 60),                            weak leaves of the stock tree in host_rx
                    u_host_rx.request_data[192]/CLK, 241 of 12953 pins
electrical          slew/func/SS: 13 pins over, worst 0.3461 ns (at most 0.32)       no slew repair after global routing
electrical          port_buffers: 522 ports meet logic with no buffer                lane inputs and two host inputs go straight to flops
constrained         crossings/shift: clk_core to mclk: no bound on the paths to      shift SDC had no crossing section
                    u_job_queue.u_sync_write.meta[0]/D ...
exceptions          2 of 12 exceptions have no reason; 2 match no path               the shift SDC was edited while the run read it, so
                                                                                      the line numbers did not match; not seen again
record              runs/signoff.csv has no row for toadfish_gemv                    no recorded run yet
=================== ================================================================ ====================================================

The project's own clock report on the same database (6_final.spef) gave
clk_core insertion 471.4 ps and skew 177.8 ps at SS, the latest sinks being
the activation macros' clock pins (hung on the nearest flop's leaf net) and
the ungated host_rx flops. The lane report gave rck0 135.8 ps insertion,
48.0 ps skew and 121.9 ps offset at SS. The stock tree put 12,862 hold
buffers into the design, 3,387 of them ending at scan SI pins.

2. Fixes
========

Each fix below is in the flow or the constraints. The RTL did not change.

* Clock trees (``flow/cts.tcl``). The tree buffers are SLVT (BUFx8, BUFx12f,
  BUFx16f) and the 63 clock gates are swapped to ICGx2 SLVT. Each SRAM
  clock pin gets a buffer of its own, fed from the net one level above the
  leaf of the nearest ungated flop. The four rck trees are built by hand
  from the lane's pin: a root buffer at the middle of the capture flops and
  eight leaves, each over a tile of about 19 flops, plus one leaf for each
  lane-buffer write clock.
* Scan order (``flow/cts.tcl``). Once the tree is built, each chain keeps
  its flops but is reordered leaf by leaf from the latest clock arrival to
  the earliest, so no shift path captures on a later edge than it launches.
* Port buffers (``flow/detail_place.tcl``) on every signal port, and
  ``repair_design`` after global routing (``flow/route.tcl``).
* Macro grid (``flow/pdn.tcl``). M5 straps every 1.08 µm over each macro,
  tied to the core's M6. The cuts onto the macros' M4 supply pins rose from
  18 to 144 on a two-clock queue macro and from 165 to 825 on a single-port
  macro.
* Shift SDC. Paths into scan flops' D pins are not timed in shift mode,
  because ``scan_en`` is held high and every scan flop takes SI.
  ``flow/check_floorplan.tcl`` checks the premise, that every SE pin follows
  ``scan_en`` through buffers only. The synchronizers' first stages are left
  out of that exception and get the functional crossing bounds.
* Crossing entries in ``signoff/toadfish_gemv.toml`` for the Gray pointers,
  the three levels and both resets.

3. Tree before and after
========================

The figures below are from the clock and lane reports at SS with placement
parasitics, on the database after the tree (cts-4, flow 62a6451). The
stock tree's figures are from the same reports on route-2 before routing
(cts-3) where noted, else on route-2's final database.

=============================== ==================== ====================
Figure                          Stock tree           cts-4
=============================== ==================== ====================
clk_core insertion (latest)     471 ps (route-2)     336 ps
clk_core skew, flops and SRAMs  178 ps (route-2)     91 ps
mclk insertion, skew            177 ps, 38 ps        143 ps, 25 ps
rck insertion (worst lane)      126 ps (cts-3)       80 ps
rck capture skew (worst lane)   36 ps (cts-3)        10 ps
rck data offset (worst lane)    115 ps (cts-3)       57 ps
hold buffers after the tree     12,862               not counted
cells after the tree            83,318               76,498
=============================== ==================== ====================

With the new tree and the chains still in location order, hold repair
found 5,167 failing endpoints and inserted 9,561 buffers. With the chains
reordered it found about 2,000 endpoints. clk_core skew still misses the
80 ps limit at placement parasitics. The
earliest sinks (about 245 ps) are gated flops eight levels deep, and the
latest are the ungated host_rx flops and the activation macros.

4. Routed build of the frozen RTL (place-5 to eco-1)
====================================================

The frozen RTL (1f0b14e) was built from synthesis with the flow of 62a6451:
placement at 52.3%, the new trees, scan reordering, global routing with 0
overflow and detailed routing with 0 violations in 42 minutes on 8 threads
(route-3). Hold repair after global routing inserted 669 buffers, against
12,862 after the stock tree of route-2.

The flow's report on route-3, with the extraction read from SPEF, showed
55 clk_core setup endpoints failing by up to 32.1 ps. The worst ran from
``u_rsp_pack.queue_read_pointer[1]`` to ``u_rsp_pack.hrsp_data[511]``, on a
BUFx2 fan-out chain with a slew of 214 ps, launched at 288.8 ps and
captured at 222.5 ps. The ECO stage (eco-1, ``flow/eco.tcl``) then did two
things without touching a wire:

* Clock skew trim. The earliest clk_core leaves were slowed by a threshold
  step (SLVT to LVT, then RVT). 101 swaps moved the earliest sink from
  235.1 to 241.7 ps, and the skew from 93.3 to 86.8 ps. The latest sinks
  (host_rx flops at 328.4 ps) were not moved.
* Setup. The cells of the failing paths were swapped to SLVT, 119 in one
  pass, and the flow's clk_core WNS went from -32.1 to +0.9 ps.
  ``repair_timing -sequence vt_swap`` had crashed in ``swapMaster`` on this
  database, so the swaps are scripted.

5. Full sign-off of eco-1 (signoff-2)
=====================================

``make signoff`` was run on the eco-1 build: views, ``signoff run --record``
in full, and the project's own checks. The failed checks of the sign-off
run were lvs, electrical, slack, ir and drc (and the checks listed in
section 6). crossings passed with the new entries, and setup passed in
every mode and corner.

=================== ================================================================ ====================================================
Check               Tool's line (shortened)                                          Cause
=================== ================================================================ ====================================================
lvs, drc            gds/wires: 9 wires, vias or pins of the database are missing     KLayout's DEF reader joined 9 wire-end stubs into
                    from the GDS                                                     the segment before them and dropped its extension
drc                 V1.M2.EN.2 19,519, M3.S.6 1,055, M2.S.6 225, V1.S.3 10,          the ECO session ran extract_parasitics before it
                    M2.S.2 1 (sampled windows)                                       saved its database, which drops the router's
                                                                                     patches (25,354 stacked V1-V2 vias lost their M2)
slack               hold/func/FF: -0.005161 ns, u_lane_rx2.capture_data[91] to       lane-buffer write clock leaves arrive after the
                    u_lane_buffer2.u_ram_high.u_macro/wdata_in[27], 17 endpoints     capture flops; SLVT swaps of the ECO on rsp_pack
                                                                                     paths; two SI links between leaves of equal SS
                                                                                     arrival that differ at FF
slack               hold/func/SS: -0.000241 ns, scan_in[4] to                        scan reordering fed the first SI from the port net
                    u_req_issue.queued_address[1][26]/SI                             and left the port buffer out
electrical          slew/func/SS: 21 pins over, worst                                long SI links between leaf groups after the scan
                    u_rsp_pack.hrsp_data[153]/SI 0.3451 ns (at most 0.32)            reordering, driven by SDFHx1 QN
electrical          port_buffers: scan_in[2], scan_in[4]                             as for the scan_in hold miss above
ir                  drop/VDD: 3.9597 % (at most 3), 24.9 mV at                       down from 4.89 % with the macro grid; the worst
                    u_lane_buffer1.u_ram_low.u_macro                                 drop is now at the west lane-buffer macros
=================== ================================================================ ====================================================

Both GDS faults were mended in the flow and checked on the same routed
database (eco-1 rebuilt from 5_route.odb as build run3, section 6): the
extraction runs in a session of its own (``flow/extract.tcl``) and the ECO
reads its SPEF, and ``flow/gds.py`` streams the DEF without the stubs.

6. The rest of signoff-2, the rebuilt ECO (signoff-3) and the own checks
========================================================================

signoff-2 also failed routing (Corner_Spacing on M2 to M6 and end-of-line
rules, from the same lost patches) and clocks. Its clock items were the
port skew of the host port registers (52.9 ps at SS against 44.45 ps, the
ungated host_rx request flops at 304 ps against a mean of 251 ps) and a
clock slew of 89.6 ps at TT against 60 ps on one gated rsp_pack leaf. Power
(174.6 mW at SS), gatesim, crossings, constrained, exceptions and sdc
passed. The recorded figures are in ``runs/signoff.csv``.

The ECO and final stages were then run again on the same 5_route.odb with
the flow of 688474d and 428ffd9 (build run3; the stamps of a copied build
name their folder, so the stages were started by hand with the Makefile's
commands). ``signoff run --only drc,lvs,routing,slack,electrical`` on it
(signoff-3) gave:

========== ======================= ===========================
Check      signoff-2               signoff-3
========== ======================= ===========================
drc        failed (6 of 8)         passed (3 of 3)
lvs        failed, 9 wires         passed (7 of 7)
routing    failed (4 of 21)        passed (5 of 5)
slack      hold -5.2 ps at FF      unchanged
electrical 21 SI slews, 2 ports    unchanged
========== ======================= ===========================

The hold, slew and port-buffer misses need new cells and wires. The fixes
for the next pass are to start the reordered chain from the net behind the
scan input's port buffer, to buffer SI links longer than a leaf group, to
give the lane-buffer write clocks their own arrival target, and to check
hold before each setup swap of the ECO. The own checks on eco-1 gave the
results below (excerpts in ``runs/reports/``).

============= ======================================================== =========
Check         Result                                                   Verdict
============= ======================================================== =========
lane-report   worst 81.0 ps insertion, 15.8 ps skew, 58.9 ps offset    met
              at SS; 53.7, 13.6 and 41.6 ps at FF
clock-report  clk_core 328.4 ps and 86.8 ps at SS, 233.7 ps and        missed
              80.0 ps at FF; mclk 148.8 ps and 27.1 ps
final-check   utilization 54.3%, SLVT 1.8%, nothing above M7, no       met
              clock-path slew limit in the SDC
four-state    no control output unknown after reset                    met
latency       worst 13 in the assertion's count (E12), 5 runs measure  met
scan-shift    10 chains traced and shifted, 13,069 flops (run3)        met
============= ======================================================== =========

In ``make signoff`` the scan shift check failed to compile the netlist,
because the tree stage swaps every clock gate to ICGx2 and only the ICGx1
model was written. With that model added (``tb/scan_shift/scan_cells.v``),
the check passed on the netlist of the rebuilt ECO: every chain in its
reordered form, 146 to 2,398 flops, none inverting.
