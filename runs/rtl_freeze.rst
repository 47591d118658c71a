.. ===========================================================================
.. rtl_freeze.rst : RTL freeze
.. ===========================================================================

==========
RTL freeze
==========

1. Declaration
==============

The RTL of Toadfish-GEMV is frozen at commit 1f0b14e. The frozen RTL is the
content of ``rtl/`` and ``design.json`` at that commit. Its last change
added the worst last-response figure to the rsp_pack deadline assertion,
which synthesis does not read.

From this commit on, an RTL change needs a reason from a report, a review
or a failing test, and that reason is written in its commit message.
Changes to the testbench, the reference model, the constraints and the flow
are not RTL changes.

2. State at freeze
==================

The figures of the frozen RTL are given below, each with the run that
measured it.

=============================================== ====================== ===============================
Figure                                          Value                  Run
=============================================== ====================== ===============================
synthesized cells                               67,130                 place-5 build, synthesis
synthesized standard-cell area                  10,262 µm²             place-5 build, floorplan
line coverage                                   100% (898 of 898)      ``signoff run --only coverage``
branch coverage                                 99.7% (362 of 363)     ``signoff run --only coverage``
mutants caught, all and control                 28 of 30, 19 of 20     ``signoff run --only mutants``
testbench runs passed                           12 of 12               ``signoff run --only bench``
cycles per beat, workload run                   1.4045                 ``signoff run --only bench``
worst last response, assertion count            13 (E12)               ``signoff run --only bench``
=============================================== ====================== ===============================

The branch that is not covered is the second slot of the row accumulator's
write forwarding (``row_acc`` line 288). At most one partial-sum write is
buffered in each bank, so the head is always the only valid slot.

The outline that 52% utilization gives for the frozen RTL is 166.320 by
248.400 µm (die) and 162.000 by 244.080 µm (core), derived in the design
specification, section 4.1. The Makefile fixes the core width to it.
