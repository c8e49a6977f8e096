read_db $::env(ODB)

# NEW CELLS
# Cells of the function patch are named eco_*, and the clock ECO names its pads clock_eco_*.
set patch [select -type Inst -name {^eco_.*} -highlight 0]
set clock [select -type Inst -name {^clock_eco_.*} -highlight 1]
puts "highlighted $patch patch cells (group 0) and $clock clock ECO cells (group 1)"
if {$patch == 0} { error "no patch cell in $::env(ODB)" }

# Signal wires hide single cells at this size.
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -width 1400 $::env(PICTURE)
exit
