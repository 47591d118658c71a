.. ===========================================================================
.. spec.rst : design specification of toadfish_gemv
.. ===========================================================================

==================================
Toadfish-GEMV design specification
==================================

Toadfish-GEMV (``toadfish_gemv``) is one flat hardened block in the ASAP7
kit. It streams an INT8 weight matrix from one DDR5-6400 channel at the
channel's full read rate of 51.2 GB/s, multiplies every 64-byte beat against
an INT8 activation vector held on chip, scales each row sum by a BF16 factor
and returns FP32 results to the CXL controller. The core clock runs at
1.125 GHz and the block holds 20 SRAM macros. Setup is signed off at SS
(0.63 V, 100 C) and hold at SS and FF.

What is seen at the ports and registers is defined in the Toadfish-GEMV
interface specification and is not repeated here.

1. Design
=========

1.1 Data flow
-------------

Requests arrive on the host port at the east edge. ``host_rx`` registers
each one and decodes its kind. A job descriptor is split as it enters the
job queue. Its memory half (line address, row count, width, an invalid flag
and an abort mark, 58 bits) is written to one 64-bit queue macro that
``req_issue`` reads in mclk. Its compute half (row count, width, activation
line, pass, tag, the invalid flag and the abort mark, 44 bits) is written to
a second macro that the
``sequencer`` reads in clk_core. Activation writes go to the eight
single-port macros of ``act_mem``, and register accesses to ``csr``.

``req_issue`` walks each job as a sequence of read pairs, one 64-byte read on
each subchannel per pair. Scales are stored inline in the weight stream, two
scale beats ahead of every group of 64 rows, so the descriptor carries no
scale address and its memory half fits one queue word. Read data returns on
four 128-bit lanes, each with its own forwarded clock. ``lane_rx`` captures
every word on its rck, writes it into the lane's buffer and advances a Gray
write pointer.

When every lane holds a word and the sequencer permits it, ``beat_release`` takes
one beat from all four lanes in the same cycle. The 64 weight bytes meet 64
bytes of the current activation line at the multiplier row. The adder tree
reduces the 64 signed products to one sum and ``row_acc`` accumulates the
beats of a row. At a row end ``row_acc`` adds or stores the partial sum as
the pass requires, ``scaler`` multiplies the 32-bit sum by the row's BF16
scale with one rounding to FP32, and ``rsp_pack`` collects 16 results into a
flit for the response port.

The sequencer follows the stream. It loads each scale pair into a 64-entry
scale store, drops the pad beat, marks first and last beats of rows and jobs
and inserts a status marker for every invalid or aborted job. A row's scale
is read from the store when the row's last beat is released and travels down
the pipeline with it, so the next group's scales can overwrite the store at
once.

Column *c* of the multiplier row takes byte *c* of the beat and byte *c* of
the activation line. Beat byte *k* comes from lane *k*/16, so lane N,
activation macros 2N and 2N+1 and multiplier columns 16N to 16N+15 together
form band N. The floorplan of section 4 follows the bands.

1.2 Units
---------

The RTL has one module per file. Memories, clock gates and synchronizers are
reached only through wrappers (``sram_sp_256x64``, ``sram_2clk_128x64``,
``sram_2clk_64x64``, ``clock_gate``, ``reset_sync``, ``sync_bits``). The
units are listed below.

================ =================== ==================== =================================================
Unit             Instance            Clock                Function
================ =================== ==================== =================================================
``host_rx``      u_host_rx           clk_core             request register, kind decode, ordering rules
``csr``          u_csr               clk_core             registers, counters, error flags, PAUSE
``job_queue``    u_job_queue         clk_core write,      64 descriptors, memory half in u_ram_memory,
                                     mclk and clk_core    compute half in u_ram_compute
                                     read
``req_issue``    u_req_issue         mclk                 read pairs within credits, mrq0 and mrq1
``lane_rx``      u_lane_rx0..3       rck0..rck3           capture flops, write pointer, lane buffer writes
``lane_buffer``  u_lane_buffer0..3   rckN write,          128 words of 128 bits, u_ram_low (bits 63:0)
                                     clk_core read        and u_ram_high (bits 127:64)
``beat_release`` u_release           clk_core             band release, read pointers, credit return,
                                                          drain after a core reset
``sequencer``    u_sequencer         clk_core             job fields, scale store, row ends, activation
                                                          line, abort walk after a memory reset
``act_mem``      u_act_mem           clk_core             16 KB activation vector in u_ram0 to u_ram7
``mac_array``    u_mac_array         clk_core             operand registers, 64 signed 8 x 8 multipliers
``adder_tree``   u_adder_tree        clk_core             64 products to one sum
``row_acc``      u_row_acc           clk_core             row accumulation, partial sums in u_ram0, u_ram1
``scaler``       u_scaler            clk_core             sum times BF16 scale, one rounding to FP32
``rsp_pack``     u_rsp_pack          clk_core             flit packing, response FIFO, 4-entry register
                                                          read queue, output arbitration
================ =================== ==================== =================================================

1.3 Rate and credits
--------------------

The channel delivers 800 million beats a second, one beat per 1.406
clk_core cycles, scale and pad beats included. The release can take a beat
in every cycle, so the lanes run near empty and the block keeps pace with
the channel. ``MAC_COLUMNS`` is 64. A smaller value needs group sums kept
apart to the tree root, bytes rotated between bands and one more pipeline
stage, so it is an architecture change with its own review.

Each subchannel returns one 64-byte read every 2.5 ns. A lane buffer holds
128 words, the two words per lane of 64 reads, so ``req_issue`` keeps at most
64 reads outstanding on each subchannel. Those 64 reads cover a round trip of
64 x 2.5 ns = 160 ns from request to last word, credit return included. A
read is freed when the second beat of its pair is released, and the freed
count returns to mclk through a synchronizer.

2. Pipeline
===========

