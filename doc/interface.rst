.. ===========================================================================
.. interface.rst : ports, packets and registers of toadfish_gemv
.. ===========================================================================

=====================================
Toadfish-GEMV interface specification
=====================================

Toadfish-GEMV (``toadfish_gemv``) multiplies an INT8 weight matrix, streamed
from one DDR5-6400 channel, by an INT8 activation vector held on chip. Each
row sum is scaled by a BF16 factor and returned to the CXL controller as an
FP32 result. This document defines what is seen at the ports and registers.
It is complete enough to build a reference model and a testbench from.

1. Ports
========

1.1 Port list
-------------

Every interface except the read-data lanes uses the valid/ready handshake of
section 1.2. The ports are listed below, grouped by interface.

============== ====== ======= ========== =========================================
Port           Dir    Width   Clock      Function
============== ====== ======= ========== =========================================
clk_core       in     1                  core clock, 1.125 GHz
rst_core_n     in     1       async      core reset, active low
mclk           in     1                  memory request clock, 800 MHz
rst_mem_n      in     1       async      memory-side reset, active low
rck0..rck3     in     1                  forwarded lane clocks, 800 MHz each
hreq_valid     in     1       clk_core   host request valid
hreq_ready     out    1       clk_core   host request ready
hreq_kind      in     2       clk_core   request kind (section 2)
hreq_addr      in     16      clk_core   activation line or register address
hreq_data      in     512     clk_core   request payload
hrsp_valid     out    1       clk_core   host response valid
hrsp_ready     in     1       clk_core   host response ready
hrsp_kind      out    2       clk_core   response kind (section 5)
hrsp_tag       out    8       clk_core   job tag or register address
hrsp_last      out    1       clk_core   last response of a job
hrsp_data      out    512     clk_core   response payload
mrq0_valid     out    1       mclk       read request valid, subchannel 0
mrq0_ready     in     1       mclk       read request ready, subchannel 0
mrq0_addr      out    32      mclk       64-byte line address, subchannel 0
mrq1_valid     out    1       mclk       read request valid, subchannel 1
mrq1_ready     in     1       mclk       read request ready, subchannel 1
mrq1_addr      out    32      mclk       64-byte line address, subchannel 1
lane0_valid    in     1       rck0       read data word valid, lane 0
lane0_data     in     128     rck0       read data word, lane 0
lane1_valid    in     1       rck1       read data word valid, lane 1
lane1_data     in     128     rck1       read data word, lane 1
lane2_valid    in     1       rck2       read data word valid, lane 2
lane2_data     in     128     rck2       read data word, lane 2
lane3_valid    in     1       rck3       read data word valid, lane 3
lane3_data     in     128     rck3       read data word, lane 3
scan_en        in     1                  scan shift enable, 0 in functional mode
scan_in        in     10                 scan chain inputs
scan_out       out    10                 scan chain outputs
============== ====== ======= ========== =========================================

All multi-bit fields are little-endian: byte *i* of a bus occupies bits
8i+7 to 8i. All ports are sampled and driven on rising edges.

1.2 Handshake
-------------

A transfer takes place on a rising edge at which valid and ready are both
high. Once valid is high it stays high, with its payload stable, until the
transfer. A source never waits for ready before raising valid. A destination
may wait for valid before raising ready, and ready may fall again before
valid arrives. The block keeps these rules as a source on ``hrsp`` and on
both ``mrq`` ports, and expects the host to keep them on ``hreq``.

1.3 Scan
--------

``scan_en`` must be held low in functional operation. Chains 0 to 3 are
clocked by rck0 to rck3, chain 4 by mclk and chains 5 to 9 by clk_core.

2. Host requests
================

2.1 Request kinds
-----------------

The request kind selects how the address and payload are read, as listed
below.

========= ================== ========================= ===================================
hreq_kind Request            hreq_addr                 hreq_data
========= ================== ========================= ===================================
0         job descriptor     ignored                   descriptor (section 2.2)
1         activation write   bits 7:0, activation line byte *k* is activation element line*64+k
2         register write     register address          bits 31:0, value
3         register read      register address          ignored
========= ================== ========================= ===================================

Bits of ``hreq_addr`` and ``hreq_data`` outside the listed fields are
ignored.

