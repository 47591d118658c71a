# ==============================================================================
# spare_flop.sed                 Two spare cell groups outside the chains
# ==============================================================================

# Each group has a tie-low cell, a NAND2 and a scan flop with every input on
# the tie net and QN open. The trace must accept both flops by their prefix
# and the shift must pass.
/^endmodule$/i\
 wire spare_g0_zero;\
 wire spare_g1_zero;\
 TIELOx1_ASAP7_75t_L spare_g0_tielo (.L(spare_g0_zero));\
 NAND2x1_ASAP7_75t_R spare_g0_nand2 (.A(spare_g0_zero),\
    .B(spare_g0_zero));\
 SDFHx1_ASAP7_75t_L spare_g0_flop (.CLK(spare_g0_zero),\
    .D(spare_g0_zero),\
    .SE(spare_g0_zero),\
    .SI(spare_g0_zero));\
 TIELOx1_ASAP7_75t_L spare_g1_tielo (.L(spare_g1_zero));\
 NAND2x1_ASAP7_75t_R spare_g1_nand2 (.A(spare_g1_zero),\
    .B(spare_g1_zero));\
 SDFHx1_ASAP7_75t_L spare_g1_flop (.CLK(spare_g1_zero),\
    .D(spare_g1_zero),\
    .SE(spare_g1_zero),\
    .SI(spare_g1_zero));