2.1 Stages
----------

C0 is the cycle in which a band's release is asserted. E0 is the rising edge
that ends C0, at which the lane-buffer and activation macros capture their
read address. En is the n-th edge after E0, and a stage named by its edge
registers its result there. The stages are listed below.

======= ============ ========================================================
Edge    Unit         Registered at this edge
======= ============ ========================================================
E0      macros,      read address and enable in 16 macros, band read
        release,     pointers, beat fields of the released beat
        sequencer
E1      mac_array    512 weight bits and 512 activation bits beside the
                     multipliers
E2      mac_array    partial products
E3      mac_array    16-bit products
E4      adder_tree   64 to 16, two adder levels
E5      adder_tree   16 to 4, one sum per band
E6      adder_tree   4 to 1, band sums meet in the middle of the block
E7      row_acc      row accumulate, plus the stored partial sum on a row end
E8      scaler       sign and magnitude, leading-zero count, normalizing shift
E9      scaler       product of the 32-bit magnitude and the 8-bit BF16
                     significand
E10     scaler       round to nearest even, exponent, special cases
E11     rsp_pack     result placed in its flit, or a status entry
E12     rsp_pack     flit in the hrsp output register at the east pins
======= ============ ========================================================

The macros' clock-to-output time of 240 ps (218 ps plus the 10% derate)
leaves too little of the period for a multiplier behind it, hence the
operand registers at E1. The normalized magnitude keeps all 32 bits at E8, so
the result is rounded once, at E10. The partial-sum word is read while the
beat is in the adder tree and is ready for E7.

2.2 Latency budget
------------------

A job's last response must be at the east pins, in the hrsp output register
with ``hrsp_valid`` high, no later than 13 cycles after its last row beat is
released, with ``hrsp_ready`` high throughout. The count starts at E0, the
edge at which the beat leaves the lane buffers. The budget is derived below.

=============================================== ========
Step                                            Cycles
=============================================== ========
operands at E1, products at E3                  3
adder tree, E4 to E6                            3
row accumulate, E7                              1
scaler, E8 to E10                               3
flit packing and output register, E11 and E12   2
total, E0 to E12                                12
bound                                           13
spare                                           1
=============================================== ========

The spare cycle is used when one response entry is ahead of the last flit at
the output. The sequencer releases a job's last row beat only when
``response_last_ok`` is high, that is when the entries already queued or
reserved ahead of it still drain in time with the output ready. Result flits
and status entries win the output register over register answers, so a
register read never delays a last flit. An RTL assertion checks the bound in
every testbench run from the sequencer's ``job_last_release`` pulse.

2.3 Release loop
----------------

The release is a one-cycle loop. In C0 the test that every lane holds a word
uses the read pointer that the same release advances at E0. The release also
drives the 16 macros of E0 directly, because a registered copy would make
them capture at E1 and use up the spare cycle of section 2.2.

To keep the loop local, each band holds its own copy of it, made of the
following parts:

* four lane occupancy counts, formed from the same four synchronized Gray
  write pointers and the band's own copy of the read pointer
* the permit ``permit_band[N]``, a registered copy from the sequencer that
  carries response room and the state of the stream
* the release test ``release_band[N]``, the AND of the band's four lane
  tests and its permit, which drives only lane buffer N's two macros and
  activation macros 2N and 2N+1

A master copy (``release_master``) drives the sequencer, the BEATS counter
and the credit return. Every copy sees the same inputs on the same edges, so
all bands release in the same cycle and their read pointers stay equal. That
holds only if every copy also enters and leaves reset on the same edge,
which section 6.2 ensures.

2.4 Partial sums
----------------

Entry *r* (0 to 1,023) of 32 bits lives in ``u_row_acc/u_ram(r[0])`` at
word r[8:1], in bits 31:0 when r[9] is 0 and bits 63:32 when it is 1. Every
row end of a first, middle or last pass reads the word. First and middle
passes write it back with their half updated. Rows of one parity can end
every other cycle, and a row end can follow the previous one of its parity
by one or two cycles. Reads therefore take priority on the single port and
writes wait in a two-entry buffer per macro. A read that hits a buffered
word takes the buffered value. Rows 512 apart share a word but are never in
the pipeline together.

3. Memories
===========

3.1 Macros
----------

All 20 macros come from the kit's asap7 platform. They are listed below.

================== ============================ ==================== ===== ============== ============================
Use                Instances                    Macro                Count Size (µm)      Clocks
================== ============================ ==================== ===== ============== ============================
lane buffers       u_lane_buffer0..3/u_ram_low, fakeregfile_128x64   8     8.36 x 33.6    write rckN, read clk_core
                   u_ram_high
descriptor queue,  u_job_queue/u_ram_memory     fakeregfile_64x64    1     8.36 x 28.0    write clk_core, read mclk
memory half
descriptor queue,  u_job_queue/u_ram_compute    fakeregfile_64x64    1     8.36 x 28.0    write and read clk_core
compute half
activation vector  u_act_mem/u_ram0..7          fakeram_256x64       8     16.72 x 42.0   clk_core
partial sums       u_row_acc/u_ram0, u_ram1     fakeram_256x64       2     16.72 x 42.0   clk_core
================== ============================ ==================== ===== ============== ============================

The macros cover 8 x 280.9 + 2 x 234.1 + 10 x 702.2 = 9,737 µm². Ten are
single-port (3 mW each) and ten two-clock (2.5 mW each). Every pin of each
macro is on one edge, the west edge in R0. The macros have a typical
Liberty view only, with 218 ps from clock to output and 50 ps of setup and
hold on every input, so they take a 10% derate. The kit ships no usable
simulation model, and the RTL holds one for each macro with the LEF's pins.

3.2 Rules of use
----------------

The design relies on the following behaviour of the macros and of their
users:

* A read is registered and its data holds while the port is not enabled. A
  read of a word being written returns the old word.
