.. ===========================================================================
.. integration.rst : what the chip integrator needs
.. ===========================================================================

===============================
Toadfish-GEMV integration notes
===============================

Toadfish-GEMV (``toadfish_gemv``) is a flat hardened block in the ASAP7
kit that sits between the CXL controller on its east edge and the memory
controller of one DDR5-6400 channel on its west edge. It contains 20 SRAM
macros of the kit and 77,416 standard cells, 804 of them spare cells, not
counting tap and fill cells (release 1.3, build cl11). The die is 166.320
µm wide and 248.400 µm tall, with a
core of 162.000 x 244.080 µm inside a margin of 2.16 µm. The abstract LEF
of the block gives the outline that is handed off.

Ports, packets, registers, ordering and the visible effect of the resets are
defined in the Toadfish-GEMV interface specification. The implementation is
described in the Toadfish-GEMV design specification. Every measured figure
below names the build (cl11) or the sign-off run (signoff-19) it comes from,
and is replaced when a later build is recorded.

1. Clocks
=========

1.1 Sources and requirements
----------------------------

All six clocks are asynchronous to one another, and the block needs no
phase relation between any two of them. Their requirements are given below.

=========== ========== ============================ ==========================================
Clock       Frequency  Source                       Must run
=========== ========== ============================ ==========================================
clk_core    1.125 GHz  SoC PLL                      whenever either reset is asserted, and in
                                                    operation
mclk        800 MHz    memory PLL                   whenever either reset is asserted, and in
                                                    operation
rck0..rck3  800 MHz    forwarded by the memory      whenever ``rst_mem_n`` is high, for at
                       controller with its lane     least 16 rising edges before ``rst_mem_n``
                                                    rises, and for at least one rising edge
                                                    after the last word of every read
=========== ========== ============================ ==========================================

A lane word is captured on an rck edge and is written into the lane buffer,
with its write pointer advanced, on the next rising edge of the same rck.
The core sees the word only after that pointer has crossed a two-flop
synchronizer into clk_core. An rck that stops right after a job's last word
therefore leaves that word stranded, and the job hangs.

1.2 Lane capture
----------------

Lane data and ``laneN_valid`` must be valid at the west pins from 260 ps
before to 260 ps after each rising edge of rckN. The window is counted from
the rck pin and not from the tree, because the capture flops sit next to
their pins behind a two-level rck tree of their own. It is what the memory
controller's launch and the chip's lane route must leave at the pins, so
each lane's bits must stay matched to its rck along that route.

The lane report of cl11 gives the worst lane at each corner against the
block's limits, as listed below. Insertion runs from the rck pin to the
capture flops, skew is taken over the capture flops, and the data offset is
the difference between data and clock delay from the pins to a capture
flop.

======== ============== ============ ============
Corner   rck insertion  Capture skew Data offset
======== ============== ============ ============
SS       94.2 ps        9.9 ps       69.4 ps
FF       56.7 ps        8.4 ps       42.7 ps
limit    150 ps         25 ps        100 ps
======== ============== ============ ============

1.3 Port budgets
----------------

The port delays of the host and request ports count from the mean arrival
of their clock at the block's registers. That is the clock edge at the
block's clock pin, delayed by the average insertion of the tree over its
flops, with the SRAM macros and clock gates left out and each flop taken
midway between its early and late arrival. The SDC ties every such delay
to the clock pin of the one flop whose arrival lies nearest that mean, and
sign-off picks that flop at each corner alone. Before the clock tree is
built the delays count from the clock pin itself.

The budgets are listed below. The outside delay is the time that the chip
may use outside the block, from the reference arrival to the pin for an
input and from the pin to the next reference edge for an output. The
minimum is 0 ps in every case. An input must therefore not change at its
pin before the reference arrival, and an output does not change before it.

============== ========= ================ ===================================
Ports          Clock     Outside delay    Counted from
============== ========= ================ ===================================
hreq, hrsp     clk_core  355 ps           mean clk_core arrival at the flops
mrq0, mrq1     mclk      625 ps           mean mclk arrival at the flops
lane0..lane3   rckN      window of        the rckN pin
                         section 1.2
scan           own chain a quarter period mean arrival of the chain's clock
============== ========= ================ ===================================

