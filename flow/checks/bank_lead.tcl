# ============================================================================
# bank_lead.tcl
# Clock lead of each bank against the registers that launch its inputs
# ============================================================================
#
# For each bank macro, the clock arrival at its clock pin is set beside the
# clock arrivals of the registers that launch its inputs (the startpoints of
# every path into a macro input pin), at one corner a session, with the
# database's extracted parasitics and propagated clocks. The lead is the
# earliest launching register's arrival less the macro's, both late
# arrivals, as the flow measures it at the tree stage. The hold lead takes
# the registers' early arrivals against the macro's late one.
#
# The check fails where a bank's lead is not positive (its clock comes after
# the registers that launch its inputs, the lag that the Piestewa-CSI
# specification, section 8.4, rules out), where fewer banks are found than
# expected, where a bank has no launching register, or where the parasitics
# are missing. It times nothing that sign-off judges: hold and setup at the
# macro pins stay sign-off's.
#
# FAULT=lag hangs the first bank's gate on the clock net of one of its
# launching registers before timing, the case the specification rules out,
# and the check must then fail on that bank.

source [file join [file dirname [info script]] .. common.tcl]

set database $::env(LEAD_DATABASE)
set corner   $::env(CORNER)
set expected $::env(BANK_COUNT)
set fault    [expr {[info exists ::env(FAULT)] ? $::env(FAULT) : ""}]

proc fail {message} {
    puts "FAIL bank lead: $message"
    exit 1
}

foreach file [list $build/$database.odb $build/$database.spef] {
    if {![file exists $file]} {
        fail "no $file"
    }
}

read_libraries [list $corner]
read_db $build/$database.odb
read_sdc $::env(FUNC_SDC)

proc pin_inst {pin} {
    return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

# Bank clock pins are the register clock pins whose cell is a block.
proc bank_clock_pins {} {
    set pins {}
    foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
        if {[[[pin_inst $pin] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

# Clock pins of the registers that launch any input of a bank
proc launching_clock_pins {bank} {
    set inputs {}
    foreach pin [get_pins -of_objects $bank] {
        if {[get_property $pin direction] eq "input" && ![get_property $pin is_clock]} {
            lappend inputs $pin
        }
    }
    set pins {}
    if {[llength $inputs]} {
        foreach start [get_fanin -to $inputs -startpoints_only -only_cells] {
            if {[get_property $start is_sequential]} {
                foreach pin [get_pins -of_objects $start] {
                    if {[get_property $pin is_clock]} {
                        lappend pins $pin
                    }
                }
            }
        }
    }
    return $pins
}

if {$fault eq "lag"} {
    set bank_pin [lindex [bank_clock_pins] 0]
    set bank [get_cells -of_objects $bank_pin]
    set register_pin [lindex [launching_clock_pins $bank] 0]
    if {$register_pin eq ""} {
        fail "fault: no launching register for [get_full_name $bank]"
    }
    set gate [[[sta::sta_to_db_pin $bank_pin] getNet] getFirstOutput]
    set clock_input [[$gate getInst] findITerm CLK]
    set register_net [[sta::sta_to_db_pin $register_pin] getNet]
    puts "fault: [[$gate getInst] getName] moved from [[$clock_input getNet] getName] to [$register_net getName]"
    $clock_input disconnect
    $clock_input connect $register_net
}

read_spef $build/$database.spef
set_propagated_clock [all_clocks]

set banks [bank_clock_pins]
if {[llength $banks] != $expected} {
    fail "[llength $banks] bank clock pins found, $expected expected"
}

set registers {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    if {![[[pin_inst $pin] getMaster] isBlock]} {
        lappend registers $pin
    }
}
set total 0.0
foreach pin $registers {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / [llength $registers]}]

puts [format "bank lead at %s, %s database, mean core_clk register arrival %.1f ps" \
    [string toupper $corner] $database $mean]
puts [format "%-22s %8s %9s %8s %8s %8s  %s" bank clock registers earliest lead hold_lead "vs mean"]
set failures 0
set order {}
foreach bank_pin $banks {
    lappend order [list [get_full_name [get_cells -of_objects $bank_pin]] $bank_pin]
}
foreach entry [lsort -dictionary -index 0 $order] {
    set bank_pin [lindex $entry 1]
    set bank [get_cells -of_objects $bank_pin]
    set name [get_full_name $bank]
    set arrival [get_property $bank_pin arrival_max_rise]
    set launching [launching_clock_pins $bank]
    if {![llength $launching]} {
        puts "FAIL bank lead: $name has no launching register"
        incr failures
        continue
    }
    set earliest {}
    set earliest_min {}
    foreach pin $launching {
        set late  [get_property $pin arrival_max_rise]
        set early [get_property $pin arrival_min_rise]
        if {$earliest eq "" || $late < $earliest} {
            set earliest $late
        }
        if {$earliest_min eq "" || $early < $earliest_min} {
            set earliest_min $early
        }
    }
    set lead [expr {$earliest - $arrival}]
    puts [format "%-22s %8.1f %9d %8.1f %8.1f %8.1f  %8.1f" $name $arrival [llength $launching] \
        $earliest $lead [expr {$earliest_min - $arrival}] [expr {$mean - $arrival}]]
    if {$lead <= 0} {
        puts [format "FAIL bank lead: %s is clocked %.1f ps after the earliest register that launches its inputs" \
            $name [expr {-$lead}]]
        incr failures
    }
}
if {$failures} {
    fail "$failures of [llength $banks] banks"
}
puts "bank lead: [llength $banks] banks lead every register that launches their inputs at [string toupper $corner]"
exit 0