* The fakeregfile write mask is tied high.
* ``u_act_mem/u_ramM`` holds bytes 8M to 8M+7 of every activation line, so
  band N reads ``u_ram(2N)`` and ``u_ram(2N+1)``.
* An activation write reaches the macros only while no job streams a row
  beat. A pad beat released in the same cycle loses the port to the write,
  and its read data is not used.
* A lane word is read only after its write pointer has crossed the
  synchronizer, several cycles after the write.

4. Floorplan
============

4.1 Outline
-----------

The outline is 1.5 times as tall as wide and is sized for 52% utilization,
counting standard cells, tap cells and macros over the core area. The
derivation from the planned cell area is given below.

================================================== ==============
Item                                               Value
================================================== ==============
standard cells (estimate)                          6,000 µm²
macros                                             9,737 µm²
tap and end cells (about 8,400 of 0.029 µm²)       246 µm²
placed area                                        15,984 µm²
core area at 52%                                   30,738 µm²
core width, square root of (area / 1.5)            143.2 µm
core height, 1.5 x width (795 rows of 0.27 µm)     214.65 µm
================================================== ==============

The 20 macros cut the 795 rows into about 3,800 segments. Inserting the
kit's tap cells into this outline, with the macros at the places of section
4.2, gives two end cells on every segment and about 800 taps.

The outline was fixed at RTL freeze from the synthesized cell area of the
frozen RTL, grown by 6% for the buffers that placement repair adds, by the
same rule. The core width is rounded to the M5 pitch of 0.432 µm, the core
height to 2.16 µm (eight rows), and a margin of 2.16 µm surrounds the core.
The frozen outline is given below.

================================================== ==============
Item                                               Value
================================================== ==============
synthesized standard-cell area                     10,261 µm²
standard cells with 6% growth                      10,877 µm²
macros                                             9,738 µm²
core area at 52%                                   39,644 µm²
core width x height, rounded (39,541 µm²)          162.000 x 244.080 µm
die width x height                                 166.320 x 248.400 µm
die aspect ratio (height over width)               1.494
================================================== ==============

The frozen core holds 904 rows. In cl1 the kit's tap pass placed 9,163 tap
and end cells (267 µm²), and utilization was 52.3% after placement and
54.5% in the final database.

4.2 Bands and macros
--------------------

The block is cut into four horizontal bands, one per lane, so that the
weight bytes and activation bytes of one multiplier column lie at one
height. Band N holds, from west to east, lane N's pins and capture flops,
its two lane-buffer macros, multiplier columns 16N to 16N+15 with the first
adder levels, and activation macros 2N and 2N+1 in two columns. The band
sums meet in a middle strip between bands 1 and 2. Its west end holds
``req_issue``, the memory-half queue macro, mclk and the request pins, with
the release logic and its band copies beside the lane buffers of bands 1
and 2. The ``sequencer`` and the last adder levels lie in the middle of the
strip, and ``row_acc`` and ``scaler`` at its east end between the
activation columns. An east strip holds the two partial-sum macros and the
compute-half queue macro, with ``rsp_pack`` around them, ``host_rx`` along
the east edge and ``csr`` beside the queue macro. The arrangement as built,
not to scale, is shown below.

::

    x (µm) 0  8.64     32.12         85.97         125.58               162.0
           +--+--------+-------------+-------------+--------------------+ 244.08
           |L3| LB3    | MAC 48-63   | AM6    AM7  |                    |
           +--+--------+-------------+-------------+                    | 202.08
           |L2| LB2    | MAC 32-47   | AM4    AM5  | rsp_pack, host_rx  |
           +--+--------+-------------+-------------+                    | 152.40
           | req_issue,| sequencer,  adder tree    | PS1                |
           | DQ memory,| root,       row_acc,      |                    |
           | release   |             scaler        | PS0                |
           +--+--------+-------------+-------------+                    |  91.68
           |L1| LB1    | MAC 16-31   | AM2    AM3  | DQ compute, csr    |
           +--+--------+-------------+-------------+                    |  49.68
           |L0| LB0    | MAC 0-15    | AM0    AM1  |                    |
           +--+--------+-------------+-------------+--------------------+   0
                                                                       y (µm)

In the figure L is a lane's pins and capture flops, LB a lane buffer, AM an
activation macro, PS a partial-sum macro and DQ a descriptor queue macro.
The activation macros are stacked flush with the south and north core edges.
A channel of 6.48 µm, rounded up to the 2.16 µm row pair, gives 7.68 µm
between bands 0 and 1 and between bands 2 and 3, which leaves 60.72 µm for
the middle strip. Every macro pin faces the logic that it serves. The places
of the frozen outline of section 4.1 are listed below, as lower-left corners
in core coordinates.

============================== ====== ========= ================================= ==========================================
Macros                         Orient x (µm)    y (µm)                            Pins face
============================== ====== ========= ================================= ==========================================
u_lane_bufferN/u_ram_low       MY     8.64      0, 49.68, 160.80, 210.48          east, to band N's release and multipliers
u_lane_bufferN/u_ram_high      MY     23.76     as u_ram_low                      east, as above
u_act_mem/u_ram(2N)            R0     85.968    0, 49.68, 152.40, 202.08          west, to the multipliers
u_act_mem/u_ram(2N+1)          R0     108.864   as u_ram(2N)                      west, as above
u_row_acc/u_ram0, u_ram1       R0     132.192   75.60, 125.28                     west, to ``row_acc`` in the middle strip
u_job_queue/u_ram_compute      R0     132.192   41.04                             west, to the ``sequencer``
u_job_queue/u_ram_memory       R0     8.64      108.00                            west, to ``req_issue``
============================== ====== ========= ================================= ==========================================

