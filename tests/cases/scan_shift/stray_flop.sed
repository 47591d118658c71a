# ==============================================================================
# stray_flop.sed                 Tied-off scan flop without the spare prefix
# ==============================================================================

# One spare group as in spare_flop.sed, and a second flop on its tie net
# named without the prefix. The trace must accept the spare and fail on the
# other flop, which lies in no chain.
/^endmodule$/i\
 wire spare_g900_zero;\
 TIELOx1_ASAP7_75t_L spare_g900_tielo (.L(spare_g900_zero));\
 SDFHx1_ASAP7_75t_L spare_g900_flop (.CLK(spare_g900_zero),\
    .D(spare_g900_zero),\
    .SE(spare_g900_zero),\
    .SI(spare_g900_zero));\
 SDFHx1_ASAP7_75t_L stray_g0_flop (.CLK(spare_g900_zero),\
    .D(spare_g900_zero),\
    .SE(spare_g900_zero),\
    .SI(spare_g900_zero));
