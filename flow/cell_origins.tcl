# ============================================================================
# cell_origins.tcl
# Placed cells of a layout traced to their origin
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(DEF)

set block [ord::get_db_block]
set out   [open $::env(OUT) w]

# ----------------------------------------------------------------------------
# Buffer chains
# ----------------------------------------------------------------------------

# A cell added by the layout flow is followed up its input to the first
# cell that synthesis made, or to a port, whose net names the signal that
# the added cell carries.
proc added_cell {name} {
    return [regexp {^(rebuffer|hold|clkbuf|clkload|input|output|load_slew|split|wire|max_cap|max_length|fanout|delay|bank_clock_root)} $name]
}

proc source_of {inst} {
    set seen 0
    while {[added_cell [$inst getName]] && $seen < 64} {
        set driver ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set net [$iterm getNet]
                foreach candidate [$net getITerms] {
                    if {[$candidate isOutputSignal]} {
                        set driver $candidate
                    }
                }
                if {$driver eq ""} {
                    set bterms [$net getBTerms]
                    if {[llength $bterms]} {
                        return [list port [[lindex $bterms 0] getName]]
                    }
                }
                break
            }
        }
        if {$driver eq ""} {
            return [list none [$inst getName]]
        }
        set inst [$driver getInst]
        incr seen
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [list [$inst getName] [[$iterm getNet] getName]]
        }
    }
    return [list [$inst getName] ""]
}

# ----------------------------------------------------------------------------
# One line a placed cell
# ----------------------------------------------------------------------------

# Taps, edge cells and fill are left out, as sign-off's placed-cell count
# leaves them out.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        continue
    }
    set name [$inst getName]
    if {[added_cell $name]} {
        lassign [source_of $inst] root net
        puts $out "$name\t$master\t$root\t$net"
    } else {
        puts $out "$name\t$master\t-\t-"
    }
}
close $out
