# ==============================================================================
# spare_flop.sed                 Two spare cell groups outside the chains
# ==============================================================================

# Each group has a tie-low cell, a NAND2 and a scan flop with every input on
# the tie net and QN open. The trace must accept both flops by their prefix
# and the shift must pass.
/^endmodule$/i\
 wire spare_g900_zero;\
 wire spare_g901_zero;\
 TIELOx1_ASAP7_75t_L spare_g900_tielo (.L(spare_g900_zero));\
 NAND2x1_ASAP7_75t_R spare_g900_nand2 (.A(spare_g900_zero),\
    .B(spare_g900_zero));\
 SDFHx1_ASAP7_75t_L spare_g900_flop (.CLK(spare_g900_zero),\
    .D(spare_g900_zero),\
    .SE(spare_g900_zero),\
    .SI(spare_g900_zero));\
 TIELOx1_ASAP7_75t_L spare_g901_tielo (.L(spare_g901_zero));\
 NAND2x1_ASAP7_75t_R spare_g901_nand2 (.A(spare_g901_zero),\
    .B(spare_g901_zero));\
 SDFHx1_ASAP7_75t_L spare_g901_flop (.CLK(spare_g901_zero),\
    .D(spare_g901_zero),\
    .SE(spare_g901_zero),\
    .SI(spare_g901_zero));
