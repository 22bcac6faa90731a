# ==============================================================================
# eco3_cone_broken.tcl : grade database with ECO 3's cone broken
# ==============================================================================

# CONE_BREAK names the fault: "echo" moves the AOI22 input of region 3's bit 0
# to bit 1, "nand" makes the NAND4 that joins the AOI22 gates a NOR4.

read_db [file join $::env(BROKEN_BASE) final.odb]

set block [ord::get_db_block]

proc echo_net {region bit} {
    set net [[ord::get_db_block] findNet "u_result_packer/echo\[$region\]\[$bit\]"]
    if {$net eq "NULL"} { error "eco3_cone_broken: no net echo\[$region\]\[$bit\]" }
    return $net
}

proc load_of {net pattern} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp $pattern [[[$iterm getInst] getMaster] getName]]} { return $iterm }
    }
    error "eco3_cone_broken: no $pattern on [$net getName]"
}

set aoi_pin [load_of [echo_net 3 0] {^sg13g2_a22oi_}]

switch $::env(CONE_BREAK) {
    echo {
        $aoi_pin disconnect
        $aoi_pin connect [echo_net 3 1]
        puts "eco3_cone_broken: [[$aoi_pin getInst] getName]/[[$aoi_pin getMTerm] getName] reads echo\[3\]\[1\]"
    }
    nand {
        set nand [[load_of [[[$aoi_pin getInst] findITerm Y] getNet] {^sg13g2_nand4_}] getInst]
        $nand setDoNotTouch 0
        if {![$nand swapMaster [[ord::get_db] findMaster sg13g2_nor4_1]]} {
            error "eco3_cone_broken: [$nand getName] could not become a NOR4"
        }
        puts "eco3_cone_broken: [$nand getName] is now a NOR4"
    }
    default { error "eco3_cone_broken: unknown fault $::env(CONE_BREAK)" }
}

write_db [file join $::env(BROKEN_OUT) final.odb]
