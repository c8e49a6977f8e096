# CLOCK ARRIVALS
# Late clock arrival at a pin, in ns, at the slow corner (the latest of the loaded corners).
proc clock_arrival {pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { error "no clock arrival at [get_full_name $pin]" }
    return $arrival
}

# Clock pins of the flops on a clock; macros and clock gates are not registers.
proc register_clock_pins {clock} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -clock [get_clocks $clock] -edge_triggered] -filter "direction == input"] {
        if {![get_property $pin is_clock]} continue
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match sg13g2_*df* $master]} continue
        lappend pins $pin
    }
    return $pins
}

proc mean_register_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [register_clock_pins $clock] {
        set sum [expr {$sum + [clock_arrival $pin]}]
        incr count
    }
    if {$count == 0} { error "no registers on $clock" }
    return [expr {$sum / $count}]
}