2.2 Job descriptor
------------------

A job multiplies ``ROWS`` rows of ``WIDTH`` beats each, where one beat is
64 INT8 weights. The descriptor fields are given below.

=========== ======= ====================================================
Field       Bits    Meaning
=========== ======= ====================================================
ADDR        31:0    line address of the job's first read pair
ROWS        47:32   number of rows, 1 to 65,535
WIDTH_M1    55:48   beats per row minus one (width 1 to 256 beats)
ACT_LINE    63:56   activation line of each row's first beat
PASS        65:64   0 single, 1 first, 2 middle, 3 last
TAG         73:66   returned with every response of the job
=========== ======= ====================================================

A descriptor is invalid when ``ROWS`` is 0, or when ``PASS`` is not single
and ``ROWS`` is above 1,024. An invalid job issues no read and ends with a
status response (section 5.3) of code INVALID.

3. Weight stream
================

3.1 Stream order
----------------

A job reads a stream of beats. The rows are taken in groups of 64. Each
group is preceded by two scale beats, so the stream is the following
sequence, for g from 0 to ceil(ROWS/64) - 1:

1. scale beat S0 of group g, holding the scales of rows 64g to 64g+31;
2. scale beat S1 of group g, holding the scales of rows 64g+32 to 64g+63;
3. for each row *r* of the group in ascending order, beats 0 to WIDTH-1 of
   row *r*. Beat *j* of row *r* holds weights W[r][64j] to W[r][64j+63],
   weight W[r][64j+k] in byte *k*.

In scale beat S0 the BF16 scale of row 64g+i occupies bytes 2i (low byte)
and 2i+1, and in S1 the scale of row 64g+32+i does, for *i* from 0 to 31. Scales of rows at or beyond ``ROWS`` are ignored. When
the number of beats in the stream is odd, one pad beat follows the last row.
Its content is ignored. First and middle passes carry scale beats too, and
ignore them.

3.2 Read pairs and memory layout
--------------------------------

The stream is fetched as read pairs. Pair *p* is one 64-byte read on each
subchannel, both at line address (ADDR + p) modulo 2\ :sup:`32`. Stream
beats 2p and 2p+1 come from pair *p*. The job uses ceil(T/2) pairs, where T
is the stream length in beats including scale beats.

Stream beat 2p+h (h is 0 or 1) is laid out in memory as follows:

* beat bytes 0 to 31 are bytes 32h to 32h+31 of subchannel 0's line ADDR+p;
* beat bytes 32 to 63 are bytes 32h to 32h+31 of subchannel 1's line ADDR+p.

A host that stores a matrix must therefore place each 64-byte beat as two
32-byte halves, one on each subchannel.

3.3 Memory requests
-------------------

The block issues pair *p* as one request on ``mrq0`` and one on ``mrq1``,
each carrying the same line address. The two requests of a pair can be
accepted in different cycles. Requests on one port are issued in stream
order, jobs in queue order. The block never issues more than 64 reads on a
subchannel beyond those whose data it has consumed, so the memory controller
never has to stall the lanes.

3.4 Read-data lanes
-------------------

Subchannel 0 returns its reads on lanes 0 and 1, subchannel 1 on lanes 2
and 3, in request order. Each 64-byte read returns two 128-bit words on
each of its two lanes. For a read of line bytes D[0] to D[63] on
subchannel *s*, the words are listed below.

============ ================ ================
Lane         word 0           word 1
============ ================ ================
lane 2s      D[0] to D[15]    D[32] to D[47]
lane 2s+1    D[16] to D[31]   D[48] to D[63]
============ ================ ================

A word is delivered by ``laneN_valid`` high at a rising edge of ``rckN``.
Words on one lane arrive in order, and may have gaps. Lanes are not stalled
and are not aligned to one another, so the four words of a beat can arrive
at different times. Beat byte *k* comes from lane k/16, byte k mod 16.

``rckN`` must run whenever ``rst_mem_n`` is high, and for at least 16
rising edges before ``rst_mem_n`` rises. A word becomes visible to the core
only on a later edge of its lane clock, so the lane clock must keep running
after a job's last word.

4. Arithmetic
=============

4.1 Row sums
------------

