# CLOCK FANOUT
# The kit's fanout limit of 8 holds on clock nets. The tree builder leaves more where the upper
# levels of a small H-tree get no buffers (the clk_apb root drove all 16 of its branch buffers),
# and some of its branch nets drive 16. Where a buffer drives such a net, it is cloned on the same
# input net and the loads are shared out among the copies, at most 8 each, so no branch gains a
# level: a split behind new buffers had put the split branches 0.16 ns behind their neighbours.
# A net driven by a port or a gate gets new buffers of at most 8 loads each instead, so every
# branch keeps the same delay. Loads are taken in order of x, then y, so that each group lies
# together. A copy adds a load to the net above, so the pass repeats until no net is over 8.
set split 0
for {set pass 0} {$pass < 6} {incr pass} {
    set split_before $split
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
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver ne "" && [string match sg13g2_buf* [[$driver getMaster] getName]]} {
            set input [[$driver findITerm A] getNet]
            for {set group 1} {$group < $groups} {incr group} {
                set members [lrange $loads [expr {$group * [llength $loads] / $groups}] [expr {($group + 1) * [llength $loads] / $groups - 1}]]
                set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_copy_$group"]
                set branch [odb::dbNet_create $block "[$net getName]_copy_$group"]
                $branch setSigType CLOCK
                [$copy findITerm A] connect $input
                [$copy findITerm X] connect $branch
                set sum_x 0
                set sum_y 0
                foreach member $members {
                    lassign $member x y iterm
                    $iterm connect $branch
                    incr sum_x $x
                    incr sum_y $y
                }
                $copy setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
                $copy setPlacementStatus PLACED
            }
            incr split
            continue
        }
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
    if {$split == $split_before} break
}
puts "clock nets split for fanout: $split"
