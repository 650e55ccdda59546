# setup repair can string rebuffer cells one after another on a side branch, which then sits on
# another endpoint's path (23 of them, 2.5 ns, on the overflow limit in run 10); chains of two or
# more are taken out before each round of setup repair; taken out after the last round, they left a
# gate driving their loads alone (-1.99 ns on the parser's write data in run 54), so a repair follows
proc remove_rebuffer_chains {block} {
    set names {}
    foreach inst [$block getInsts] {
        if {![string match rebuffer* [$inst getName]]} {
            continue
        }
        set driver [[[$inst findITerm A] getNet] getFirstOutput]
        set chained [expr {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]}]
        foreach sink [[[$inst findITerm X] getNet] getITerms] {
            if {[$sink isInputSignal] && [string match rebuffer* [[$sink getInst] getName]]} {
                set chained 1
            }
        }
        if {$chained} {
            lappend names [$inst getName]
        }
    }
    # one cell a call, because a call with the whole list crashed in the global router's net
    # removal after the first setup repair at global route (run 62)
    puts "rebuffer chains: [llength $names] cells removed"
    foreach name $names {
        remove_buffers $name
    }
}