The lane-buffer macros face east because their read side, in clk_core, is
the critical one. Their write side runs on the lane clock with a full
1,250 ps period, and its wires cross the macros on M5 to M7. Activation
write data from ``host_rx`` crosses the activation macros in the same way.
Macros stay in R0 or MY. The lane buffers of bands 2 and 3 align with the
top of their band, which leaves the middle of the west edge to the
memory-half queue macro. Each macro lies flush with a core edge or at least
6.1 µm from its neighbours. Across the bands the channels are 6.48 µm
rounded to the 0.432 µm M5 pitch (6.18 to 6.76 µm), and along them 6.56 to
7.68 µm. The lane strip west of the lane buffers is 8.64 µm wide and the
logic strip east of the partial-sum macros 13.09 µm.

4.3 Hold buffers and channels
-----------------------------

Every macro input needs about 50 ps of hold at every corner. The macros have
about 1,500 inputs that are not tied (80 on each lane-buffer macro, 74 on each
single-port macro and 78 on each queue macro). At the worst case of five
HB1xp67 cells (0.058 µm² each) on each input of one macro, a lane-buffer
macro needs about 23 µm² of buffers beside its pins and an activation macro
about 22 µm². A 6.48 µm channel beside a 33.6 µm or 42 µm pin edge offers
about 218 or 272 µm², so every pin-side channel has room. Macro clock pins
may arrive early within the skew limit, which reduces the number of hold
buffers and also helps the read path of section 9.3. The kit's HB delay
cells are allowed for hold repair.

Signals run on M1 to M7 and cross macros on M5 to M7, above their M1 to M4
obstructions.

4.4 Pins
--------

The flow places the pins by rule, and the LEF of the block records the
result. The sides and layers are given below.

============ ============================================================= ======
Edge         Pins                                                          Layer
============ ============================================================= ======
west         lane N's 130 pins along its two lane-buffer macros, 0.258 µm  M4
             apart with rckN in the middle, then at the middle of the edge
             mrq0, mclk, rst_mem_n and mrq1, 0.288 µm apart (590 pins in
             all)
east         hreq_data and hrsp_data bit by bit alternating, 256 at the    M4, M6
             height of each band's activation macros, 0.164 µm apart, with
             hreq_data on M4 and hrsp_data on M6. The other hreq and hrsp
             pins, clk_core and rst_core_n lie at the middle of the edge,
             0.288 µm apart (1,059 pins in all).
south        scan_in[9:0] and scan_en, each scan_in at the x of its        M5
             chain's flops. Chains 0 to 3 lie near the west edge, chain 4
             between the two lane-buffer columns and chains 5 to 9 at the
             middle of five vertical stripes of the core.
north        scan_out[9:0], each above its scan_in                         M5
============ ============================================================= ======

5. Clocks
=========

5.1 Trees
---------

All clocks are asynchronous to one another. Insertion and skew are measured
by the project's own script on the routed database at SS and FF. The trees
and their budgets are given below.

=========== ========= ======================================= ============================== =========== ===========
Clock       Period    Tree                                    Sinks                          Insertion   Skew
=========== ========= ======================================= ============================== =========== ===========
clk_core    889 ps    trunk from the east pin to the middle   11,990 flops and 21 macro      350 ps      80 ps
                      of the block, then one branch per band  pins
                      and one for the east strip
mclk        1,250 ps  built by the tool, local to the middle  503 flops (``req_issue``, the  350 ps      80 ps
                      of the west edge                        queue's memory-half read side,
                                                              synchronizers) and the read
                                                              clock of the memory-half queue
                                                              macro
rck0..rck3  1,250 ps  from the lane's pin, at most two        148 flops (capture flops,      150 ps      25 ps at
                      buffer levels, local to the band        write pointer, reset                       capture
                                                              synchronizer) and two macro                flops
                                                              write clocks
=========== ========= ======================================= ============================== =========== ===========

The 21 macro clock pins on clk_core are the eight lane-buffer read clocks,
the eight activation macros, the two partial-sum macros, both clocks of the
compute-half queue macro and the write clock of the memory-half queue
macro. They sit on the register tree, not on a separate macro tree.

Clock gates (``clock_gate`` around ICGx1, test enable tied to ``scan_en``)
gate the multiplier, adder-tree, accumulator, scaler and response
registers. The clock-tree stage swaps all 63 to ICGx2 in SLVT. Lane capture
flops are never gated.

The clk_core tree is built by the flow's own script, level by level as
listed below. Sinks are grouped by location. Every group starts either at a
clock gate, moved to the centroid of its flops, or at a buffer over up to
240 ungated flops within 80 µm. The 1,052 host port registers have leaves
of their own. Delay buffers (BUFx8, about 21.5 ps each at SS) are put ahead
of the early group heads and mids until their arrivals match at SS. Each of
the 21 SRAM clock pins has a BUFx12f of its own on the output net of a
group head. The nearest ungated flop of that group gets a leaf of its own
on the same net (an anchor leaf), so that the pin arrives with the flops.
All tree cells are SLVT. Mids and leaves lie one level deeper below a gate
that has drive buffers.

The clock nets are routed without a non-default rule, with neither double
spacing nor a shield, so a signal wire may run on the track beside a clock
wire. In release 1.1 one such wire, 32 µm of a scan net beside the
g_queue[2] drive net of ``rsp_pack``, made those registers' clock 4.7 ps
later and cost the same in fast-corner hold. The routed ECO of the flow
repairs hold on the extracted wires, so such a neighbour is paid for in
hold buffers. Double spacing of every clock net below the tree's drive
buffers is not applied in release 1.3.

===== ======================= ===== ==================================================
Level Cell                    Count Place
===== ======================= ===== ==================================================
1     BUFx16f                 1     root, beside the east clk_core pin
2     BUFx16f                 1     hub in the middle of the block, at the pin's height
3     BUFx16f                 5     branch to each band from the hub, and to the east
                                    strip from the root
