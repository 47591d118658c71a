# ==============================================================================
# enable_low.sed                 Scan enable of one flop tied low
# ==============================================================================

# The first scan flop captures its functional input while its chain shifts.
# The structure is intact, so only the simulation can find it. The hold
# space marks that the pin has been changed.
/^ SDFH/,/;$/ {
    x
    /changed/ { x; b }
    x
    /\.SE\([^()]*\)/ {
        s//.SE(1'b0)/
        x
        s/.*/changed/
        x
    }
}
