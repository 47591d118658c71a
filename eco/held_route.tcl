# ==============================================================================
# held_route.tcl                Route changed nets with every other wire held
# ==============================================================================
#
# held_route NAMES TAG routes the nets NAMES, which must have no wires and
# guides from a global route of this session, without moving any other wire.
# The routing runs in a scratch session (held_route.py) on a DEF of this
# database, with every other net held as special wiring; the routed nets come
# back as wire-encoder steps and are written into this database.
#
# Holding every wire can leave a new pin without access. The first round
# therefore runs the router for a few iterations only; each held net that the
# router's report names in a violation is then released and routed again
# with the changed nets in the next round, up to four rounds; a clock net
# only in a round where no signal net is named. Released nets
# go to ::held_released. The router's logs and reports of each round go to
# $build/held_TAG. Returns the router's last violation count; fails on a net
# that comes back without wires.

proc held_route {names tag} {
    global build platform vt_tags macro_masters threads
    set block [ord::get_db_block]
    set dir   $build/held_$tag
    file delete -force $dir
    file mkdir $dir

    set handle [open $dir/nets.txt w]
    puts $handle [join $names \n]
    close $handle
    write_guides $dir/guides.txt
    write_def $dir/eco.def

    set lefs [list $platform/lef/asap7_tech_1x_201209.lef]
    foreach tag_vt $vt_tags {
        lappend lefs $platform/lef/asap7sc7p5t_28_${tag_vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        lappend lefs $platform/lef/$macro.lef
    }
    set openroad [expr {[info exists ::env(OPENROAD)] ? $::env(OPENROAD) : "openroad"}]
    set routed [dict create]
    foreach name $names { dict set routed $name 1 }

    set released {}
    for {set round 1} {$round <= 4} {incr round} {
        set handle [open $dir/released.txt w]
        puts -nonewline $handle [join $released \n]
        close $handle
        set ::env(HELD_LEFS)    [join $lefs " "]
        set ::env(HELD_DEF)     $dir/eco.def
        set ::env(HELD_GUIDES)  $dir/guides.txt
        set ::env(HELD_NETS)    $dir/nets.txt
        set ::env(HELD_RELEASE) $dir/released.txt
        set ::env(HELD_OUT)     $dir/wires.txt
        set ::env(HELD_LOG)     $dir/route_$round.log
        set ::env(HELD_DRC)     $dir/drc_$round.rpt
        set ::env(HELD_ITER)    [expr {$round == 1 ? 12 : 64}]
        set ::env(NUM_CORES)    $threads
        if {[catch {exec $openroad -python -no_init -no_splash -exit $::held_route_py \
                        > $dir/session_$round.log 2>@1} message]} {
            error "held_route: scratch session failed ($message), see $dir/session_$round.log"
        }
        set handle [open $dir/route_$round.log]
        set counts [regexp -all -inline {Number of violations = (\d+)} [read $handle]]
        close $handle
        if {![llength $counts]} {
            error "held_route: no violation count in $dir/route_$round.log"
        }
        set violations [lindex $counts end]
        puts "held_route $tag round $round: [llength $names] changed and [llength $released] released nets, $violations violations"
        if {$violations == 0} break

        # Held nets named in the router's report are released
        set handle [open $dir/drc_$round.rpt]
        set report [read $handle]
        close $handle
        set blocking {}
        # The report names nets as net:NAME. Clock wires stay held while a
        # signal net can be released, so that no clock leaf changes unless
        # nothing else is in the way.
        set clocks {}
        foreach {match source} [regexp -all -inline {net:(\S+)} $report] {
            if {[$block findNet $source] eq "NULL"} {
                set source [string map {\\ {}} $source]
            }
            if {[dict exists $routed $source] || $source in $blocking || $source in $clocks} continue
            set net [$block findNet $source]
            if {$net eq "NULL"} {
                error "held_route: no net $source, named in $dir/drc_$round.rpt"
            }
            if {[$net isSpecial]} continue
            if {[$net getSigType] eq "CLOCK"} {
                lappend clocks $source
            } else {
                lappend blocking $source
            }
        }
        if {![llength $blocking]} {
            set blocking $clocks
        }
        foreach source $blocking { dict set routed $source 1 }
        puts "held_route $tag round $round: [llength $blocking] held nets released: $blocking"
        if {![llength $blocking]} break
        set released [concat $released $blocking]
    }
    set ::held_released $released

    set written [held_route_apply $dir/wires.txt]
    foreach name [concat $names $released] {
        set net [$block findNet $name]
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins > 1 && [$net getWire] eq "NULL"} {
            error "held_route: $name came back without wires"
        }
    }
    puts "held_route $tag: [llength $names] changed and [llength $released] released nets, $written wires written back"
    return $violations
}

