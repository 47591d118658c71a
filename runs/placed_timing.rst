.. ===========================================================================
.. placed_timing.rst : long paths at placement and their RTL fixes
.. ===========================================================================

=====================================
Run record: placed timing at SS
=====================================

1. First placement (place-1, place-2)
=====================================

The first placement reported a clk_core WNS of -1,140 ps, because the flow
leaves ``scan_en`` free for hold repair and its 13,000-pin fan-out was timed
at the functional period. With ``scan_en`` held at 0, as sign-off does in
the functional mode, 367 endpoints failed. The worst groups, from an own
OpenSTA session on the placed database, are listed below.

================================== ========= =========
Start to end                       Endpoints Worst (ps)
================================== ========= =========
hrsp_ready to u_rsp_pack           31        -439
hrsp_ready to u_csr                25        -413
u_adder_tree to u_adder_tree       41        -287
u_row_acc to u_row_acc             83        -220
u_mac_array to u_adder_tree        91        -199
u_scaler to u_scaler               47        -246
u_row_acc to u_scaler              32        -202
u_release to u_csr                 5         -97
u_job_queue to u_req_issue (mclk)  2         -11
================================== ========= =========

Synthesis had mapped 73% of the cells to RVT. Mapping to LVT first (place-2)
removed the datapath failures except the scaler (-78 ps) and left the host
paths, an ``hreq_ready`` path from the memory reset copy (-156 ps) and the
request length adder in mclk (-15 ps).

The worst path ran from ``hrsp_ready`` through a rippled +1 of JOBS_DONE
into the read data mux:

::

   hrsp_ready (in)                          364
   _069821_/Y (OR3x1_ASAP7_75t_L)           420
   ... 16 more OR3x1 ...
   _117827_/Y (AO222x2_ASAP7_75t_L)        1248
   u_rsp_pack.hrsp_data[31]/D              1278   slack -439

2. RTL changes
==============

The changes below were made in the RTL, each checked by the testbench (12 of
12 runs) and by a cycle-by-cycle comparison with the previous RTL.

================================== ===========================================================
Path                               Change
================================== ===========================================================
hrsp_ready to csr and rsp_pack     counters keep their neighbours in registers, so hrsp_ready
                                   only selects a ready value; 8-bit segments with registered
                                   carries (commit 25926a1)
reset copy to hreq_ready           port decoded from its own small logic and a low-fanout
                                   reset copy, off the request register's enable net
scaler E8 to E10                   priority-tree leading-zero count, four compression levels
                                   at E9, prefix adds and a short select at E10 (9981779)
row_acc                            ring write buffer, own row_sum register for the scaler
req_issue                          queue macro output registered before the stream length
================================== ===========================================================

3. Result
=========

After these changes (place-3) every clock is within the placement target of
5% of its period, as listed below.

========== ============== ============== =============
Clock      Target (ps)    place-2 (ps)   place-3 (ps)
========== ============== ============== =============
clk_core   -44 or better  -470           -3.7
mclk       -62 or better  -15            +104.9
rck0..3    -62 or better  +170           +173.7
========== ============== ============== =============

The nine failing endpoints of place-3 are in ``u_scaler`` (-3.7 ps) and
``u_rsp_pack`` (-2.7 ps). After the clock tree (cts-3) clk_core reads
-16.8 ps, with 400 ps of insertion on the latest flops against the 350 ps
budget and 275 ps of setup skew at the response path's clock gates. Those
belong to the clock-tree work that follows.