4     BUFx16f                 27    taps, one for up to four groups, at their centroid
      BUFx8                   270   delay buffers between a tap and an early group head
5     ICGx2 or BUFx12f        63,   group heads: clock gates and buffers over ungated
                              34    flops
6     BUFx16f                 44    drive buffers beside a gate with more than one mid,
                                    up to three mids each
6     BUFx8                   15    anchor leaves, on the group head's net
6     BUFx12f                 21    SRAM clock buffers, on the group head's net
      BUFx8                   27    delay buffers ahead of early mids
6, 7  BUFx16f                 185   mids, up to eight leaves within 60 µm
7, 8  BUFx12f                 922   leaves, up to 20 flops within 24 µm
===== ======================= ===== ==================================================

The east branch takes the groups whose centroid lies east of x = 125 µm,
and the band branches split the rest at y = 49.2, 107.5 and 174.8 µm, all
in die coordinates. mclk is built by the tree builder over its 503 flops. The memory-half
queue's read clock gets a BUFx12f of its own on the net that feeds the leaf
of its nearest flop. Each rck tree has one BUFx16f root at the middle of the
lane's flops and eight BUFx8 leaves over tiles of those flops, and each
lane-buffer write clock has a BUFx8 leaf of its own fed from the lane pin
beside the root, so that it arrives a few picoseconds before the capture
flops.

5.2 Crossings
-------------

Every crossing is a two-flop synchronizer of a Gray pointer or of a level,
or passes through a two-clock macro whose read side waits for a synchronized
pointer. Each direction is bounded by ``set_max_delay -ignore_clock_latency``
of the faster clock's period, 889 ps in every case, and carries
``set_false_path -hold``. The bound keeps the bits of a Gray pointer within
one period of each other at the destination. The crossings are listed below.

============================== ==================== =====================================
Signal                         From, to             Scheme
============================== ==================== =====================================
lane write pointer             rckN, clk_core       Gray, one synchronizer per lane,
                                                    fanned out to the four band copies
lane words                     rckN, clk_core       lane-buffer macros
freed read count (credits)     clk_core, mclk       Gray
issued read count              mclk, clk_core       Gray, for the drain after a core
                                                    reset
queue write pointer            clk_core, mclk       Gray
queue memory-half read pointer mclk, clk_core       Gray, for the queue full test
descriptor memory half         clk_core, mclk       memory-half queue macro
PAUSE                          clk_core, mclk       level
held activation write          clk_core, mclk       level, releases PAUSE for the jobs
                                                    ahead of the write
accepted descriptor count      clk_core, mclk       Gray, releases PAUSE for a job with
                                                    66 descriptors behind it
rst_core_n                     port, clk_core, mclk reset synchronizer (section 6.2)
rst_mem_n                      port, mclk,          reset synchronizer (section 6.2)
                               clk_core, rck0..3
============================== ==================== =====================================

No signal crosses from clk_core or mclk to a lane clock, because the lanes
cannot be stalled and the credits alone keep the buffers from overflowing.
The reset ports get the same bound of 889 ps and no hold check.

5.3 Lane capture
----------------

Lane data is valid at the west pins from 260 ps before to 260 ps after each
rck rising edge. The SDC therefore sets an input delay of 260 ps minimum and
990 ps maximum (1,250 - 260) against the rck pin, not against the tree.
With I the rck insertion at a capture flop and D the delay from the data pin
to that flop, both as timed with their derates, the slacks are as follows.

* setup slack = 260 + I - D - setup time - 37.5 ps uncertainty
* hold slack = 260 - I + D - hold time - 8 ps uncertainty

The limit of 100 ps on \|I - D\| thus leaves at least 160 ps each way before
the flop's own constraint and the uncertainty. With a setup time of up to
about 27 ps for the capture flop at SS, the setup margin is about
160 - 37.5 - 27 = 95 ps in the worst case. The hold margin is about 125 ps
at ordinary slews. The capture flops sit next to their pins so that D can
follow I, and the rck tree is held to two buffer levels so that I stays
within 150 ps.

6. Resets
=========

6.1 Effect by domain
--------------------

Each reset is synchronized into every domain that it clears. The logic
behind the synchronizers uses synchronous reset, so every other flop can be
a scan flop. Each pointer pair that crosses clocks has one owning reset at
both ends. The lane pointers and the read credits belong to rst_mem_n, and
the job queue pointers to rst_core_n. The port-visible effect is defined in
the Toadfish-GEMV interface specification, section 7.2. The effect inside
each domain is given below.

=========== ============================================ ============================================
Domain      rst_core_n alone                             rst_mem_n alone
=========== ============================================ ============================================
clk_core    clears ``host_rx``, ``csr``, the queue's     clears the lane read pointers with their
            clk_core pointers, ``sequencer``, the        band copies and the freed read count. The
            pipeline, ``row_acc`` (not the partial-sum   ``sequencer`` walks the queue and ends each
            memory) and ``rsp_pack``. The release unit   job not past its last row beat with an
            then discards lane words until every issued  ABORTED marker, running job first.
            read is freed, and hreq_ready stays low      hreq_ready stays low during the walk. A
            until that drain ends.                       descriptor held in ``host_rx`` for queue
                                                         room is marked aborted and enters the
                                                         queue after the walk, and the
                                                         ``sequencer`` ends it in its turn with an
                                                         ABORTED marker, or INVALID if it is
                                                         invalid.
mclk        clears the queue's memory-half read          clears ``req_issue``, the issued count and
            pointer. ``req_issue`` starts no new read    the credits. ``req_issue`` restarts from the
            and holds a presented request until it is    synchronized queue write pointer and drops
            accepted.                                    a descriptor marked aborted like an invalid
                                                         one, without a read.
rck0..rck3  no effect                                    clears the capture flops and the write
                                                         pointer, and lane inputs are ignored.
=========== ============================================ ============================================

