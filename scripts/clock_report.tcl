# ==============================================================================
# clock_report.tcl : insertion delay and skew of each clock tree
# ==============================================================================

# Latency of a clock pin at one corner, as {early late}; empty where the clock
# does not reach the pin on its rising edge.
proc clock_pin_latency {pin clock corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
    set pattern "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)"
    if {![regexp $pattern $text -> early late]} { return {} }
    list $early $late
}

proc sink_kind {pin} {
    set master [[sta::sta_to_db_inst [$pin instance]] getMaster]
    if {[$master isBlock]} { return sram }
    if {[string match *lgcp* [$master getName]]} { return gate }
    return register
}

proc spread {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    list $low $high $mean
}

# Registers are judged on the midpoint of early and late arrival, as the port
# budgets are. The skew with derates takes the latest late against the
# earliest early arrival.
proc report_clock_trees {name corners} {
    global report_dir
    set file [open [file join $report_dir $name.clocks.rpt] w]
    puts $file [format "%-8s %-6s %-10s %6s %8s %8s %8s %8s %8s" \
        clock corner sinks count min max mean skew derated]
    set gates [get_cells -hierarchical -filter "ref_name =~ *lgcp*" *]
    set gate_pins [get_pins -of_objects $gates -filter "direction == input && is_clock"]
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set pins [concat [all_registers -clock $clock -clock_pins] $gate_pins]
        foreach corner $corners {
            array unset mid
            array unset early
            array unset late
            set srams {}
            foreach pin $pins {
                set latency [clock_pin_latency $pin $clock $corner]
                if {$latency eq ""} continue
                set kind [sink_kind $pin]
                lappend mid($kind)   [expr {([lindex $latency 0] + [lindex $latency 1]) / 2}]
                lappend early($kind) [lindex $latency 0]
                lappend late($kind)  [lindex $latency 1]
                if {$kind eq "sram"} { lappend srams [get_full_name $pin] [lindex $mid($kind) end] }
            }
            foreach kind {register gate sram} {
                if {![info exists mid($kind)]} continue
                lassign [spread $mid($kind)] low high mean
                set derated [expr {[tcl::mathfunc::max {*}$late($kind)] - [tcl::mathfunc::min {*}$early($kind)]}]
                puts $file [format "%-8s %-6s %-10s %6d %8.3f %8.3f %8.3f %8.3f %8.3f" \
                    $clock $corner $kind [llength $mid($kind)] $low $high $mean [expr {$high - $low}] $derated]
            }
            if {![info exists mid(register)]} continue
            set register_mean [lindex [spread $mid(register)] 2]
            foreach {pin latency} $srams {
                puts $file [format "%-8s %-6s   %-40s %8.3f, %+.3f from the registers' mean" \
                    $clock $corner $pin $latency [expr {$latency - $register_mean}]]
            }
        }
    }
    close $file
}
