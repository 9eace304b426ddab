# ============================================================================
# spare_untie.tcl
# One unused spare taken off its tie net or out of dont_touch
# ============================================================================

# Runs in the layout tool on FAULT_INPUT and writes FAULT_OUTPUT (.odb).
# FAULT=input moves the first input of FAULT_SPARE off its tie net onto the
# output of FAULT_DRIVER, another spare. FAULT=dont_touch clears dont_touch
# on FAULT_SPARE alone.

set fault  $::env(FAULT)
set spare  $::env(FAULT_SPARE)
set driver [expr {[info exists ::env(FAULT_DRIVER)] ? $::env(FAULT_DRIVER) : ""}]

read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

set inst [$block findInst $spare]
if {$inst eq "NULL" || $inst eq ""} {
    puts "spare untie: no instance $spare"
    exit 1
}

# ----------------------------------------------------------------------------
# Input onto another spare's output
# ----------------------------------------------------------------------------

# The spare, the driver and the tie net lose dont_touch while the pins move,
# because connections to dont_touch objects are refused, and get it back
# after, so that the input is the only fault.
if {$fault eq "input"} {
    set source [$block findInst $driver]
    if {$source eq "NULL" || $source eq ""} {
        puts "spare untie: no driver instance '$driver'"
        exit 1
    }
    set input ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && $input eq ""} {
            set input $iterm
        }
    }
    set output ""
    foreach iterm [$source getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    if {$input eq "" || $output eq ""} {
        puts "spare untie: no input on $spare or no output on $driver"
        exit 1
    }
    set tie_net [$input getNet]
    if {$tie_net eq "NULL" || $tie_net eq ""} {
        puts "spare untie: input of $spare already unconnected"
        exit 1
    }
    if {[$output getNet] ne "NULL" && [$output getNet] ne ""} {
        puts "spare untie: output of $driver already connected"
        exit 1
    }

    $inst setDoNotTouch 0
    $source setDoNotTouch 0
    $tie_net setDoNotTouch 0

    set net [odb::dbNet_create $block spare_untie_net]
    $input disconnect
    $output connect $net
    $input connect $net

    $tie_net setDoNotTouch 1
    $source setDoNotTouch 1
    $inst setDoNotTouch 1
    puts "spare untie: $spare/[[$input getMTerm] getName] moved from [$tie_net getName] to spare_untie_net,\
driven by $driver/[[$output getMTerm] getName]"

# ----------------------------------------------------------------------------
# Dont_touch cleared
# ----------------------------------------------------------------------------

} elseif {$fault eq "dont_touch"} {
    $inst setDoNotTouch 0
    puts "spare untie: dont_touch cleared on $spare"
} else {
    puts "spare untie: FAULT is input or dont_touch, not '$fault'"
    exit 1
}

write_db $::env(FAULT_OUTPUT)