When both resets are asserted, the core side behaves as for rst_core_n
alone. The memory side is cleared as well, so the issued and freed counts
are equal when the resets end and the drain finishes at once. No response
is sent for any job.

6.2 Synchronizers
-----------------

The top instantiates eight reset synchronizers, listed below.

=================== =========== ======== ====================
Instance            Reset pin   Clock    Output
=================== =========== ======== ====================
u_reset_core_core   rst_core_n  clk_core core_reset
u_reset_core_mclk   rst_core_n  mclk     core_reset_mclk
u_reset_mem_mclk    rst_mem_n   mclk     mem_reset_mclk
u_reset_mem_core    rst_mem_n   clk_core mem_reset_core
u_reset_mem_lane0   rst_mem_n   rck0     mem_reset_lane[0]
u_reset_mem_lane1   rst_mem_n   rck1     mem_reset_lane[1]
u_reset_mem_lane2   rst_mem_n   rck2     mem_reset_lane[2]
u_reset_mem_lane3   rst_mem_n   rck3     mem_reset_lane[3]
=================== =========== ======== ====================

Each synchronizer has two flops with an asynchronous reset, which assert at
once and release on the second clock edge, followed by two plain flops. The
plain flops make the distributed reset assert and release only on clock
edges, so its fan-out is timed as an ordinary synchronous path. Without
them the reset would assert at an arbitrary point in the cycle, and band
copies at different distances could see it one edge apart. One band's read
pointer would then advance once more than the others and the bands would
release different words from then on. The distributed reset asserts on the
second or third edge after the pin falls and releases on the fourth or
fifth edge after it rises.

6.3 Minimum length
------------------

Each reset must be held low for at least 16 cycles of every clock that it
clears, and the clocks must run as the Toadfish-GEMV interface
specification, section 7.2, requires. The longest chain of events inside a
reset is a pointer that is cleared in one domain and must pass a two-flop
synchronizer, which has no reset, into another domain that is still in
reset. Its worst case is derived below for two 800 MHz clocks.

=============================================================== ===========
Step                                                            Time
=============================================================== ===========
reset asserted in the source domain, three edges                3.75 ns
cleared pointer through the synchronizer, three edges           3.75 ns
total                                                           7.5 ns
reset held, 16 cycles of the slowest clock cleared              20 ns
=============================================================== ===========

The destination domain also stays in reset for at least four of its own
edges after the pin rises. Sixteen cycles therefore leave more than twice
the time needed. They also cover an rck that starts only 16 edges before
rst_mem_n rises, since the lane side is cleared within three of those edges
and its pointer reaches clk_core three core edges later. Both domains of a
reset leave it within a few cycles of each other, in either order, with
every crossing pointer at its cleared value, so the order does not matter.

7. Power
========

7.1 Grid
--------

Supplies are VDD and VSS. The grid has M1 and M2 rails along the cell rows,
M5 (vertical) and M6 (horizontal) straps over the whole core, and M7
(vertical), M8 (horizontal) and M9 (vertical) straps that feed it. The
straps are listed below.

===== =========== ========= ===========================================
Layer Width (µm)  Pitch     Note
===== =========== ========= ===========================================
M1    0.018       0.54 µm   rails
M2    0.018       0.54 µm   rails
M5    0.12        5.4 µm    and every 1.08 µm over each macro
M6    0.288       5.4 µm
M7    0.288       10.8 µm   each under the M9 strap of its net
M8    1.6         10.8 µm
M9    1.6         10.8 µm   block supply pins
===== =========== ========= ===========================================

The M7 straps take about 8% of the M7 tracks, and the rest of M7 is kept
for signals. The macros' M4 supply pins connect to the M5 straps that cross
them. The block's supply pins are the M9 straps, and the chip's grid lands
on them along their length.

7.2 IR drop budget
------------------

The IR drop limit is 3% of 0.63 V, 18.9 mV on each rail. It is analysed at
SS at the power of the sustained workload, with the supply taken at the M9
straps. The power estimate is given below.

=============================================== ==========
Consumer                                        Power
=============================================== ==========
10 single-port macros at 3 mW                   30 mW
10 two-clock macros at 2.5 mW                   25 mW
logic, at the workload's activity (estimate)    about 25 mW
total                                           about 80 mW
current at 0.63 V                               about 130 mA
=============================================== ==========

The sign-off analysis adds each macro's listed power to the macro model's
own Liberty power at the workload's activity (about 3.2 mW for a
single-port macro and 5.3 to 6.2 mW for a two-clock macro), so it works
with about 142 mW of macro power and about 175 mW in all. The grid of
section 7.1 is sized for that figure.

The eight activation macros draw 24 mW in two columns of four, so the
straps over them carry the largest current. On release 1.3 (cl10) the
analysed drop was 1.56% on VDD and 2.04% on VSS, worst at the compute-half
queue macro in the east strip.

8. Scan
=======

In shift mode the tester drives every clock pin at 100 MHz and holds
``scan_en`` high. Each domain has its own chains, so no chain crosses clocks
and no lock-up latch is needed. The chains are listed below.

======== ========== ===================================================
Chains   Clock      Flops
======== ========== ===================================================
0 to 3   rck0..rck3 lane N's capture flops, write pointer and the plain
                    flops of its reset synchronizer
4        mclk       ``req_issue``, the memory-half queue read side, the
                    mclk synchronizers and the plain flops of the two
                    mclk reset synchronizers
5 to 9   clk_core   every other flop, in five balanced chains
======== ========== ===================================================

Every flop is in a chain except the asynchronous flops of the eight reset
synchronizers, because the kit has no scan flop with a reset. No chain ends
on the first stage of a synchronizer, so that its output drives only the
second stage and a short scan connection, never the route to a scan pin.

The chain lengths traced by the scan shift simulation on the final netlist
of release 1.3 (build cl10) are given below. Each SDFH flop drives its
successor from QN, so a chain of odd length returns its data inverted.