Weights and activations are signed INT8. Activation element *e* (0 to
16,383) is byte e mod 64 of activation line e/64. For a row *r* of a job,
the row sum is

  S[r] = sum over j from 0 to WIDTH-1, k from 0 to 63 of
  W[r][64j+k] * A[((ACT_LINE + j) mod 256) * 64 + k]

computed in 32-bit two's complement. The activation line wraps modulo 256.

4.2 Passes
----------

A matrix wider than 256 beats runs as a first pass, any number of middle
passes and a last pass, each a job of at most 1,024 rows. Partial sums are
kept in entry *r* of the partial-sum memory, as listed below. Every addition
wraps modulo 2\ :sup:`32`, with no flag.

====== ================================ =========================
PASS   Partial-sum memory               Result of row r
====== ================================ =========================
single unchanged                        scale(S[r])
first  P[r] = S[r]                      none
middle P[r] = P[r] + S[r]               none
last   unchanged                        scale(P[r] + S[r])
====== ================================ =========================

The partial-sum memory is not cleared by either reset. A pass that reads an
entry that no earlier pass of the same matrix wrote returns an undefined
sum.

4.3 Scaling
-----------

A row's result is the exact product of its 32-bit sum R and its BF16 scale
s, rounded once to FP32, round to nearest with ties to even. Special cases
are listed below. A subnormal result cannot arise, because the magnitude of
a nonzero R is at least 1.

================================== ================================
Case                               Result
================================== ================================
s is NaN                           0x7FC00000
s is infinite, R is 0              0x7FC00000
s is infinite, R is not 0          infinity, sign of s xor sign of R
exponent of s is 0                 zero, sign of s xor sign of R
R is 0, s is finite                zero with the sign of s
rounded magnitude is 2\ :sup:`128` infinity, sign of s xor sign of R
or more
================================== ================================

The sign of R is 1 when R is negative. A subnormal scale is treated as zero.

5. Host responses
=================

5.1 Response kinds
------------------

Responses leave one at a time on the ``hrsp`` port. Their kinds are listed
below.

========= ================== ================ ========== ======================
hrsp_kind Response           hrsp_tag         hrsp_last  hrsp_data
========= ================== ================ ========== ======================
0         result flit        job TAG          last flit  16 FP32 results
1         register data      address bits 7:0 0          bits 31:0, value
2         job status         job TAG          1          bits 1:0, status code
========= ================== ================ ========== ======================

Bits of ``hrsp_data`` outside the listed fields are 0.

5.2 Result flits
----------------

A single or last pass returns ceil(ROWS/16) result flits. Flit *f* carries
the results of rows 16f to 16f+15, the result of row 16f+i in bits 32i+31
to 32i. Results beyond the job's last row are 0. The job's last flit has
``hrsp_last`` set, and the job sends no status response.

5.3 Job status
--------------

A first or middle pass ends with one status response instead of result
flits. A job that cannot complete ends with a status response as well. The
codes are listed below.

==== ======== ==========================================================
Code Name     Meaning
==== ======== ==========================================================
0    OK       first or middle pass complete
1    INVALID  invalid descriptor (section 2.2), no read issued
2    ABORTED  ended by a memory reset (section 7.2)
==== ======== ==========================================================

6. Registers
============

6.1 Register map
----------------

Registers are 32 bits wide and addressed by ``hreq_addr``. A read of an
unmapped address returns 0, a write to it is ignored, and both set
ERROR.UNMAPPED. Writes to read-only registers are ignored and set
ERROR.READ_ONLY. Every register is reset by ``rst_core_n``. The map is
given below.

======= ========= ====== ============ =====================================================
Address Name      Access Reset        Fields
======= ========= ====== ============ =====================================================
0x0000  ID        RO     0x54470240   bits 15:8 REVISION (0x02), bits 7:0 MAC_COLUMNS (64)
0x0001  CONTROL   RW     0x00000000   bit 0 PAUSE, bits 31:1 read as 0
0x0002  STATUS    RO     0x00000000   bits 7:0 PENDING
0x0003  JOBS_DONE RO     0x00000000   jobs completed, modulo 2\ :sup:`32`
0x0004  ERROR     RW1C   0x00000000   bit 0 INVALID, bit 1 ABORTED, bit 2 UNMAPPED, bit 3 READ_ONLY
0x0005  BEATS     RO     0x00000000   beats consumed, modulo 2\ :sup:`32`
0x0006  SCRATCH   RW     0x00000000   free for software
======= ========= ====== ============ =====================================================

