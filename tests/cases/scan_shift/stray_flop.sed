# ==============================================================================
# stray_flop.sed                 Tied-off scan flop without the spare prefix
# ==============================================================================

# One spare group as in spare_flop.sed, and a second flop on its tie net
# named without the prefix. The trace must accept the spare and fail on the
# other flop, which lies in no chain.
/^endmodule$/i\
 wire spare_g0_zero;\
 TIELOx1_ASAP7_75t_L spare_g0_tielo (.L(spare_g0_zero));\
 SDFHx1_ASAP7_75t_L spare_g0_flop (.CLK(spare_g0_zero),\
    .D(spare_g0_zero),\
    .SE(spare_g0_zero),\
    .SI(spare_g0_zero));\
 SDFHx1_ASAP7_75t_L stray_g0_flop (.CLK(spare_g0_zero),\
    .D(spare_g0_zero),\
    .SE(spare_g0_zero),\
    .SI(spare_g0_zero));
