read_db $::env(ODB)

# NEW CELLS
# Cells of the function patch are named eco_*. Clock ECO pads are new where release 1.1 has no
# cell of their name. The session has a window, where an error would wait at the prompt, so a
# miss exits at once.
set base [odb::dbDatabase_create]
odb::read_db $base $::env(BASE)
set old [dict create]
foreach inst [[[$base getChip] getBlock] getInsts] {
    dict set old [$inst getName] 1
}

set patch [select -type Inst -name {eco_*} -highlight 0]
gui::clear_selections
set pads 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[string match clock_eco_* $name] && ![dict exists $old $name]} {
        gui::highlight_inst $name 1
        incr pads
    }
}
puts "highlighted $patch patch cells (group 0) and $pads new clock ECO pads (group 1)"
if {$patch == 0} {
    puts "ERROR no patch cell in $::env(ODB)"
    exit 1
}

# Wires and the other cells hide single cells at this size, so only macros and the highlights show.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
# Without an area the first image of a session is not drawn.
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
              [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width 1000 $::env(PICTURE)
if {![file exists $::env(PICTURE)]} {
    puts "ERROR no picture written"
    exit 1
}
exit
