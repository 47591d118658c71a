.. ===========================================================================
.. first_synthesis.rst : first full-size synthesis and the column count
.. ===========================================================================

==============================================
Run record: first synthesis and MAC_COLUMNS
==============================================

1. Result
=========

The first synthesis of the full design (commit c07a2f8, ``make synth``,
yosys with the LVT and RVT SS libraries and the abc speed script) gave the
counts below, taken from ``synth_stat.txt``.

============================== ============
Item                           Count
============================== ============
cells                          66,414
flops (DFFHQNx1)               12,708
reset synchronizer flops       16
clock gates (ICGx1)            58
cell area with macros          18,700 um2
============================== ============

Unit synthesis of the datapath gave 32,168 cells for ``mac_array`` alone
(4,033 flops, about 2,800 inverters behind the QN-only flops and 3,700
buffers), 4,527 for ``adder_tree``, 4,125 for ``row_acc`` and 3,339 for
``scaler``. The host side (``host_rx``, ``csr``, ``rsp_pack``) gave 16,047
cells, most of them the 530-bit request register, the 523-bit output
register, the partial flit and the six-entry response queue.

2. Decision
===========

``MAC_COLUMNS`` stays at 64. The synthesized count is 1.9 times the plan's
estimate of 35,000, but it is well inside the sign-off size limit (1.5
times 100,000 cells), and 48 columns would not keep one-beat rows at the
channel rate (design review DR4). The placed count will therefore be about
80,000 cells rather than the planned 50,000, and the outline is sized from
the measured area at 52% utilization.

The excess comes from the multiplier pipeline (carry-save registers at E2
and 16-bit products at E3) and from the wide host registers. Dropping the
E2 carry-save registers would save about 1,500 flops at the cost of a
deeper E2 stage. That trade is left open until placed timing is closed.
