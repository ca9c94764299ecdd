# Procedures shared by the layout stages

# Each pattern of a constraint query must match something. An empty match would drop its part
# of the constraint without a word, so it is an error here.
proc strict_query {query args} {
    set flags {}
    set patterns {}
    set quiet 0
    for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -- $word {
            -quiet { set quiet 1 }
            -of_objects { set quiet 1; incr i }
            -filter - -hsc { incr i }
            default {
                if {[string match -* $word]} {
                    lappend flags $word
                } else {
                    lappend patterns {*}$word
                }
            }
        }
    }
    if {!$quiet} {
        foreach pattern $patterns {
            if {![llength [::loose_$query -quiet {*}$flags $pattern]]} {
                error "$query $pattern matches nothing"
            }
        }
    }
    ::loose_$query {*}$args
}

proc read_constraints {file} {
    foreach query {get_ports get_pins get_cells get_nets get_clocks} {
        if {[info commands ::loose_$query] eq ""} {
            rename ::$query ::loose_$query
            interp alias {} ::$query {} strict_query $query
        }
    }
    read_sdc $file
}

proc open_stage {stage} {
    global build_dir design flow_sdc platform_dir
    read_db $build_dir/$stage.odb
    read_constraints $flow_sdc
    source $platform_dir/setRC.tcl
}

proc save_stage {stage} {
    global build_dir
    write_db $build_dir/$stage.odb
    write_def $build_dir/$stage.def
}

# Every endpoint constrained, every register clocked, no loops
proc require_constrained {report} {
    check_setup -verbose > $report
    set findings [string trim [read [set channel [open $report]]]]
    close $channel
    if {$findings ne ""} {
        error "check_setup found gaps in the constraints, see $report"
    }
}

# Every supply pin of every instance on a net
proc require_connected_supplies {} {
    set open_pins 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
                incr open_pins
            }
        }
    }
    if {$open_pins} {
        error "$open_pins supply pins are not connected"
    }
}

proc microns {dbu} {
    expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# The macro of an SRAM wrapper instance such as u_post0
proc find_macro {wrapper} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match "*.$wrapper.*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro under $wrapper, found [llength $found]"
    }
    return [lindex $found 0]
}
