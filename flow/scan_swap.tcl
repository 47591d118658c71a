# ==============================================================================
# scan_swap.tcl                 Plain flops to scan flops, by odb
# ==============================================================================

# The kit's scan_replace crashes on ASAP7, so each DFFHQNxN is rebuilt here
# as SDFHxN of the same flavour. Both have only QN, so the logic is
# unchanged. Instances keep their names for equivalence. SE joins scan_en
# and SI is left open until the chains are stitched after placement. The
# reset synchronizers use DFFASRHQN and are left alone.

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "scan_swap: no SDFHx${drive}_ASAP7_75t_$flavour for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
    if {[string match DFFHQ* [[$inst getMaster] getName]]} {
        incr remaining
    }
}
puts "scan_swap: $swapped flops swapped, $remaining plain flops left"
if {$remaining} {
    error "scan_swap: $remaining plain flops have no scan twin"
}
