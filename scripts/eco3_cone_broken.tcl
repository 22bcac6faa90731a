# ==============================================================================
# eco3_cone_broken.tcl : grade database with ECO 3's cone broken
# ==============================================================================

# CONE_BREAK names the fault: "echo" moves the AOI22 input of region 3's bit 0
# to bit 1, "gate" gives the gate that this AOI22 drives another type with
# the same pins, a NAND4 a NOR4 or an AOI21 an OAI21.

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
    gate {
        set gate [[load_of [[[$aoi_pin getInst] findITerm Y] getNet] {^sg13g2_(nand4|nor4|a21oi|o21ai|nand2|nor2)_}] getInst]
        set other [dict get {
            sg13g2_nand4_1 sg13g2_nor4_1   sg13g2_nor4_1  sg13g2_nand4_1
            sg13g2_a21oi_1 sg13g2_o21ai_1  sg13g2_o21ai_1 sg13g2_a21oi_1
            sg13g2_nand2_1 sg13g2_nor2_1   sg13g2_nor2_1  sg13g2_nand2_1
        } [[$gate getMaster] getName]]
        $gate setDoNotTouch 0
        if {![$gate swapMaster [[ord::get_db] findMaster $other]]} {
            error "eco3_cone_broken: [$gate getName] could not become a $other"
        }
        puts "eco3_cone_broken: [$gate getName] is now a $other"
    }
    default { error "eco3_cone_broken: unknown fault $::env(CONE_BREAK)" }
}

write_db [file join $::env(BROKEN_OUT) final.odb]
