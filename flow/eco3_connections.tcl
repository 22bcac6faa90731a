# ==============================================================================
# eco3_connections.tcl : every pin's net, sorted, for comparing two databases
# ==============================================================================

proc write_connections {path} {
    set lines {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            lappend lines "[$inst getName] [[$iterm getMTerm] getName] [$net getName]"
        }
    }
    foreach bterm [[ord::get_db_block] getBTerms] {
        lappend lines "PIN [$bterm getName] [[$bterm getNet] getName]"
    }
    set file [open $path w]
    puts $file [join [lsort $lines] \n]
    close $file
}
