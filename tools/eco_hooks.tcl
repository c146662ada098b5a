# The router's own ECO commands, which the ECO stage calls through these procs.

# an incremental session of placement and global routing, opened ahead of the edits
proc eco_open_session {} {
  follow_edits
}

# Registers, memories and ports take the signals of the new netlist. Cells that still serve stay
# where they are routed, and new ones are put near their nets.
proc eco_take_netlist {file} {
  update_netlist $file
}

# places the changed cells legally and routes the changed nets on global routes
proc eco_place_and_route {} {
  follow_edits
}

# Setup repair in steps of a few cells on failing paths, and hold repair at the ends that miss
# the margin alone, so that the rest of the routed block keeps its cells.
proc eco_repair_setup {margin} {
  repair_timing -setup -setup_margin $margin -few_cells
}

proc eco_repair_hold {margin} {
  repair_timing -hold -hold_margin $margin -hold_missed_only
}