The mean arrivals that signoff-19 used and the insertion range of each tree
in cl11 are given below. The clk_core insertion limit of 350 ps matches the
CXL controller's tree, so the two can be balanced at the chip level. The
355 ps of an hreq or hrsp path belong to the chip in full only when the
controller's registers are clocked at the block's mean arrival.

========= ============ ============ ============ ================== ================== ==========
Clock     Mean, SS     Mean, TT     Mean, FF     Insertion, SS      Insertion, FF      Limit
========= ============ ============ ============ ================== ================== ==========
clk_core  235.4 ps     185.0 ps     159.5 ps     222.2 to 297.2 ps  146.7 to 206.3 ps  350 ps
mclk      116.3 ps     90.4 ps      78.0 ps      113.8 to 135.6 ps  71.2 to 95.6 ps    350 ps
========= ============ ============ ============ ================== ================== ==========

2. Resets
=========

Both resets are asynchronous and active low. Each reaches every domain that
it clears through a synchronizer of its own, made of two flops with an
asynchronous reset followed by two plain flops. The reset inside a domain
asserts on the second or third rising edge of its clock after the pin falls
and releases on the fourth or fifth edge after the pin rises, so the pins
may change at any time relative to the clocks. Their minimum lengths are
given below and derived in the Toadfish-GEMV design specification, section
6.3.

============= ======================================================= ===========
Reset         Held low for at least                                   At nominal
                                                                      frequency
============= ======================================================= ===========
rst_core_n    16 cycles of clk_core and of mclk                       20 ns
rst_mem_n     16 cycles of mclk, of clk_core and of each of rck0..3   20 ns
============= ======================================================= ===========

The following rules apply to the sequence.

* At power-up both resets must be asserted, with clk_core and mclk running.
  Each rck must run for at least 16 rising edges before ``rst_mem_n``
  rises. The activation memory and the partial-sum memory are not cleared
  by either reset.
* The resets are independent. Either can be asserted alone in the middle of
  traffic, and the two can be released in either order.
* The memory controller must be reset together with ``rst_mem_n``, so that
  no read is outstanding when the reset ends.
* ``hreq_ready`` stays low after a reset until the block has drained or
  ended the affected jobs. The first cycle after a reset ends may carry any
  request, which is held until accepted.

3. Physical
===========

3.1 Pins
--------

The flow places every pin by rule. ``make views`` writes the full table of
pins, with name, direction, side, layer, position in µm and clock, to
views/toadfish_gemv.pins.csv. The sides and layers are summarized below,
with positions from the south-west corner of the die.

============ ===================================== ====== ===== ==================================
Edge         Pins                                  Layer  Count Order
============ ===================================== ====== ===== ==================================
west         lane N data, valid and rckN           M4     520   130 pins a lane, 0.258 µm apart
                                                                along its lane-buffer macros, with
                                                                rckN in the middle. Lanes 0 and 1
                                                                lie south of the request pins, 2
                                                                and 3 north of them.
west         mrq0, mclk, rst_mem_n, mrq1           M4     70    0.288 µm apart in that order, in
                                                                the middle of the edge (114.4 to
                                                                134.3 µm)
east         hreq_data, hrsp_data                  M4, M6 1,024 bits of the two alternating, 0.164
                                                                µm apart, 256 at the height of each
                                                                band's activation macros, with
                                                                hreq_data on M4 and hrsp_data on M6
east         the other hreq and hrsp pins,         M4     35    0.288 µm apart in the middle of the
             clk_core, rst_core_n                               edge (122.2 to 132.0 µm), clk_core
                                                                at 127.9 µm
south        scan_in[9:0], scan_en                 M5     11    each scan_in at the x of its
                                                                chain's flops
north        scan_out[9:0]                         M5     10    each above its scan_in
============ ===================================== ====== ===== ==================================

The lanes and request ports should be routed from the memory controller to
the west edge and the host ports from the CXL controller to the east edge
without crossing the block.

3.2 Layers and supplies
-----------------------

Signals inside the block use M1 to M7, and cl11 has no signal wire above M7.
M8 and M9 carry the power feed, so chip-level signals should not cross the
block. The supplies are VDD and VSS, with VDD at 0.70 V nominal. Setup is
signed off at the kit's SS corner (0.63 V, 100 C), and hold at SS and at
FF (0.77 V, 0 C). The block's supply
pins are its M9 straps, 15 for each net, 1.6 µm wide and 10.8 µm apart
within a net, running the full height of the core. The VDD straps start at
x = 5.76 µm and the VSS straps at x = 3.36 µm. The chip's grid must land on
those straps along their length.

