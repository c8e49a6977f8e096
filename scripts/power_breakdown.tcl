# The design is loaded exactly as the sign-off command's power check loads it: the typical Liberty,
# the macro Liberty copies of the run, the final layout, the typical SPEF, the port loads and the
# workload activity, with no clock defined. A clock in this session would change the clock pins'
# slews and so the cells' internal power.
proc setting {name default} {
    expr {[info exists ::env($name)] ? $::env($name) : $default}
}
proc need {path} {
    if {![file isfile $path] || [file size $path] == 0} { error "missing or empty input: $path" }
    return $path
}

# INPUTS
set run        [setting POWER_RUN build/signoff/logrunner_rwc]
set liberty    [need [setting POWER_LIBERTY $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib]]
set macro_libs [setting POWER_MACRO_LIBS [lsort [glob -nocomplain $run/power/macro*.lib]]]
if {![llength $macro_libs]} { error "missing input: no macro Liberty copies in $run/power" }
set odb        [need [setting POWER_ODB $run/layout/final.odb]]
set spef       [need [setting POWER_SPEF $run/parasitics/typ_1p20V_25C.spef]]
set ports      [need [setting POWER_PORTS $run/power/ports.sdc]]
set activity   [need [setting POWER_ACTIVITY $run/activity/activity.tcl]]
set facts_path [setting POWER_FACTS build/signoff/power_breakdown.facts]
set clock_ports {clk_core clk_ro clk_apb}

read_liberty $liberty
foreach lib $macro_libs { read_liberty [need $lib] }
read_db $odb

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $ports
namespace eval ::so {}
source $activity

set scene [sta::cmd_scene]
set block [ord::get_db_block]
file mkdir [file dirname $facts_path]
set facts [open $facts_path w]
proc plain {object} { string map {\\ {}} [get_full_name $object] }
proc rate {pin} { lindex [get_property $pin activity] 0 }
proc is_macro {inst} {
    set db_inst [$::block findInst [plain $inst]]
    expr {$db_inst ne "NULL" && [[$db_inst getMaster] isBlock]}
}
proc output_net {inst} {
    foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
        if {[$pin net] ne "NULL"} { return [$pin net] }
    }
    return NULL
}
proc loads {net} {
    if {$net eq "NULL"} { return {} }
    get_pins -quiet -of_objects $net -filter "direction == input"
}
proc driver {net} {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] { return $pin }
    return NULL
}

# Follows a net back through buffers to the pin or port that really drives it.
proc source_of {net} {
    while {$net ne "NULL"} {
        set pin [driver $net]
        if {$pin eq "NULL"} { return "port:[plain $net]" }
        set cell [[$pin instance] liberty_cell]
        if {$cell eq "NULL" || ![$cell is_buffer]} { return [plain $pin] }
        set net [[lindex [get_pins -of_objects [$pin instance] -filter "direction == input"] 0] net]
    }
    return unconnected
}

# CLOCK NETWORK
# Walked from each clock port through buffers, inverters and clock gates. A gate is a cell that
# takes the clock on a Liberty clock pin without being a register.
foreach port $clock_ports {
    set term [$block findBTerm $port]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} { error "clock port $port has no net" }
    set start [get_nets [[$term getNet] getName]]
    set queue [list [list $start port:$port 0]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net parent depth
        set net_loads [loads $net]
        puts $facts [join [list NET [plain $net] $port $parent [llength $net_loads] \
            [$net wire_capacitance $scene max] [$net pin_capacitance $scene max]] \t]
        foreach pin $net_loads {
            set inst [$pin instance]
            set name [plain $inst]
            set cell [$inst liberty_cell]
            if {[info exists seen($name)]} continue
            if {[is_macro $inst]} {
                puts $facts [join [list SINK macro $name $port $parent [$pin port_name]] \t]
                continue
            }
            set seen($name) 1
            if {$cell ne "NULL" && ([$cell is_buffer] || [$cell is_inverter])} {
                set out [output_net $inst]
                set clock_cell($name) 1
                puts $facts [join [list CLOCK $name [expr {[$cell is_buffer] ? "buffer" : "inverter"}] \
                    $port $parent [expr {$depth + 1}] [llength [loads $out]]] \t]
                if {$out ne "NULL"} { lappend queue [list $out $name [expr {$depth + 1}]] }
            } elseif {[get_property $pin is_register_clock]} {
                set q [get_pins -quiet -of_objects $inst -filter "direction == output"]
                set toggles [expr {[llength $q] ? [rate [lindex $q 0]] : 0}]
                puts $facts [join [list SINK flop $name $port $parent $toggles] \t]
            } elseif {[get_property $pin is_clock] && [output_net $inst] ne "NULL"} {
                set out [output_net $inst]
                set enables {}
                foreach input [get_pins -of_objects $inst -filter "direction == input"] {
                    if {$input ne $pin} { lappend enables [source_of [$input net]] }
                }
                set clock_cell($name) 1
                puts $facts [join [list CLOCK $name gate $port $parent [expr {$depth + 1}] [llength [loads $out]]] \t]
                puts $facts [join [list GATE $name [rate $pin] [rate [driver $out]] [join [lsort $enables] ,]] \t]
                lappend queue [list $out $name [expr {$depth + 1}]]
            } else {
                puts $facts [join [list SINK other $name $port $parent [$pin port_name]] \t]
                unset seen($name)
            }
        }
    }
}

# CELLS
# Power per leaf instance as the command computes it. Cells outside the hierarchy also list the
# cells they drive, so that they can be given to a unit.
set registers {}
foreach inst [all_registers -cells] { dict set registers [plain $inst] 1 }
foreach inst [sta::network_leaf_instances] {
    set name [plain $inst]
    set kind logic
    if {[is_macro $inst]} {
        set kind macro
    } elseif {[info exists clock_cell($name)]} {
        set kind clock
    } elseif {[dict exists $registers $name]} {
        set kind sequential
    }
    set driven {}
    if {[string first . $name] < 0 && $kind ne "clock"} {
        foreach pin [get_pins -quiet -of_objects $inst -filter "direction == output"] {
            foreach load [loads [$pin net]] { lappend driven [plain [$load instance]] }
        }
    }
    puts $facts [join [list CELL $name [get_property $inst ref_name] $kind \
        {*}[sta::instance_power $inst $scene] [join [lsort -unique $driven] ,]] \t]
}
puts $facts END
close $facts
puts "facts written to $facts_path"
