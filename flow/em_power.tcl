# Cell powers on the workload's activity and net loads of the final layout, the gated clocks at the caps, at one corner

source flow/settings.tcl
source flow/common.tcl
set_thread_count $::env(THREADS)
set corner $::env(EM_CORNER)
set out_dir $::env(EM_DIR)
file mkdir $out_dir

# Libraries and supply of the corner
source flow/em_corners.tcl
set libraries [dict get $em_corners $corner]
set supply_volts [dict get $libraries volts]
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
    read_lef $platform_dir/lef/$master.lef
}
read_liberty $platform_dir/lib/[dict get $libraries cells]
foreach master $sram_masters {
    read_liberty $platform_dir/lib/${master}_[dict get $libraries srams].lib
}
read_def $build_dir/final/$design.def

set ::clock_tree_built 1
read_constraints constraints/func.sdc
read_spef $::env(EM_SPEF)
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}

# Workload activity
# The file gives each pin and port its transitions per second and duty, with the hierarchy written
# with dots. Every entry must land on a pin or port of this netlist.
set activity_file $::env(EM_ACTIVITY)
set channel [open $activity_file]
set entries 0
while {[gets $channel line] >= 0} {
    if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> name rate duty]} {
        set activity([string map {\\ {}} $name]) [list $rate $duty]
        incr entries
    }
}
close $channel
if {$entries == 0} {
    error "no activity entries in $activity_file"
}

set pins 0
foreach pin [get_pins *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    incr pins
    if {![info exists activity($name)]} continue
    lassign $activity($name) rate duty
    set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
    set applied($name) 1
}

# A clock's port keeps the clock's activity, and an output takes its driver's
foreach port [get_ports *] {
    set name [string map {\\ {}} [get_full_name $port]]
    if {![info exists activity($name)]} continue
    set applied($name) 1
    if {$name in $clock_ports || [get_property $port direction] ne "input"} continue
    lassign $activity($name) rate duty
    set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
}
puts [format "activity: %d of %d entries applied, %d pins in the netlist" [array size applied] $entries $pins]
foreach name [array names activity] {
    if {![info exists applied($name)]} {
        error "the activity entry $name names no pin or port of the netlist"
    }
}

# Clock gates at the caps
# Each clock gate's share of open edges over codewords decoded at the iteration and round caps. A gated
# clock net switches at the larger of its workload activity and the gate's clock input times that share,
# so the lane gates count at the caps rather than at the workload's early stops. Cell powers stay on the
# workload.
set channel [open $::env(EM_GATE_DUTY)]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || [string match "instance\t*" $line]} continue
    lassign [split $line \t] gate open_edges edges duty
    if {![string is double -strict $duty]} { error "unreadable line in $::env(EM_GATE_DUTY): $line" }
    set gate_duty($gate) $duty
}
close $channel
set gates_found {}
foreach inst [get_cells *] {
    if {[string match sg13g2_slgcp_* [get_property $inst ref_name]]} {
        set gate [string map {\\ {}} [get_full_name $inst]]
        if {![info exists gate_duty($gate)]} { error "clock gate $gate has no share in $::env(EM_GATE_DUTY)" }
        lappend gates_found $gate
    }
}
foreach gate [array names gate_duty] {
    if {$gate ni $gates_found} { error "$::env(EM_GATE_DUTY) names $gate, which is no clock gate of the netlist" }
}
puts "clock gates: [llength $gates_found], shares at the caps from $::env(EM_GATE_DUTY)"

# The gate above a clock net, through the tree's buffers and inverters, or "" for the ungated tree
proc gate_above {driver} {
    global gate_of gate_inst
    set inst [get_cells -quiet -of_objects $driver]
    if {$inst eq ""} { return "" }
    set name [get_full_name $inst]
    if {[info exists gate_of($name)]} { return $gate_of($name) }
    set master [get_property $inst ref_name]
    set gate_of($name) ""
    if {[string match sg13g2_slgcp_* $master]} {
        set gate_of($name) [string map {\\ {}} $name]
        set gate_inst($gate_of($name)) $inst
    } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
        set input [get_pins -of_objects $inst -filter "direction==input"]
        foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $input] -filter "direction==output"] {
            set gate_of($name) [gate_above $pin]
        }
    }
    return $gate_of($name)
}

# Cell powers
set total 0.0
set table [open $out_dir/power_$corner.tsv w]
puts $table "instance\ttotal_w"
foreach inst [get_cells *] {
    set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
    puts $table "[string map {\\ {}} [get_full_name $inst]]\t$watts"
    set total [expr {$total + $watts}]
}
close $table
puts [format "power %s: %.3f mW at %.2f V" $corner [expr {$total * 1e3}] $supply_volts]

