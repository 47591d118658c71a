.. ===========================================================================
.. release_1_2.rst : release 1.2, spare cells and fast-corner hold
.. ===========================================================================

========================
Run record: release 1.2
========================

1. Change and method
====================

Release 1.2 adds spare cells in the base layers, so that later fixes can be
made in metal alone, and restores hold margin at FF, where release 1.1
signed off at +0.05 ps. Its function is release 1.1's. It is an ECO on
release 1.1's final database, in two stages with an extraction between
them, and the frozen scripts of releases 1.0 and 1.1 are not edited.

========================== ============================ ==============================================
Step                       Script                       Output
========================== ============================ ==============================================
spares                     ``eco/eco_1_2.tcl``,         69 spare groups in free sites, tie nets and
                           ``eco/spares.tcl``           two clock-wire neighbours routed with every
                                                        other wire held
extraction                 ``flow/extract.tcl``         SPEF of the ECO's own routed database
hold                       ``eco/eco_1_2_hold.tcl``     spare supplies, nets across the spare flops,
                                                        delay cells, whole-database route
final and GDS              ``flow/final.tcl``,          fill, final database, netlist, SPEF, GDS
                           ``flow/gds.py``
views                      ``make views`` on the ECO's  hand-off views, pins compared with 1.0's,
                           folder, ``eco/spare_check``  spare table
========================== ============================ ==============================================

2. Spare cells
==============

The mix of a group, the rule for their number and the distance rule are
given in the design specification, section 11. The spare stage labels every
cell of release 1.1 by the picture's unit rule, splits each control unit's
cells by k-means into one part for each started 1,500 cells (at least one
for each instance of the unit), and places a group at the cell nearest each
part's centre. It then samples the standard-cell rows on a 2 µm lattice and
adds a group at the lattice point that reaches most points beyond 21 µm of
every group, until none is left. Its output on release 1.1's database was::

    control unit u_rsp_pack: 14207 cells, 10 groups
    control unit u_sequencer: 6571 cells, 5 groups
    standard-cell area: 6889 samples at 2.0 um
    groups: 33 for control units, 36 for the distance rule
    spare cells: 828 in 69 groups
    start cells moved: 0
    spare rules: 69 complete groups, every row point within 22.7 um of one (rule 25.0 um)

The legalizer placed all 828 cells in free sites with every other cell
locked (largest move 2.9 µm from the planned site). Every input is tied to
the group's TIELO cell through one net a group, ``spare_g<N>_zero``, and the
cells and tie nets are dont_touch.
