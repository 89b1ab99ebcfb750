source flow/eco/logic.tcl
read_db $::env(DB)
set block [ord::get_db_block]

# The register whose output reaches a scan input directly, or nothing.
proc next_in_chain {inst} {
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    return ""
}

# TWO REGISTERS IN REVERSE ORDER
# The first chained register followed directly by three more gives the
# check its next two in the opposite order, as five registers of ECO (b)
# stood after key_held[60] in run HE15.
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set first [next_in_chain $inst]
    if {$first eq ""} continue
    set second [next_in_chain $first]
    if {$second eq "" || [next_in_chain $second] eq ""} continue
    puts "[$inst getName] -> [$first getName] -> [$second getName], given in reverse"
    eco_check_chain_order [dict create [$inst getName] [list [$second getName] [$first getName]]]
    break
}
