# ============================================================================
# spare_edit.tcl
# Rewiring of spare cells from the mapped edits
# ============================================================================

# spare_edits holds {kind instance pin old_net new_net} from spare_map.py,
# or {swap instance - old_master new_master}. Used spares lose dont_touch. A
# tie net keeps its dont_touch except for the moment at which one of its
# pins leaves it.
proc apply_spare_edits {edits} {
    set block [ord::get_db_block]
    set db    [ord::get_db]

    foreach edit $edits {
        lassign $edit kind instance pin old new
        if {$kind ne "swap" && [$block findNet $new] eq "NULL"} {
            odb::dbNet_create $block $new
        }
    }

    foreach edit $edits {
        lassign $edit kind instance pin old new
        set inst [$block findInst $instance]
        if {$inst eq "NULL"} {
            error "spare edit: no instance $instance"
        }

        # Flavour swap, in place
        if {$kind eq "swap"} {
            if {[[$inst getMaster] getName] ne $old} {
                error "spare edit: $instance is [[$inst getMaster] getName], the mapping expects $old"
            }
            set master [$db findMaster $new]
            if {$master eq "NULL" || ![$inst swapMaster $master]} {
                error "spare edit: $instance cannot take $new"
            }
            continue
        }

        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "spare edit: no pin $instance/$pin"
        }
        set net [$block findNet $new]
        set current [$iterm getNet]
        set current_name [expr {$current eq "NULL" ? "-" : [$current getName]}]
        if {$current_name ne $old} {
            error "spare edit: $instance/$pin is on $current_name, the mapping expects $old"
        }

        switch $kind {
            input - output {
                $inst setDoNotTouch 0
            }
            drive {
                if {[$inst isDoNotTouch]} {
                    error "spare edit: $instance is dont_touch"
                }
            }
            default {
                error "spare edit: unknown kind $kind"
            }
        }

        if {$current ne "NULL"} {
            set held [$current isDoNotTouch]
            $current setDoNotTouch 0
            $iterm disconnect
            $current setDoNotTouch $held
        }
        $iterm connect $net
    }
}