The block is held to an IR drop of 3% of the SS supply (18.9 mV on each
rail), measured from its M9 pins inward at SS on the sign-off workload. The
share that the block uses in signoff-19 is given below. The worst drop on
both rails lies at the compute-half queue macro in the east strip.

====== ========= =============== ============
Rail   Drop      Share of 0.63 V Limit
====== ========= =============== ============
VDD    9.8 mV    1.56%           3%, 18.9 mV
VSS    12.9 mV   2.04%           3%, 18.9 mV
====== ========= =============== ============

The analysis was run at 176.8 mW (about 281 mA). It adds each macro's
listed power to the macro model's own Liberty power, so the macros count
141.5 mW of it and the drop is an upper figure. The chip's own drop down to
the M9 pins adds to the block's and must be budgeted at the chip level.

4. Memory controller obligations
================================

The memory controller must keep the following rules.

* Reads are returned in request order on each subchannel, subchannel 0 on
  lanes 0 and 1 and subchannel 1 on lanes 2 and 3.
* Each 64-byte read returns exactly two 128-bit words on each of its two
  lanes, in the word order of the Toadfish-GEMV interface specification,
  section 3.4. The data is already corrected.
* The lanes cannot be stalled. Gaps between words are allowed. The block
  never has more than 64 reads outstanding on a subchannel beyond those whose
  data it has consumed, so its buffers cannot overflow.
* The ``mrq`` ports follow the handshake of the interface specification,
  section 1.2. The two requests of a pair may be accepted in different
  cycles. A presented request is held until accepted, also through a core
  reset.
* The controller is reset with ``rst_mem_n`` and keeps each rck running as
  section 1.1 requires.

5. Host obligations
===================

The CXL controller and the software behind it must keep the following
rules.

* Requests on ``hreq`` follow the handshake of the interface specification,
  section 1.2, with valid and payload held until the transfer.
* Weights and scales are stored as the interface specification, section 3,
  lays them out. Each 64-byte beat is split into two 32-byte halves, one on
  each subchannel at the same line address, and two scale beats precede
  every group of 64 rows.
* The bound of 13 core cycles from a job's last row beat to its last
  response holds only while ``hrsp_ready`` is high. The controller must keep
  it high in the response slot that it books after a job's last row beat.
* A matrix wider than 256 beats runs as first, middle and last passes of at
  most 1,024 rows each. The partial-sum memory is indexed by row only, so it
  holds the sums of one such matrix at a time.
* An activation write is accepted at once and held inside the block, and
  the port takes no further request until every job accepted before it has
  consumed its last row beat. Software that needs a new vector should expect
  the port to stall for that long.

6. Scan
=======

The block has ten scan chains, each in one clock domain, so no lock-up
latch is needed and the chains need no clock relation to one another. Chains
0 to 3 are clocked by rck0 to rck3, chain 4 by mclk and chains 5 to 9 by
clk_core.

In shift mode the tester holds ``scan_en`` high and drives every clock pin
at 100 MHz. ``scan_en`` is timed in shift mode against a quarter of the
shift period, as every port is there. Both resets should be held high during shift and capture, so
that the 16 asynchronous flops of the reset synchronizers, which are outside
the chains, keep their released state. ``scan_en`` must be low in functional
operation. The shift SDC leaves the paths into the scan flops' D pins
untimed. That holds while ``scan_en`` is high: ``make shift-select`` shows
that every such flop then stores SI, or has its D pin tied. A capture
cycle, with ``scan_en`` low, runs the functional paths, which the
functional SDC times at its shorter period. Chains 0 to 3 hold 146 flops each, chain 4 holds 566, chains 5 to
8 hold 2,401 each and chain 9 holds 2,400. A chain of odd length returns its
data inverted, because every scan flop drives its successor from QN. The 67
spare flops (section 8) are in no chain, and their clock, data and scan pins
are tied low.

7. Hand-off views
=================

``make views`` writes every view from the final database into views/ of
the build folder, and none is committed. The views are listed below.

=================== ==============================================================
View                Content
=================== ==============================================================
GDS                 layout of the block. The kit ships no layout for its SRAM
                    macros, so they appear as empty cells of their LEF size.