Bits not listed read as 0, and writes to them are ignored.

6.2 Fields
----------

PAUSE
  While PAUSE is 1, a job that has not issued its first read issues none,
  unless a request at the host port waits for it. Such a job starts as if
  PAUSE were 0. It is any job accepted before an activation write that is
  held inside the block (section 7.1), or any job behind which 66
  descriptors have been accepted. With every job held, the second case is
  the oldest job while a descriptor waits at the port for queue room. Jobs
  that have started run to completion. An invalid job is not held and ends
  INVALID in its turn. Clearing PAUSE lets the queue run again.

PENDING
  Jobs whose descriptor has been accepted at the host port and whose last
  response has not left the east pins. A descriptor is counted from the
  edge after the one that accepts it, also while it waits inside the block
  for queue room.

JOBS_DONE
  Jobs whose last response (last flit or status) has left the east pins,
  whatever their outcome.

REVISION
  The stepping of the block, so that firmware can tell releases apart.
  Release 1.0 reads 0x00, releases 1.1 and 1.2 read 0x01 and release 1.3
  reads 0x02. Release 1.0 has no READ_ONLY flag, and releases before 1.3
  hold every unstarted job under PAUSE, count PENDING from the job queue
  and leave a descriptor that waits for queue room out of the abort of a
  memory reset.

ERROR
  Each bit is set when its event occurs and cleared by writing 1 to it.
  INVALID is set by an invalid descriptor, ABORTED when a job ends ABORTED,
  UNMAPPED by an access to an unmapped address. INVALID and ABORTED are set
  in the job's turn in queue order, before its status response enters the
  response output register. A read sets UNMAPPED on the edge at which its
  answer enters the response output register, and a write on the edge at
  which it takes effect (section 7.1). A set and a clear in the same cycle
  leave the bit set.

READ_ONLY
  Set by a register write to ID, STATUS, JOBS_DONE or BEATS, on the edge at
  which that write takes effect (section 7.1). The register written is not
  changed. A write to ERROR or to an unmapped address never sets it, and an
  unmapped write sets UNMAPPED only.

BEATS
  Beats taken from the lanes by jobs, scale and pad beats included. Words
  discarded in the drain after a core reset are not counted.

7. Ordering and resets
======================

7.1 Ordering
------------

Host requests take effect in the order in which they are accepted. The
cases in which two requests meet on one address or resource are listed
below, with the outcome.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Job after job
     - Jobs run, and their responses leave, in acceptance order. A job
       keeps its place until it has consumed its last beat, pad beat
       included, and an invalid job until its status is formed. The queue
       holds 64 descriptors and the stages around it up to three more, so
       between 64 and 67 accepted jobs hold places when the next
       descriptor waits at the port. While PAUSE holds every job, 67 are
       accepted, and the oldest job then starts (section 6.2).
   * - Activation write after a job
     - The write is accepted at once and held inside the block until every
       job accepted before it has consumed its last row beat (an invalid job
       until its status is formed), and ``hreq_ready`` stays low for the
       next request meanwhile. PAUSE does not hold those jobs (section
       6.2). Earlier jobs use the old line, later jobs the new one.
   * - Two writes to one activation line
     - The later write wins.
   * - Register reads among themselves
     - Answered in acceptance order. While ``hrsp_ready`` is low, at most
       six reads are accepted: one answer in the output register, four in
       the read queue and one read held in the request register. The next
       read waits at the port.
   * - Register read against result flits and status
     - The order is free. A result flit or status response always wins the
       output register over a waiting register answer.
   * - Register read of JOBS_DONE, STATUS, ERROR or BEATS
     - The value is sampled on the edge at which the answer enters the
       response output register. It counts every descriptor accepted before
       that edge, every job whose last response left on or before that
       edge, and every error event up to that edge. A descriptor accepted
       on that edge is not counted in PENDING. BEATS counts the beats
       consumed before that edge.
   * - Register write after a register read
     - The write is held inside the block until every earlier read has
       been sampled, so the read returns the old value. It is released on
       the later of two clk_core edges: its own acceptance, and the entry of
       the last earlier answer into the response output register.
       ``hreq_ready`` is low for the next request from the acceptance to the
       release, and high in the cycle that follows the release edge. For a
       held write, this is the first cycle in which that answer is presented
       on ``hrsp``. The write takes effect on the next edge, which is also
       the first edge on which the next request can be accepted. A write
       to a read-only register sets ERROR.READ_ONLY on that same edge.
   * - Register read after a register write
     - Returns the new value.
   * - CONTROL.PAUSE write against queued jobs
     - The write is released and takes effect as a register write after a
       register read does (see above). Jobs keep starting while the write
       is held. A job whose first read is issued within 8 mclk
       cycles of the release may start either way, and no job starts later,
       except as section 6.2 allows while a request at the host port waits
       for it.