# Net loads
# The charge of a transition is the net's wire and pin capacitance at the corner's supply. The
# driver's fastest transition bounds the pulse width of that charge.
set table [open $out_dir/nets_$corner.tsv w]
puts $table "net\tclock\tdriver\tdensity_per_s\tduty\torigin\twire_f\tpin_f\tslew_ns\tvolts"
set scene [sta::cmd_scene]
set clock_nets {}
set count 0
set undriven 0
foreach net [get_nets *] {
    if {[$net is_power] || [$net is_ground]} continue
    set drivers {}
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "output"} { lappend drivers [list pin $pin] }
    }
    foreach port [get_ports -quiet -of_objects $net] {
        if {[get_property $port direction] eq "input"} { lappend drivers [list port $port] }
    }
    if {[llength $drivers] > 1} {
        error "net [get_full_name $net] has [llength $drivers] drivers"
    }
    # An undriven net carries no switching current and is listed as such
    if {![llength $drivers]} {
        puts $table [join [list [string map {\\ {}} [get_full_name $net]] 0 - 0 0 undriven 0 0 0 $supply_volts] \t]
        incr undriven
        continue
    }
    lassign [lindex $drivers 0] kind driver
    set key [string map {\\ {} / .} [get_full_name $driver]]
    if {[info exists activity($key)]} {
        lassign $activity($key) density duty
        set origin workload
    } else {
        lassign [get_property $driver activity] density duty origin
    }
    set slew [expr {min([get_property $driver slew_min_rise], [get_property $driver slew_min_fall])}]
    if {$kind eq "port"} {
        set clock [expr {[get_full_name $driver] in $clock_ports}]
    } else {
        set clock [expr {[llength [get_property $driver clocks]] > 0}]
    }
    if {$clock && $kind eq "pin"} {
        set gate [gate_above $driver]
        if {$gate ne ""} {
            set gate_clock [get_pins -of_objects $gate_inst($gate) -filter "lib_pin_name==CLK"]
            set clock_key [string map {\\ {} / .} [get_full_name $gate_clock]]
            if {[info exists activity($clock_key)]} {
                set gate_rate [lindex $activity($clock_key) 0]
            } else {
                set gate_rate [lindex [get_property $gate_clock activity] 0]
            }
            set capped [expr {$gate_rate * $gate_duty($gate)}]
            if {$capped > $density} {
                set density $capped
                set duty [expr {0.5 * $gate_duty($gate)}]
                set origin caps
            }
        }
    }
    puts $table [join [list [string map {\\ {}} [get_full_name $net]] $clock [string map {\\ {}} [get_full_name $driver]] \
        $density $duty $origin [$net wire_capacitance $scene max] [$net pin_capacitance $scene max] $slew $supply_volts] \t]
    if {$clock} { lappend clock_nets [get_full_name $net] }
    incr count
}
close $table
puts "nets: $count driven, $undriven undriven"

# Clock net pins
# The check traces each clock net's charge along its wires from the driver, so it needs every pin's
# shapes and each load's own capacitance.
set block [ord::get_db_block]
set table [open $out_dir/pins_$corner.tsv w]
puts $table "net\tpin\trole\tcap_f\tlayer\tx0\ty0\tx1\ty1"
foreach name $clock_nets {
    set label [string map {\\ {}} $name]
    set net [$block findNet $name]
    if {$net eq "NULL"} { set net [$block findNet $label] }
    if {$net eq "NULL"} { error "clock net $name is not in the layout" }
    foreach iterm [$net getITerms] {
        set pin_name [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {[$iterm isOutputSignal]} {
            set role driver
            set farads 0.0
        } else {
            set role load
            set farads 0.0
            set key [[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]
            if {![info exists pin_farads($key)]} {
                set library_pin [lindex [get_lib_pins -quiet */$key] 0]
                if {$library_pin eq ""} { error "no Liberty pin for $key" }
                set pin_farads($key) [expr {[get_property $library_pin capacitance] * 1e-12}]
            }
            set farads $pin_farads($key)
        }
        foreach pair [$iterm getGeometries] {
            lassign $pair layer box
            puts $table [join [list $label $pin_name $role $farads [$layer getName] [microns [$box xMin]] [microns [$box yMin]] \
                [microns [$box xMax]] [microns [$box yMax]]] \t]
        }
    }
    foreach bterm [$net getBTerms] {
        set role [expr {[$bterm getIoType] eq "INPUT" ? "driver" : "load"}]
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                puts $table [join [list $label [$bterm getName] $role 0.0 [[$box getTechLayer] getName] [microns [$box xMin]] \
                    [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \t]
            }
        }
    }
}
close $table
puts "clock pins: [llength $clock_nets] nets"
