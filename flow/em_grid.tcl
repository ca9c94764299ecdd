# Currents in every strap and via of the supply grid, at given cell powers and feed points

source flow/settings.tcl
set_thread_count $::env(THREADS)
set corner $::env(EM_CORNER)
set out_dir $::env(EM_DIR)
source flow/em_corners.tcl
set supply_volts [dict get $em_corners $corner volts]
file mkdir $out_dir

# No Liberty is read. With the cells' Liberty loaded, the solver's via currents summed to over three
# times the net's own current, so the powers come from the table alone.
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_def $build_dir/final/$design.def
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]

# Cell powers
set power_file $out_dir/power_$corner.tsv
set channel [open $power_file]
set header [split [gets $channel] \t]
set column [lsearch -exact $header total_w]
if {$column < 0} {
    error "$power_file has no total_w column"
}
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    set watts([lindex $fields 0]) [lindex $fields $column]
}
close $channel
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![info exists watts($name)]} {
        error "$power_file gives no power for $name"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power $watts($name)
    set total [expr {$total + $watts($name)}]
}
puts [format "grid %s: %.3f mW at %.2f V" $corner [expr {$total * 1e3}] $supply_volts]
set summary [open $out_dir/supply_$corner.tsv w]
puts $summary "watts\tvolts\n$total\t$supply_volts"
close $summary
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0

# Grid shapes, for the widths and cut counts of what the solver reports, written by the typical session
proc cut_count {via} {
    if {[$via hasParams]} {
        set params [$via getViaParams]
        return [expr {[$params getNumCutRows] * [$params getNumCutCols]}]
    }
    set cuts 0
    foreach box [$via getBoxes] {
        if {[[$box getTechLayer] getType] eq "CUT"} { incr cuts }
    }
    return $cuts
}

proc write_shapes {net file} {
    set table [open $file w]
    puts $table "kind\tlayer\ttop_layer\tcuts\tx0\ty0\tx1\ty1"
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            set corners "[microns [$box xMin]]\t[microns [$box yMin]]\t[microns [$box xMax]]\t[microns [$box yMax]]"
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                puts $table "via\t[[$via getBottomLayer] getName]\t[[$via getTopLayer] getName]\t[cut_count $via]\t$corners"
            } else {
                set layer [[$box getTechLayer] getName]
                puts $table "wire\t$layer\t$layer\t0\t$corners"
            }
        }
    }
    # Supply pins of the cells and SRAMs, which the solver takes into the grid. The SRAMs' pins carry
    # current between the macro's own straps.
    foreach iterm [$net getITerms] {
        set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "pin" : "cell"}]
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            puts $table "$kind\t[$layer getName]\t[$layer getName]\t0\t[microns [$rect xMin]]\t[microns [$rect yMin]]\t[microns [$rect xMax]]\t[microns [$rect yMax]]"
        }
    }
    close $table
}

proc microns {dbu} {
    global units
    format %.4f [expr {double($dbu) / $units}]
}

# Feed points of each net, from a sign-off [power] table
proc read_feed {file} {
    set channel [open $file]
    set points {}
    set net ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^sources\.(\w+) = \[} $line -> net]} continue
        if {[string trim $line] eq "\]"} {
            set net ""
            continue
        }
        if {$net eq ""} continue
        foreach {item layer x y} [regexp -all -inline {\["(\w+)", (-?[\d.]+), (-?[\d.]+)\]} $line] {
            dict lappend points $net [list $layer $x $y]
        }
    }
    close $channel
    if {![dict size $points]} {
        error "no feed points in $file"
    }
    return $points
}

# A feed point is a square of the chip's strap width on the block's strap. The solver's nodes on a
# strap lie at its vias alone, so the square is stretched along its strap piece to the nearest via
# on either side, and the current on the strap within the box counts into the point's total.
proc feed_boxes {net points} {
    global units
    set half [expr {round(1.1 * $units)}]
    set straps {}
    set centres {}
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} {
                if {[[$box getTechLayer] getName] eq [lindex $points 0 0]} {
                    lappend straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
                continue
            }
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            if {[[$via getTopLayer] getName] ne [lindex $points 0 0]} continue
            lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    set boxes {}
    foreach point $points {
        lassign $point layer x y
        set x [expr {round($x * $units)}]
        set y [expr {round($y * $units)}]
        set strap {}
        foreach candidate $straps {
            lassign $candidate x0 y0 x1 y1
            if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} { set strap $candidate }
        }
        if {$strap eq ""} {
            error "feed point ($x, $y) in database units lies on no $layer strap of [$net getName]"
        }
        lassign $strap x0 y0 x1 y1
        set low [expr {$y - $half}]
        set high [expr {$y + $half}]
        set below {}
        set above {}
        foreach centre $centres {
            lassign $centre column height
            if {$column < $x0 || $column > $x1 || $height < $y0 || $height > $y1} continue
            if {$height <= $low} { lappend below $height }
            if {$height >= $high} { lappend above $height }
        }
        # A node on the box's edge is not fed, so the box reaches just past the vias
        if {[llength $below]} { set low [expr {[tcl::mathfunc::max {*}$below] - 5}] }
        if {[llength $above]} { set high [expr {[tcl::mathfunc::min {*}$above] + 5}] }
        lappend boxes [list $layer $x0 $low $x1 $high]
    }
    return $boxes
}

if {$corner eq "typ"} {
    foreach name {VDD VSS} {
        write_shapes [$block findNet $name] $out_dir/shapes_$name.tsv
    }
}

# One solve for each feed and net
# The net's own pins are its straps, and the solver would feed every pin over its whole length. So
# the pins are taken off, since the straps are also wires of the net, and a pin of the feed boxes
# takes their place.
foreach {feed file} $::env(EM_FEEDS) {
    set points [read_feed $file]
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        if {![dict exists $points $name]} {
            error "$file gives no feed points for $name"
        }
        set port [$block findBTerm $name]
        foreach pin [$port getBPins] {
            odb::dbBPin_destroy $pin
        }
        set pin [odb::dbBPin_create $port]
        set boxes [open $out_dir/feed_${corner}_${feed}_$name.tsv w]
        puts $boxes "layer\tx0\ty0\tx1\ty1"
        foreach box [feed_boxes $net [dict get $points $name]] {
            lassign $box layer x0 y0 x1 y1
            odb::dbBox_create $pin [$tech findLayer $layer] $x0 $y0 $x1 $y1
            puts $boxes "$layer\t[microns $x0]\t[microns $y0]\t[microns $x1]\t[microns $y1]"
        }
        close $boxes
        $pin setPlacementStatus FIRM
        analyze_power_grid -net $name -enable_em -em_outfile $out_dir/current_${corner}_${feed}_$name.csv
    }
}
