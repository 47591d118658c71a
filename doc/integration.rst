.. ===========================================================================
.. integration.rst : what the chip integrator needs
.. ===========================================================================

===============================
Toadfish-GEMV integration notes
===============================

Toadfish-GEMV (``toadfish_gemv``) is a flat hardened block in the ASAP7 kit
that sits between the CXL controller on its east edge and the memory
controller of one DDR5-6400 channel on its west edge. It contains 20 SRAM
macros of the kit and, by estimate, 42,000 to 48,000 placed cells. The core
is planned at about 143.2 µm wide and 214.65 µm tall, and the final outline
is fixed at RTL freeze from the measured cell area. The LEF of the block
gives the outline that is handed off.

Ports, packets, registers, ordering and the visible effect of the resets are
defined in the Toadfish-GEMV interface specification. The implementation is
described in the Toadfish-GEMV design specification.

1. Physical
===========

1.1 Pins
--------

The flow places the pins from the rules below, and the LEF and the pin
order file record their positions. The pin sides are summarized below.

============ =================================================================
Edge         Pins, from south to north or from west to east
============ =================================================================
west         lane 0, lane 1, then mrq0, mrq1, mclk and rst_mem_n, then lane 2
             and lane 3. Each lane's 129 pins lie at the height of its band,
             with its rck in the middle of them.
east         hreq, hrsp, clk_core and rst_core_n, with clk_core near the
             middle of the edge
north, south scan_en, scan_in[9:0] and scan_out[9:0], each chain's pins on
             the edge nearer its flops
============ =================================================================

The lanes and request ports should be routed from the memory controller to
the west edge and the host ports from the CXL controller to the east edge
without crossing the block.

1.2 Layers and supplies
-----------------------

Signals inside the block use M1 to M7. M8 and M9 carry the power feed, so
chip-level signals should not cross the block. The supplies are VDD and VSS at
0.63 V nominal, and the block's supply pins are its M9 straps. The chip's
grid must land on those straps along their length.

The block is held to an IR drop of 3% (18.9 mV on each rail), measured from
its M9 pins inward at about 80 mW (about 130 mA). The chip's own drop down
to those pins adds to it and must be budgeted at the chip level.

2. Clocks
=========

2.1 Requirements
----------------

All six clocks are asynchronous to one another, and the block needs no
phase relation between any two of them. Their requirements are given below.

=========== ========== ============================ ==========================================
Clock       Frequency  Source                       Must run
=========== ========== ============================ ==========================================
clk_core    1.125 GHz  SoC PLL                      whenever either reset is asserted, and in
                                                    operation
mclk        800 MHz    memory PLL                   whenever either reset is asserted, and in
                                                    operation
rck0..rck3  800 MHz    forwarded by the memory      whenever ``rst_mem_n`` is high, and for at
                       controller with its lane     least 16 rising edges before ``rst_mem_n``
                                                    rises
=========== ========== ============================ ==========================================

A word captured on an rck edge reaches the core only on a later edge of
that clock. An rck that stops after the last word of a read therefore
leaves that word stranded, and the job hangs.

2.2 Insertion and port timing
-----------------------------

The block's clock insertion and the outside delay that each port leaves to
the chip are listed below. Insertion is measured from the clock pin to the
sinks at SS and FF.

============== ========= ========================= =====================================
Ports          Clock     Insertion in the block    Outside delay allowed
============== ========= ========================= =====================================
hreq, hrsp     clk_core  at most 350 ps            355 ps in and out, against the mean
                                                   clk_core arrival in the block
mrq0, mrq1     mclk      at most 350 ps            625 ps in and out, against the mean
                                                   mclk arrival in the block
lane0..lane3   rckN      at most 150 ps            data valid at the pins from 260 ps
                                                   before to 260 ps after each rising
                                                   rck edge
============== ========= ========================= =====================================