7.2 Resets
----------

Both resets are asynchronous and active low. The core reset ``rst_core_n``
clears the host interface, the registers, the job queue, the computation and
the response path. The memory reset ``rst_mem_n`` clears the read request
logic, the lane buffers and their pointers and the read credits. The
activation memory is not cleared by either reset. A memory reset requires
the memory controller to be reset with it, so no read is outstanding
afterwards. Inside each clock domain a reset asserts on the second or third
rising edge of that clock after the pin falls, and releases on the fourth or
fifth edge after the pin rises. Edges are counted from the first rising edge
after the reset pin changes, and a port signal that is "low from" a given
edge is low when sampled at that edge and at every later one while the reset
lasts. No port accepts a transfer while the logic behind it is in reset:
``hreq_ready`` is low from the fourth clk_core edge after either reset is
asserted. Under ``rst_core_n``, a register or activation request accepted
before that edge may still take effect, and a descriptor is dropped with the
other jobs. Under ``rst_mem_n`` alone, register and activation requests
accepted before that edge take effect as usual. Every valid descriptor
accepted before it that has not consumed its last row beat ends ABORTED,
and an invalid one INVALID, including one that waits inside the block for
queue room. The effect of each reset is given below.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_core_n`` alone
     - Every queued and running job is dropped without a response.
       ``hrsp_valid`` is low from the fifth clk_core edge after
       ``rst_core_n`` falls. A response accepted before that edge may belong
       to a dropped job. No new read request is presented from the fifth
       mclk edge after ``rst_core_n`` falls, and a request presented before
       that edge is held until it is accepted. After
       ``rst_core_n`` rises, ``hreq_ready`` stays low until the data of
       every read issued before the reset has arrived and been discarded.
   * - ``rst_mem_n`` alone
     - ``mrq0_valid`` and ``mrq1_valid`` are low from the fifth mclk edge after
       ``rst_mem_n`` falls, and lane inputs are ignored.
       Every valid job that has not consumed its last row beat ends with an
       ABORTED status, in queue order, and issues no read after the reset.
       An invalid job still ends INVALID. A running job may return some
       complete result flits before its status, which is always its last
       response. Jobs that had consumed their last row beat complete
       normally. ``hreq_ready`` stays low until the reset has ended and the
       statuses of the jobs in the queue are queued. The status of a
       descriptor that waited for queue room follows them, ahead of every
       response of a later job.
   * - both
     - As ``rst_core_n`` alone. No response is sent for any job.

Each reset must be held low for at least 16 cycles of every clock that it
clears: ``rst_core_n`` for 16 cycles of clk_core and of mclk, ``rst_mem_n``
for 16 cycles of mclk, of clk_core and of each of rck0 to rck3. clk_core
and mclk must run during both resets. The first cycle after a reset ends
may carry any request, which is held until accepted.

8. Performance
==============

With ``hrsp_ready`` high, a job's last response is presented at the east
pins (``hrsp_valid`` and ``hrsp_last`` high in the output register) no later
than the 13th clk_core edge after the edge at which its last row beat is
consumed. A beat whose release waits for nothing else is consumed on the
fifth clk_core edge after the rck edge that writes its last lane word (the
rck edge after the one that delivers it). A clk_core edge that comes too
soon after that rck edge to capture the lane's write pointer is not counted.
With the lanes delivering one word each per rck cycle and both request ports
ready, the block consumes one beat per 1.41 clk_core cycles or faster
(51.2 GB/s), scale beats included.