set ::held_route_py [file join [file dirname [file normalize [info script]]] held_route.py]

# Writes the wire-encoder steps of held_route.py into this database. A path
# step waits for the next step, since a RULE step may follow it.
proc held_route_apply {file} {
    set block [ord::get_db_block]
    set tech  [[ord::get_db] getTech]
    set handle [open $file]
    set written 0
    set encoder ""
    set pending {}
    while {[gets $handle line] >= 0} {
        set fields [split $line " "]
        set step   [lindex $fields 0]
        if {$step eq "RULE"} {
            if {![llength $pending]} {
                error "held_route: RULE step without a path: $line"
            }
            set ndr [$block findNonDefaultRule [lindex $fields 1]]
            if {$ndr eq "NULL"} { error "held_route: no rule [lindex $fields 1]" }
            set rule [$ndr getLayerRule [$tech findLayer [lindex $fields 2]]]
            if {$rule eq "NULL"} { error "held_route: no layer rule in: $line" }
            lappend pending $rule
            held_route_path $encoder $pending
            set pending {}
            continue
        }
        if {[llength $pending]} {
            held_route_path $encoder $pending
            set pending {}
        }
        switch -- $step {
            NET {
                set net [$block findNet [lindex $fields 1]]
                if {$net eq "NULL"} { error "held_route: no net [lindex $fields 1]" }
                if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
                set wire [odb::dbWire_create $net]
                set encoder [odb::new_dbWireEncoder]
                odb::dbWireEncoder_begin $encoder $wire
                set ids [dict create]
            }
            PATH {
                set layer [$tech findLayer [lindex $fields 1]]
                if {$layer eq "NULL"} { error "held_route: no layer in: $line" }
                set pending [list newPath $layer [lindex $fields 2]]
            }
            JUNCTION {
                set pending [list newPath [dict get $ids [lindex $fields 1]] [lindex $fields 2]]
            }
            SHORT - VWIRE {
                set layer [$tech findLayer [lindex $fields 2]]
                set command [expr {$step eq "SHORT" ? "newPathShort" : "newPathVirtualWire"}]
                set pending [list $command [dict get $ids [lindex $fields 1]] $layer [lindex $fields 3]]
            }
            POINT {
                dict set ids [lindex $fields 1] \
                    [odb::dbWireEncoder_addPoint $encoder [lindex $fields 2] [lindex $fields 3]]
            }
            POINT_EXT {
                dict set ids [lindex $fields 1] \
                    [odb::dbWireEncoder_addPoint $encoder [lindex $fields 2] [lindex $fields 3] [lindex $fields 4]]
            }
            VIA {
                set via [$block findVia [lindex $fields 2]]
                if {$via eq "NULL"} { error "held_route: no block via in: $line" }
                dict set ids [lindex $fields 1] [odb::dbWireEncoder_addVia $encoder $via]
            }
            TECH_VIA {
                set via [$tech findVia [lindex $fields 2]]
                if {$via eq "NULL"} { error "held_route: no via in: $line" }
                dict set ids [lindex $fields 1] [odb::dbWireEncoder_addTechVia $encoder $via]
            }
            RECT {
                odb::dbWireEncoder_addRect $encoder {*}[lrange $fields 1 4]
            }
            ITERM {
                set inst [$block findInst [lindex $fields 1]]
                if {$inst eq "NULL"} { error "held_route: no instance in: $line" }
                odb::dbWireEncoder_addITerm $encoder [$inst findITerm [lindex $fields 2]]
            }
            BTERM {
                set bterm [$block findBTerm [lindex $fields 1]]
                if {$bterm eq "NULL"} { error "held_route: no port in: $line" }
                odb::dbWireEncoder_addBTerm $encoder $bterm
            }
            END {
                odb::dbWireEncoder_end $encoder
                odb::delete_dbWireEncoder $encoder
                incr written
            }
            default {
                error "held_route: unknown step: $line"
            }
        }
    }
    close $handle
    return $written
}

proc held_route_path {encoder pending} {
    odb::dbWireEncoder_[lindex $pending 0] $encoder {*}[lrange $pending 1 end]
}
