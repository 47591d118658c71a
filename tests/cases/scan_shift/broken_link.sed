# ==============================================================================
# broken_link.sed                Scan input of one flop tied low
# ==============================================================================

# The first SI pin in the netlist loses its chain connection, so the trace
# must find a chain that stops short and flops outside every chain
0,/\.SI\([^()]*\)/s//.SI(1'b0)/
