# CLOCK FANOUT
# The kit's fanout limit of 8 holds on clock nets. The tree builder leaves more where the upper
# levels of a small H-tree get no buffers (the clk_apb root drove all 16 of its branch buffers).
# All loads of such a net move behind new buffers of at most 8 loads each, so every branch
# keeps the same delay. They start as buf_8 and are sized with the rest of the
# tree. Loads are taken in order of x, then y, so that each group lies together.
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= 8} continue
    set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
    set groups [expr {([llength $loads] + 7) / 8}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] "[$net getName]_split_$group"]
        set branch [odb::dbNet_create $block "[$net getName]_split_${group}_net"]
        $branch setSigType CLOCK
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        set sum_x 0
        set sum_y 0
        foreach member $members {
            lassign $member x y iterm
            $iterm connect $branch
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
        $buffer setPlacementStatus PLACED
    }
    incr split
}
puts "clock nets split for fanout: $split"
