# ==============================================================================
# check_shift_select.tcl        Proof of the shift mode's false path to D pins
# ==============================================================================
# The shift mode's SDC sets a false path to the D pin of every scan flop that
# its filter selects (constraints/shift.sdc, section "Mode"). The reason given
# there is that a scan flop takes SI while the chains shift, so nothing that
# arrives at D is stored. This script proves that on a database, for the same
# cells as the SDC's own filter:
#
#   function  each flop's next state, from its Liberty ff group, is the same
#             for D = 0 and D = 1 whenever SE = 1, and follows SI
#   select    each flop's SE pin is driven from the scan_en port through
#             buffers and inverters alone, with an even count of inverters,
#             so SE = 1 whenever scan_en = 1
#   tied      a flop whose SE is not driven so (a spare flop) has its D pin
#             on a net driven by a constant cell, so no path reaches that D
#
# A flop that meets none of these, a cell or function that cannot be read,
# or SDC text that no longer holds the exception fails the check.
#
# CHECK_ODB names the database; CHECK_EDIT names a Tcl file that is sourced
# after the database is read and the procedures below are defined, which the
# cases in tests/cases/shift_select use to break the database or the reading
# of a cell's function.

source [file join [file dirname [info script]] setup.tcl]

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build/3_1_global_place.odb"}]
set sdc_file [file join [file dirname $flow_dir] constraints shift.sdc]
set failures 0