The clk_core insertion of 350 ps matches the CXL controller's tree, so the
two can be balanced at the chip level. The lane window is what the memory
controller's launch and the chip's lane route must leave at the west pins.
Each lane's bits must stay matched to its rck along that route.

3. Resets
=========

Both resets are asynchronous and active low. Each is synchronized inside
the block into every domain that it clears, so it may be asserted and
released at any time relative to the clocks. Their minimum lengths are
given below.

============= ======================================================= ===========
Reset         Held low for at least                                   At nominal
                                                                      frequency
============= ======================================================= ===========
rst_core_n    16 cycles of clk_core and of mclk                       20 ns
rst_mem_n     16 cycles of mclk, of clk_core and of each of rck0..3   20 ns
============= ======================================================= ===========

The following rules apply to the sequence.

* At power-up both resets must be asserted, with the clocks running as
  section 2.1 requires. The partial-sum memory is not cleared by either
  reset.
* The resets are independent. Either can be asserted alone in the middle of
  traffic, and the two can be released in either order.
* The memory controller must be reset together with ``rst_mem_n``, so that
  no read is outstanding when the reset ends.
* ``hreq_ready`` stays low after a reset until the block has drained or
  ended the affected jobs. The first cycle after a reset ends may carry any
  request, which is held until accepted.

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
  section 2.1 requires.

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
* The bound of 13 core cycles from a job's last beat to its last response
  holds only while ``hrsp_ready`` is high. The controller must keep it high
  in the response slot that it books after a job's last beat.
* A matrix wider than 256 beats runs as first, middle and last passes of at
  most 1,024 rows each. The partial-sum memory is indexed by row only, so it
  holds the sums of one such matrix at a time.
* An activation write waits at the port until every job accepted before it
  has consumed its last beat. Software that needs a new vector should expect
  the port to stall for that long.

6. Scan
=======

The block has ten scan chains, each in one clock domain, so no lock-up
latch is needed and the chains need no clock relation to one another. Chains
0 to 3 are clocked by rck0 to rck3, chain 4 by mclk and chains 5 to 9 by
clk_core.

In shift mode the tester holds ``scan_en`` high and drives every clock pin
at 100 MHz. Both resets should be held high during shift and capture, so
that the 16 asynchronous flops of the reset synchronizers, which are outside
the chains, keep their released state. ``scan_en`` must be low in functional
operation. The chain lengths are to be measured after scan insertion and
will be given in the scan report.

7. Hand-off views
=================

The Makefile builds every view from the routed database, and none is
committed. The views are listed below.

=================== ==============================================================
View                Content
=================== ==============================================================
GDS                 layout of the block. The kit ships no layout for its SRAM
                    macros, so they appear as empty cells of their LEF size.
LEF                 abstract with the outline, pins, obstructions and M9 supply
                    pins
Liberty             timing model of the block at SS and FF in functional mode
netlist             Verilog netlist after scan insertion, clock tree and repair
SPEF                extracted parasitics at each corner
SDC                 constraints of the functional mode and of the shift mode
pin order           position, layer and edge of every pin
lane clock report   for each lane at SS and FF, rck insertion, skew at the
                    capture flops and worst data-to-clock offset against 150 ps,
                    25 ps and 100 ps
=================== ==============================================================

Every figure that rests on the kit's SRAM macros, whose timing view is
typical only, is an estimate.

8. Status
=========

The block is not signed off yet. Its closure build (cl1), made by make
from a clean checkout, passed every sign-off check except the slew limit at
SS on 8 pins inside the block, and every project script. The figures in
these notes are budgets and estimates. Measured figures come from the runs
recorded in runs/, and the README's table of targets is updated from them.
The lane clock report of the routed block (``make lane-report``) is kept in
runs/reports/lane_report.txt. On cl1 every lane meets its three limits at SS
and FF, with at most 100.9 ps of insertion, 12.3 ps of capture skew and
78.7 ps of data offset.
