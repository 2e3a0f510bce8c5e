# Sourced by the views' sessions after the layout is read. The timing models are read with the sign-off command's
# tables, as sign-off reads the layout: no margin on late data and no coupling between wires.
set_signoff_aim -plain