LEF                 abstract with the outline, pins on their layers,
                    obstructions and the M9 supply pins
netlist             Verilog netlist after scan insertion, clock trees and
                    repair, without taps, fill or other physical-only cells.
                    Every register, clock gate and macro carries its unit in
                    its instance name. Combinational cells keep the numbered
                    names that synthesis gave them.
SPEF                extracted parasitics (toadfish_gemv.nominal.spef). The kit
                    has one set of extraction rules, so the one SPEF serves SS
                    and FF.
Liberty             timing model of the block in functional mode, one at SS and
                    one at FF, each written in a session of its own corner and
                    without the SDC's port driving cell
SDC                 constraints of the functional and of the shift mode, written
                    by the timing tool on the final database with every port
                    delay and reference pin resolved
pin table           every pin with direction, side, layer, position and clock
                    (section 3.1). Each M9 supply strap has a row of its own,
                    with the side given as core.
lane report         rck insertion, capture skew and worst data offset of each
                    lane at SS and FF (section 1.2)
spare table         every spare cell with its master, place and unit region
                    (toadfish_gemv.spares.csv, section 8)
=================== ==============================================================

The Liberty models stand for the block in a chip-level timing run. Their
arcs start at the block's clock pins and include its own clock insertion.
They leave out the SDC's port driving cell, so the chip's own drivers are
counted once. A flat chip-level run reads the netlist with the SPEF, the
kit's cell and macro Liberty files and the written SDC of the mode, which
needs no other file of the project. The SRAM macros have a typical timing
view only, so every figure that rests on them is an estimate, and the SDC
keeps their derate of 10%.

8. Spare cells
==============

The block carries 67 groups of spare cells, so that a later fix can be
made in the metal and via layers alone. Each group holds two inverters, two
buffers, NAND2, NOR2, AOI21, OAI21, an AO22 that serves as a two-input
multiplexer, XNOR2 and one scan flop, all of masters that the design
already uses, and a TIELO cell. Every spare input is tied to the group's
TIELO cell and every output is open. The spare flops are on no clock tree
and in no scan chain. Every point of the standard-cell rows lies within
25 µm of a complete group, and the control units carry more groups than the
multiplier array (design specification, section 11).

Spare cells are named ``spare_g<N>_<suffix>`` and are dont_touch, as are
their tie nets. A fix disconnects the inputs it needs from the tie net
``spare_g<N>_zero`` and connects them and the output to the logic. The
spare table of the views lists every spare cell with its master, place
(lower left corner, µm) and the unit region in which it lies, and a later
ECO should pick the nearest complete group from it. The 67 spare flops
leave the scan chains of section 6 unchanged, and a tester sees none of
them.

9. Status
=========

Release 1.3 (commit eb09fb1, rebuilt at 5b9792c) is signed off. It repairs
four faults of the host port, the memory reset and STATUS.PENDING, times
``scan_en`` in shift mode and reads ID 0x54470240. It is a new layout of the
block by the flow. The stages up to detailed routing were built from an
empty folder (cl7), the routed ECO, final and view stages again after the
ECO script changed (cl10), and ``make signoff`` on a clean clone of eb09fb1
(cl11) printed every part passed, with SIGNOFF PASS on its sign-off run
(signoff-19). One ``make signoff`` on a clean clone of 5b9792c with an empty
build folder (cl12) built the same databases and printed every part passed,
with SIGNOFF PASS on its sign-off run (signoff-20) and on ``signoff run
--release`` (release-4). Setup is met with +6.5 ps at SS, and hold with
+18.2, +11.2 and +3.2 ps at SS, TT and FF. The pin shapes equal release
1.0's, and the outline, macro places and power grid come from the same
scripts. The cell places, clock trees and routing are new, so every view of
release 1.3 replaces the earlier releases' views. ``make views`` writes
them, with the spare table, into ``build/toadfish_gemv/views``.

Releases 1.0, 1.1 and 1.2 are built at commit 6affede and keep their own
views. Their ID reads 0x54470040, 0x54470140 and 0x54470140. They hold
every unstarted job under PAUSE, count PENDING from the job queue and leave
a descriptor that waits for queue room out of the abort of a memory reset,
and a host can stop their host port for good with PAUSE (interface
specification, section 6.2).
