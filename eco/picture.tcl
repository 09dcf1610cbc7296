read_db $::env(PICTURE_DB)

set pictures $::env(PICTURE_DIR)
file mkdir $pictures

# The viewer has no size until the window has been drawn once.
gui::pause 1000

# SOUTHWEST CORNER
# The west half of the south edge and the south end of the west edge, with every net hidden so that
# the cells show. The NoC R output register is highlighted, and the port buffers in a second colour.
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -type Inst -name u_noc_r.* -highlight 0
select -type Inst -name input* -highlight 1
select -type Inst -name output* -highlight 1
gui::clear_selections
save_image -area {0 0 125 62} -width 1400 $pictures/$::env(PICTURE_NAME).png
