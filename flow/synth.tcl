# ==============================================================================
# synth.tcl                     Yosys synthesis at the slow corner
# ==============================================================================

yosys -import
package require json

set design   toadfish_gemv
set platform $::env(FLOW_HOME)/platforms/asap7
set build    [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/$design"}]
set period   889
file mkdir $build

# ==============================================================================
# Sources
# ==============================================================================

# The RTL list is the design description's, unless a list is given for bring-up
if {[info exists ::env(SYNTH_FILES)] && $::env(SYNTH_FILES) ne ""} {
    set rtl_files $::env(SYNTH_FILES)
    set rtl_include {}
} else {
    set handle [open design.json]
    set description [json::json2dict [read $handle]]
    close $handle
    set rtl_files [dict get $description files]
    set rtl_include [expr {[dict exists $description inc] ? [dict get $description inc] : {}}]
}

# ==============================================================================
# Libraries, slow corner
# ==============================================================================

set macro_masters {fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}

# LVT is the base flavour and RVT the second, so the flops come from LVT
set cell_libs {}
foreach flavour {LVT RVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        lappend cell_libs [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*.lib.gz]] 0]
    }
    lappend cell_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
set flop_lib $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs [lmap macro $macro_masters { string cat $platform/lib/NLDM/$macro.lib }]

set liberty_args {}
foreach lib [concat $cell_libs $macro_libs] {
    lappend liberty_args -liberty $lib
}

# DFFHQx4 has no scan twin. Clock gates come only from the RTL wrapper.
set dont_use_args {}
foreach pattern {DFFHQx4_* *x1p*_ASAP7_* *xp*_ASAP7_* SDF* ICG* DFFL* DHL* DLL*} {
    lappend dont_use_args -dont_use $pattern
}

foreach lib [concat $cell_libs $macro_libs] {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ==============================================================================
# Elaboration
# ==============================================================================

set slang_args [list --top $design -D SYNTHESIS --compat=vcs --ignore-assertions --keep-hierarchy]
foreach dir $rtl_include {
    lappend slang_args -I $dir
}
foreach macro $macro_masters {
    lappend slang_args --blackboxed-module $macro
}
read_slang {*}$slang_args {*}$rtl_files
setattr -unset init
hierarchy -check -top $design

# ==============================================================================
# Generic synthesis
# ==============================================================================

# Modules named in SYNTH_KEEP_MODULES are mapped on their own, which gives
# ABC smaller cones (the multiplier array maps faster that way), and the
# netlist keeps them as modules. Placement and sign-off read it flat.
synth -run :fine -top $design
set keep_modules [expr {[info exists ::env(SYNTH_KEEP_MODULES)] ? $::env(SYNTH_KEEP_MODULES) : ""}]
foreach module $keep_modules {
    setattr -mod -set keep_hierarchy 1 $module
}
synth -flatten -run coarse:fine -noabc -top $design
synth -run fine: -noabc -top $design
chformal -remove
delete t:\$print

# Registers keep their RTL names for equivalence
yosys rename -wire
opt -purge

# ==============================================================================
# Mapping
# ==============================================================================

# No adder map, so ABC builds carry logic from gates, which is faster at SS
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle

abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
    -constr $constraints -D $period

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# ==============================================================================
# Reports and netlist
# ==============================================================================

tee -o $build/synth_check.txt check
tee -o $build/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noexpr -nohex -nodec -noattr $build/1_synth.v