======== ========== ===========
Chain    Clock      Flops
======== ========== ===========
0 to 3   rck0..rck3 146 each
4        mclk       566
5 to 8   clk_core   2,401 each
9        clk_core   2,400
======== ========== ===========

9. Timing budgets
=================

9.1 Uncertainty and derates
---------------------------

The margins applied in every mode are listed below.

========================================== ==========================================
Item                                       Value
========================================== ==========================================
setup uncertainty                          3% of the period: 26.7 ps on clk_core,
                                           37.5 ps on mclk and rck, 300 ps in shift
hold uncertainty                           8 ps
OCV on cells and nets                      5% early and late
OCV on the SRAM macros (typical view only) 10% early and late
corners                                    setup at SS, hold at SS and FF
========================================== ==========================================

9.2 Ports
---------

Port delays outside the block count from the mean arrival of the port's
clock at its sinks. Data inputs go straight into flops and outputs come
straight from flops. The budgets are given below.

============== ========= ================ ==============================
Ports          Clock     Outside delay    Inside, after uncertainty
============== ========= ================ ==============================
hreq, hrsp     clk_core  355 ps           507 ps
mrq0, mrq1     mclk      625 ps           588 ps
lane0..lane3   rckN      260 ps either    section 5.3
                         side of the edge
scan           own chain a quarter period three quarters of the
                                          period, less uncertainty
============== ========= ================ ==============================

A ready input drives its own port's output-register enables, so a request
or a flit can leave in every cycle. After the flop's setup time that path
has about 480 ps on clk_core and about 560 ps on mclk.

9.3 Internal paths
------------------

About 12 to 14 gate levels fit between flops at SS within 889 ps. Two
internal paths are set by the macros, as follows.

* From a macro read to the E1 operand registers, 889 - 26.7 - 240 (clock to
  output with derate) - about 27 (setup) leaves about 595 ps for the wires
  from the macro to the multiplier row.
* From the release in C0 to the macro enables, 889 - 26.7 - 50 (macro
  setup) leaves about 810 ps for the band copy flops, the lane tests and the
  wires to the band's four macros.

A macro clock that arrives early shortens the second path and lengthens the
first, so it is used only within the skew limit.

10. Size
========

10.1 Plan
---------

The size estimate below is the one that the first synthesis was checked
against.

========================================================= =================
Part                                                      Cells
========================================================= =================
64 multipliers with operand and product registers         17,000
adder tree                                                3,000
lanes, release with its band copies, sequencer, scales    5,000
host path, activation write path, response path           6,000
scaler, row accumulate, queue, requests, registers        4,000
synthesized total                                         about 35,000
hold buffers at about 1,500 macro inputs                  up to 7,700
repair and clock tree                                     3,000 to 5,000
placed total                                              about 42,000 to 48,000
========================================================= =================

The hold-buffer line assumes five buffers on each macro input. Early macro
clock pins and HB delay cells were expected to bring it well down. SLVT is
held to 25% of cells. LVT is the base flavour, with SLVT only where repair
needs it.

10.2 As built
-------------

The plan set a target of about 50,000 placed cells at 64 columns. Release
1.3 (build cl10) has 67,378 cells after synthesis and 77,416 in the final
database, standard cells only, with taps, fill and macros left out.
Flops and clock gates carry their unit in their instance names
(``u_<unit>``). Logic that synthesis renamed, and every cell that the flow
added, is counted by the rule of the layout picture. It takes the unit most
common among the cells that it drives, working back from the registers for
at most 32 levels, or else that of the cells that feed it. Clock-tree and
tie cells are counted apart. The command below gives the count, here on the
synthesized netlist and on the final database.

::

    UNIT_SIZE_INPUT=build/toadfish_gemv/1_synth.v openroad -exit flow/unit_size.tcl
    UNIT_SIZE_INPUT=build/toadfish_gemv/6_final.odb openroad -exit flow/unit_size.tcl

The counts by unit are listed below. The four lane units, the four lane
buffers and the eight reset synchronizers are each counted as one unit.

================= ============ ============ ===========
Unit              Synthesized  Final        Final share
================= ============ ============ ===========
u_mac_array       27,090       27,579       35.6%
u_rsp_pack        12,661       14,081       18.2%
u_sequencer       6,498        6,579        8.5%
u_adder_tree      4,442        4,462        5.8%
u_row_acc         3,815        4,198        5.4%
u_host_rx         1,872        4,117        5.3%
u_req_issue       3,166        3,257        4.2%
u_scaler          2,874        2,910        3.8%
u_act_mem         546          1,684        2.2%
u_release         1,524        1,565        2.0%
u_lane_rx         816          1,359        1.8%
u_csr             1,054        1,091        1.4%
u_lane_buffer     596          909          1.2%
u_job_queue       352          533          0.7%
u_reset           60           74           0.1%
clock tree        0            1,790        2.3%
tie cells         2            759          1.0%
no unit reached   10           469          0.6%
total             67,378       77,416       100%
================= ============ ============ ===========

The same counts are set against the parts of the plan below.

======================================================= ======== ============ ========
Part, units                                             Plan     Synthesized  Final
======================================================= ======== ============ ========
multipliers (u_mac_array)                               17,000   27,090       27,579
adder tree (u_adder_tree)                               3,000    4,442        4,462
lanes, release, sequencer (u_lane_rx, u_lane_buffer,    5,000    9,434        10,412
u_release, u_sequencer)
host, activation write and response paths (u_host_rx,   6,000    15,079       19,882
u_act_mem, u_rsp_pack)
scaler, row accumulate, queue, requests, registers      4,000    11,261       11,989
(u_scaler, u_row_acc, u_job_queue, u_req_issue, u_csr)
reset synchronizers, tie cells, no unit                          72           1,302
clock tree                                                       0            1,790
total                                                   35,000   67,378       77,416
======================================================= ======== ============ ========