proc result {ok item detail} {
    puts [format "%-4s %-24s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
    if {!$ok} { incr ::failures }
}

proc finish {} {
    if {$::failures} {
        puts "check_shift_select: $::failures failed"
        exit 1
    }
    puts "check_shift_select: all passed"
    exit 0
}

# ==============================================================================
# The exception in the SDC
# ==============================================================================

# The proof holds for the cells that the SDC names, so its two lines are
# read from the file and the filter is used as written there
set handle [open $sdc_file]
set sdc_text [read $handle]
close $handle
set cells_found [regexp -line {^set scan_flops \[get_cells -filter "([^"]+)" \*\]$} $sdc_text -> cell_filter]
set path_found  [regexp -line {^set_false_path -to \[get_pins -of_objects \$scan_flops -filter "name == D"\]$} $sdc_text]
result [expr {$cells_found && $path_found}] sdc_exception \
    [expr {$cells_found && $path_found ? "false path to D of \"$cell_filter\"" : "the false path to the scan flops' D pins is not found in [file tail $sdc_file]"}]
if {!($cells_found && $path_found)} { finish }

# ==============================================================================
# Liberty functions
# ==============================================================================

# A Liberty expression as a Tcl expression over the values in a dict. Only
# the forms that the kit's libraries use are read (!, *, +, ^, brackets,
# names, 0 and 1); anything else is an error, never a guess.
proc liberty_value {text values} {
    set tcl ""
    set rest [string trim $text]
    while {$rest ne ""} {
        if {[regexp {^\s+(.*)$} $rest -> rest]} continue
        if {[regexp {^([A-Za-z_][A-Za-z0-9_]*)(.*)$} $rest -> name rest]} {
            if {![dict exists $values $name]} { error "no value for $name in \"$text\"" }
            append tcl " [dict get $values $name] "
            if {[regexp {^\s*[A-Za-z_01(]} $rest]} { error "implicit AND in \"$text\"" }
            continue
        }
        if {[regexp {^([01])(.*)$} $rest -> bit rest]} { append tcl " $bit "; continue }
        set char [string index $rest 0]
        set rest [string range $rest 1 end]
        switch -- $char {
            "!" { append tcl " ! " }
            "*" - "&" { append tcl " && " }
            "+" - "|" { append tcl " || " }
            "^" { append tcl " ^ " }
            "(" - ")" { append tcl $char }
            default { error "unread character '$char' in \"$text\"" }
        }
    }
    return [expr "($tcl) ? 1 : 0"]
}

# The next state of a sequential cell, read from the kit's SEQ Liberty file
# of the loaded corner and the cell's flavour
array set flavour_vt {R RVT L LVT SL SLVT}
set seq_text [dict create]
proc next_state {master} {
    global platform corners corner_tag lib_date flavour_vt seq_text
    if {![regexp {_ASAP7_75t_(SL|R|L)$} $master -> flavour]} { error "no flavour in $master" }
    set corner [lindex $corners 0]
    set file $platform/lib/NLDM/asap7sc7p5t_SEQ_$flavour_vt($flavour)_$corner_tag($corner)_nldm_$lib_date(SEQ).lib
    if {![dict exists $seq_text $file]} {
        set handle [open $file]
        dict set seq_text $file [read $handle]
        close $handle
    }
    set text [dict get $seq_text $file]
    set start [string first "cell ($master)" $text]
    if {$start < 0} { error "$master not in [file tail $file]" }
    set end [string first "cell (" $text [expr {$start + 1}]]
    if {$end < 0} { set end [string length $text] }
    set body [string range $text $start $end]
    if {![regexp {ff \((\w+),\s*\w+\)\s*\{[^\}]*next_state\s*:\s*"([^"]+)"} $body -> state function]} {
        error "no ff next_state for $master in [file tail $file]"
    }
    return [list $state $function]
}

# Output function of a one-input cell: buffer, inverter, or constant
proc cell_kind {master} {
    set cell [lindex [get_lib_cells */$master] 0]
    if {$cell eq ""} { return [list unknown "no Liberty cell $master"] }
    set outputs {}
    set inputs {}
    foreach pin [get_lib_pins -of_objects $cell] {
        switch [get_property $pin direction] {
            output { lappend outputs $pin }
            input  { lappend inputs [get_name $pin] }
        }
    }
    if {[llength $outputs] != 1} { return [list unknown "$master has [llength $outputs] outputs"] }
    set function [[lindex $outputs 0] function]
    if {$function eq ""} { return [list unknown "$master output has no function"] }
    if {[llength $inputs] == 0} {
        return [list constant [liberty_value $function {}]]
    }
    if {[llength $inputs] != 1} { return [list logic "$master has [llength $inputs] inputs"] }
    set input [lindex $inputs 0]
    set low  [liberty_value $function [dict create $input 0]]
    set high [liberty_value $function [dict create $input 1]]
    if {$low == 0 && $high == 1} { return [list buffer $input] }
    if {$low == 1 && $high == 0} { return [list inverter $input] }
    return [list constant $low]
}

# ==============================================================================
# The database
# ==============================================================================

read_db $odb_file
set block [ord::get_db_block]
if {[info exists ::env(CHECK_EDIT)] && $::env(CHECK_EDIT) ne ""} {
    puts "check_shift_select: edit [file tail $::env(CHECK_EDIT)]"
    source $::env(CHECK_EDIT)
}
puts "check_shift_select: [file tail $odb_file], corner $corners"

set flops [get_cells -filter $cell_filter *]
result [expr {[llength $flops] > 0}] flops "[llength $flops] cells under the exception"
if {[llength $flops] == 0} { finish }

# ==============================================================================
# Function: with SE = 1, D is not stored
# ==============================================================================

set masters [lsort -unique [lmap flop $flops {get_property $flop ref_name}]]
set function_bad {}
foreach master $masters {
    if {[catch {next_state $master} state]} {
        lappend function_bad "$master: $state"
        continue
    }
    lassign $state state_name function
    set by_si {}
    if {[catch {
        set follows_si 1
        set ignores_d 1
        foreach si {0 1} {
            set with_d {}
            foreach d {0 1} {
                lappend with_d [liberty_value $function [dict create D $d SI $si SE 1 CLK 0]]
            }
            if {[lindex $with_d 0] != [lindex $with_d 1]} { set ignores_d 0 }
            lappend by_si [lindex $with_d 0]
        }
        if {[lindex $by_si 0] == [lindex $by_si 1]} { set follows_si 0 }
    } message]} {
        lappend function_bad "$master: $message"
        continue
    }
    if {!$ignores_d} { lappend function_bad "$master: $state_name = $function depends on D with SE = 1" }
    if {!$follows_si} { lappend function_bad "$master: $state_name = $function does not follow SI with SE = 1" }
}
result [expr {[llength $function_bad] == 0}] function \
    [expr {[llength $function_bad] ? [lindex $function_bad 0] : "[llength $masters] masters ([join $masters {, }]): with SE = 1 the next state follows SI and not D"}]

# ==============================================================================
# Select: SE follows scan_en; tied: D on a constant
# ==============================================================================

set kinds [dict create]
proc kind_of {master} {
    if {![dict exists $::kinds $master]} {
        if {[catch {cell_kind $master} kind]} { set kind [list unknown $kind] }
        dict set ::kinds $master $kind
    }
    return [dict get $::kinds $master]
}

# The source of a net, walking back through buffers and inverters. Returns
# {port NAME INVERSIONS STAGES}, {constant VALUE}, or {other DETAIL}.
proc net_source {net} {
    set inversions 0
    set stages 0
    for {set step 0} {$step < 64} {incr step} {
        if {$net eq "NULL" || $net eq ""} { return [list other "unconnected"] }
        set drivers {}
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] eq "OUTPUT"} { lappend drivers $iterm }
        }
        set ports {}
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { lappend ports [$bterm getName] }
        }
        if {[llength $drivers] + [llength $ports] != 1} {
            return [list other "net [$net getName] has [llength $drivers] cell and [llength $ports] port drivers"]
        }
        if {[llength $ports] == 1} {
            return [list port [lindex $ports 0] $inversions $stages]
        }
        set driver [lindex $drivers 0]
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        lassign [kind_of $master] kind detail
        switch $kind {
            constant { return [list constant $detail] }
            buffer - inverter {
                if {$kind eq "inverter"} { incr inversions }
                incr stages
                set net [[$inst findITerm $detail] getNet]
            }
            default { return [list other "[$inst getName] ($master): $detail"] }
        }
    }
    return [list other "over 64 stages"]
}

set selected 0
set tied 0
set most_stages 0
set select_bad {}
foreach flop $flops {
    set name [get_full_name $flop]
    set inst [sta::sta_to_db_inst $flop]
    if {$inst eq "NULL" || $inst eq ""} { lappend select_bad "$name: not in the database"; continue }
    set source [net_source [[$inst findITerm SE] getNet]]
    if {[lindex $source 0] eq "port"} {
        lassign $source - port inversions stages
        if {$port ne "scan_en"} {
            lappend select_bad "$name: SE comes from port $port"
        } elseif {$inversions % 2} {
            lappend select_bad "$name: SE is scan_en through $inversions inverters"
        } else {
            incr selected
            if {$stages > $most_stages} { set most_stages $stages }
        }
        continue
    }
    set d_source [net_source [[$inst findITerm D] getNet]]
    if {[lindex $d_source 0] eq "constant"} {
        incr tied
        continue
    }
    lappend select_bad "$name: SE not from scan_en ([lrange $source 0 end]) and D not tied"
}
result [expr {[llength $select_bad] == 0}] select \
    [expr {[llength $select_bad] ? "[llength $select_bad] flops, first [lindex $select_bad 0]" : "$selected flops take SE from scan_en through at most $most_stages buffers and inverters, an even count of inverters on each; $tied with SE elsewhere have D on a constant net, so no path reaches D"}]

finish
