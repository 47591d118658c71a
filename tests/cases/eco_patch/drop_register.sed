# Removes the register of ERROR bit 0 from the patched netlist
/\\u_csr\.error\[0\]\$_SDFF_PP0_ /,/^  \);/d
