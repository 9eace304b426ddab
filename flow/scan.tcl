# ============================================================================
# scan.tcl
# Scan flop swap and chain stitching by location
# ============================================================================

source [file join [file dirname [info script]] common.tcl]

load_stage pdn

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------

# The flops of each reset_sync stay out of the chains. Its instance path is
# found from the asynchronous-reset flops that only it holds.
set sync_scopes {}
foreach inst [$block getInsts] {
    if {[string match DFFASRHQN* [[$inst getMaster] getName]]} {
        lappend sync_scopes [regsub {[./][^./]*$} [$inst getName] {}]
    }
}
set sync_scopes [lsort -unique $sync_scopes]
puts "scan: reset synchronizers [join $sync_scopes {, }]"

proc in_synchronizer {name} {
    foreach scope $::sync_scopes {
        set length [string length $scope]
        if {[string equal -length $length $scope $name]
            && [string index $name $length] in {. /}} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Every DFFHQNx1 to x3 becomes the SDFH of the same size and flavour, which
# has the same QN output. odb cannot swap masters with other pins, so each
# flop is rebuilt under its own name with its nets and group.
set enable_net [[$block findBTerm $scan_enable] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> size flavour]
        || [in_synchronizer $name]} {
        continue
    }
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavour] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
        $group addInst $scan
    }
    incr swapped
}
global_connect
puts "scan: $swapped flops swapped to scan flops"

# ----------------------------------------------------------------------------
# First placement
# ----------------------------------------------------------------------------

global_placement -density $place_density

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

# The flops of each clock are ordered along horizontal bands, west to east
# and back, and cut into that clock's chains of nearly equal length.
proc band_order {flops} {
    set dbu [[ord::get_db_block] getDefUnits]
    set keyed {}
    foreach inst $flops {
        lassign [$inst getLocation] x y
        set band [expr {int($y / ($::scan_band * $dbu))}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] $inst
    }
}

set chains_of {}
for {set chain 0} {$chain < [llength $scan_chains]} {incr chain} {
    dict lappend chains_of [lindex $scan_chains $chain] $chain
}

set report [open $build/reports/scan_chains.txt w]
puts $report [format "%-6s %-9s %6s  %-40s %s" chain clock flops first last]
dict for {clock chains} $chains_of {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set name [[sta::sta_to_db_inst $cell] getName]
        if {[dict exists $scan_flops $name]} {
            lappend flops [dict get $scan_flops $name]
            dict unset scan_flops $name
        }
    }
    set flops [band_order $flops]
    set count [llength $chains]
    set total [llength $flops]
    foreach chain $chains {
        set part [lsearch -exact $chains $chain]
        set from [expr {$part * $total / $count}]
        set to   [expr {($part + 1) * $total / $count - 1}]
        set members [lrange $flops $from $to]
        if {![llength $members]} {
            error "scan: chain $chain on $clock has no flops"
        }

        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
        }

        # The scan output is driven through the port buffer that synthesis
        # left on its constant, or straight from the last flop.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set driver NULL
        foreach iterm [[$port getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        set source [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
        if {$source ne "NULL" && [regexp {^BUF} [[$source getMaster] getName]]} {
            set input [$source findITerm A]
            $input disconnect
            $input connect $previous
        } else {
            if {$driver ne "NULL"} {
                $driver disconnect
            }
            $port disconnect
            $port connect $previous
        }

        puts $report [format "%-6d %-9s %6d  %-40s %s" $chain $clock [llength $members] \
            [[lindex $members 0] getName] [[lindex $members end] getName]]
    }
}
close $report

if {[dict size $scan_flops]} {
    error "scan: [dict size $scan_flops] scan flops on no chain clock, such as [lindex [dict keys $scan_flops] 0]"
}

# Tie cells left without loads go.
foreach inst [$block getInsts] {
    if {[regexp {^TIE(HI|LO)} [[$inst getMaster] getName]]} {
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                incr loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
            }
        }
        if {!$loads} {
            odb::dbInst_destroy $inst
        }
    }
}

run_hook scan
save_stage scan
