# Clock buffers and arrivals, shared by the clock tree and routing hooks

# A clock buffer of its own net at a place in dbu, with the loads moved to it
proc clock_buffer {name source x y {loads {}} {master sg13g2_buf_16}} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $net
}

# Midway between early and late arrival at a pin, in ns
# The rising edge of the first listed clock that reaches the pin counts, or
# its falling edge where only that is timed. Empty where no clock reaches.
proc clock_arrival {pin clocks {scene {}}} {
    set options [expr {$scene eq {} ? {} : [list -scene $scene]}]
    with_output_to_variable text [list report_arrival {*}$options -digits 6 $pin]
    foreach clock $clocks {
        set pattern "\\($clock \\^\\) r (\\S+):(\\S+) f (\\S+):(\\S+)"
        if {![regexp $pattern $text -> rise_early rise_late fall_early fall_late]} continue
        if {[string is double -strict $rise_early] && [string is double -strict $rise_late]} {
            return [expr {($rise_early + $rise_late) / 2}]
        }
        if {[string is double -strict $fall_early] && [string is double -strict $fall_late]} {
            return [expr {($fall_early + $fall_late) / 2}]
        }
    }
    return {}
}
