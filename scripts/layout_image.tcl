set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACRO_NAMES) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]

# highlight groups of the viewer
set highlight {green 0 yellow 1 cyan 2 magenta 3 red 4 dark_green 5 blue 7 orange 8}

# memory colours
# Neighbouring tiles alternate between two greens, so that the three memories of a tile read as one
# even where a back-to-back pair belongs to two tiles.
set memories {}
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set name [$inst getName]
  switch -regexp -matchvar match -- $name {
    {^u_agg\.g_tile\\\[(\d+)\\\]} { set colour [expr {[lindex $match 1] % 2 ? "dark_green" : "green"}] }
    {^u_census\.u_line_} { set colour yellow }
    {^u_seam\.g_bp\\\[} { set colour blue }
    {^u_seam\.g_store\\\[} { set colour orange }
    {^u_seam\.u_prev_disp\.} { set colour magenta }
    {^u_warp\.u_delay_} { set colour cyan }
    default {
      puts "layout_image: memory $name belongs to no group"
      continue
    }
  }
  lappend memories $name $colour
}

# instances to mark, one name a line, with or without the DEF escapes
set marks {}
if {[info exists ::env(LAYOUT_MARK)] && $::env(LAYOUT_MARK) ne ""} {
  set file [open $::env(LAYOUT_MARK)]
  foreach name [split [read $file] \n] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    if {[$block findInst $name] eq "NULL"} {
      set name [string map {\[ \\\[ \] \\\]} $name]
    }
    if {[$block findInst $name] eq "NULL"} {
      error "layout_image: $name from $::env(LAYOUT_MARK) is not in the layout"
    }
    lappend marks $name
  }
  close $file
  puts "layout_image: [llength $marks] instances marked"
}

# memories in colour, cells as faint outlines on a grey ground, no wires
set draw {
  gui::set_display_controls "Misc/Background" color "#b4b4b4"
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  foreach {name colour} $memories {
    gui::highlight_inst $name [dict get $highlight $colour]
  }
  foreach name $marks {
    gui::highlight_inst $name [dict get $highlight red]
  }

  set die [$block getDieArea]
  set left [ord::dbu_to_microns [$die xMin]]
  set bottom [ord::dbu_to_microns [$die yMin]]
  set right [ord::dbu_to_microns [$die xMax]]
  set top [ord::dbu_to_microns [$die yMax]]

  # The viewer's own scale bar is not drawn into saved images, so a 50 um ruler below the die stands in.
  gui::set_display_controls "Rulers" visible true
  gui::set_display_controls "Rulers" color white
  gui::add_ruler $left [expr {$bottom - 6}] [expr {$left + 50}] [expr {$bottom - 6}]

  set margin 10
  set area [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]]
  save_image -area $area -width $::env(LAYOUT_WIDTH) $::env(LAYOUT_PNG)
}
gui::show $draw false