The excess over the plan lies in synthesis. The synthesized count is 1.9
times the plan's 35,000, and every part is over its estimate. Most of the
32,378 extra cells are in the multipliers (10,090 more, with the carry-save
registers at E2 and the 16-bit products at E3), in the response path
(``rsp_pack`` alone has 12,661 cells, with its 523-bit output register,
partial flit and response queue) and in the scaler, row accumulate and
request logic (7,261 more). The sequencer, with its 64-entry scale store,
accounts for most of the 4,434 cells over the lane and release estimate.

The final database has 10,038 cells more than the synthesized netlist,
within the plan's 7,000 to 12,700 for hold buffers, repair and clock tree.
They include 1,790 clock-tree cells, 3,403 hold cells (1,022 of them from
the routed ECO), 1,664 port buffers, 1,973 slew and wire repair buffers,
804 spare cells (section 11) and 690 more tie cells. Those add up to 286
more than the difference, which are synthesized cells that repair removed.
The rule counts the added cells with the units that they drive, so
``host_rx`` (2,245 more), ``act_mem`` (1,138 more) and the lane units (856
more) grow the most. They take the input buffers of the hreq and lane pins
and the hold cells on the host input paths and at the macro inputs.

The function is unchanged by the size. ``MAC_COLUMNS`` stays at 64, for the
reasons given in the Toadfish-GEMV run record of the first synthesis,
section 2, and the outline was sized from the measured area at RTL freeze
(section 4.1).

11. Spare cells
===============

11.1 Mix
--------

The block carries spare cells in the base layers, so that a later fix can
be made in metal alone. They are placed in groups. Each group
holds the cells below, all of masters that the synthesized netlist already
uses, so that a fix finds the same timing views that the design was closed
with.

=========== ======================= ==========================================================
Suffix      Master                  Use in a metal-only fix
=========== ======================= ==========================================================
inv_x1      INVx1_ASAP7_75t_R       inversion, local polarity fix
inv_x2      INVx2_ASAP7_75t_L       inversion with twice the drive, mux select complement
buf_x2      BUFx2_ASAP7_75t_R       added load isolation, short repeater
buf_x6      BUFx6f_ASAP7_75t_L      repeater on a long or heavily loaded net
nand2       NAND2x1_ASAP7_75t_R     gating and qualifying terms
nor2        NOR2x1_ASAP7_75t_R      gating and qualifying terms
aoi21       AOI21x1_ASAP7_75t_R     and-or terms, set and clear priority
oai21       OAI21x1_ASAP7_75t_R     or-and terms
mux2        AO22x1_ASAP7_75t_R      two-input multiplexer with the group's inverter on the select
xnor2       XNOR2x2_ASAP7_75t_R     parity and compare terms
flop        SDFHx1_ASAP7_75t_L      one more register, the design's own scan flop master
tielo       TIELOx1_ASAP7_75t_L     the group's tie cell
=========== ======================= ==========================================================

ASAP7 has no two-input multiplexer, so the AO22 with an inverter on one
select input takes its place. No spare clock gate is placed, since every
clock gate of the block serves a whole register bank and a fix that needs
one would change the tree.

Every input of a spare cell, the flop's clock, data, scan input and scan
enable included, is tied to the group's own TIELO cell, and every output is
left open. The spare flop is therefore on no clock tree and in no scan chain.
Spare cells and their tie nets are dont_touch, and every spare instance is
named ``spare_g<N>_<suffix>``, so that a later ECO finds a group by query. A
fix cuts the spare input from its tie net and connects it, which needs only
the metal and via layers.

11.2 Number and placement
-------------------------

The groups are placed by the flow's spare stage (``flow/spares.tcl``, which
writes ``3_3_spares.odb``) after detailed placement and ahead of the clock
trees, in two steps.

1. The control units, where a later fix is most likely, get one group for
   each started 1,500 cells and at least one for each instance of the unit
   (four for the lane units and for the lane buffers). Their cells are taken
   by the picture's rule of section 10.2, split by k-means, and each group
   is placed at the cell nearest the centre of its part. These units are
   ``csr``, ``host_rx``, ``rsp_pack``, ``sequencer``, ``release``,
   ``req_issue``, ``job_queue``, ``lane_rx`` and ``lane_buffer``.
2. Groups are then added where a point of the standard-cell rows lies more
   than 21 µm from every group, each at the row point that reaches the
   most such points. The 21 µm leave 4 µm for the spread of a legalized
   group within the rule below.

Every point of the standard-cell rows must lie within 25 µm of every cell of
a complete group. 25 µm of M2 to M4 adds under 10 ps at SS, so a spare can
be wired into any path that has that much slack. The cells are legalized
into free sites with every placed cell locked, so that none of them moves,
and none may lie in a macro keep-out (1.0 µm by 1.08 µm around each macro).
The spare cells are then fixed (FIRM), so that the legalizations of the
clock and routing stages leave them in place, and the router routes the tie
nets with the design's own nets.

The groups of release 1.3 are counted below by the unit that they serve,
with the unit's cells on the placed database (build cl7, log of the spare
stage).

====================== ======== =======
Unit                   Cells    Groups
====================== ======== =======
u_rsp_pack             13,501   10
u_sequencer            6,537    5
u_req_issue            3,247    3
u_host_rx              2,421    2
u_release              1,542    2
u_lane_rx              1,352    4
u_csr                  1,059    1
u_lane_buffer          654      4
u_job_queue            516      1
control units          30,829   32
distance rule                   35
total                           67
====================== ======== =======

The 67 groups hold 804 cells and 95.7 µm² of area, 0.24% of the core,
which takes the utilization at placement from 52.4% to 52.6%. No placed
cell moved, no legalized spare cell lies more than 3.6 µm from its planned
site, and every row point lies within 22.7 µm of a complete group.
