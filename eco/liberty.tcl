# ============================================================================
# liberty.tcl
# Leakage and delay figures of cells from Liberty
# ============================================================================

proc read_liberty_text {file} {
    if {[string match *.gz $file]} {
        set channel [open "|gzip -dc $file"]
    } else {
        set channel [open $file]
    }
    set text [read $channel]
    close $channel
    return $text
}

# {cell {leakage delay}} for every cell of the files. Leakage is the mean of
# the cell's state leakages on VDD (pW), delay the mean of the middle entries
# of its cell_rise and cell_fall tables (ps).
proc cell_figures {files} {
    set figures {}
    foreach file $files {
        set text [read_liberty_text $file]
        set chunks [split [string map [list "\n  cell (" "\x01"] $text] "\x01"]
        foreach chunk [lrange $chunks 1 end] {
            set name [string range $chunk 0 [expr {[string first ")" $chunk] - 1}]]

            set leakages {}
            foreach {match value} [regexp -all -inline \
                    {value : ([-0-9.eE+]+);\s*when : "[^"]*";\s*related_pg_pin : VDD;} $chunk] {
                lappend leakages $value
            }

            set delays {}
            foreach {match values} [regexp -all -inline \
                    {cell_(?:rise|fall) \([^)]*\) \{[^\}]*?values \(([^\)]*)\)} $chunk] {
                set rows [regexp -all -inline {"[^"]*"} $values]
                set row [split [string trim [lindex $rows [expr {[llength $rows] / 2}]] {"}] ,]
                lappend delays [string trim [lindex $row [expr {[llength $row] / 2}]]]
            }

            dict set figures $name [list [mean $leakages] [mean $delays]]
        }
    }
    return $figures
}

proc mean {values} {
    if {![llength $values]} {
        return 0.0
    }
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}
