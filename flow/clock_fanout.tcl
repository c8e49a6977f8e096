# CLOCK FANOUT
# The tree builder can leave a clock net with more loads than the kit's fanout limit of 8 (the
# clk_apb root drove 16 branches). All loads of such a net move behind new buf_16 cells of at
# most 8 loads each, so every branch keeps the same delay.
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] <= 8} continue
    set groups [expr {([llength $loads] + 7) / 8}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "[$net getName]_split_$group"]
        set branch [odb::dbNet_create $block "[$net getName]_split_${group}_net"]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        set sum_x 0
        set sum_y 0
        foreach iterm $members {
            $iterm connect $branch
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
    }
    incr split
}
puts "clock nets split for fanout: $split"
