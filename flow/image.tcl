read_db $::env(IMAGE_DB)
set block [ord::get_db_block]
file delete -force $::env(IMAGE_PNG)

# MACROS AND CLOCK TRUNKS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}

# A trunk net is a clock net that feeds no flop or macro clock pin.
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set leaf 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && ([$master isBlock] || [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]])} {
      set leaf 1
      break
    }
  }
  if {!$leaf} {
    lappend trunk_nets [$net getName]
  }
}

# PICTURE
# Qt reads QT_FONT_DPI when the GUI starts. At 72 dpi the names fit the 8.36 um macros,
# because the GUI leaves out a name that is taller than half the width of its instance.
set ::env(QT_FONT_DPI) 72
set picture {
  # Cells, macros and names
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible true
  gui::set_display_controls "Misc/Instances/Names" color white

  # Only M6 signal wiring is drawn, most of it the ring crossing the south row. M7 stays
  # hidden because it carries other signals, and the clock trunks are highlighted instead.
  gui::set_display_controls "Layers/M6" visible true
  gui::set_display_controls "Layers/M6" color "#3a6fd8"
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Shape Types/Routing/*" visible true

  # Highlights
  foreach name $macros {
    gui::highlight_inst $name 5 ;# dark green
  }
  foreach name $trunk_nets {
    gui::highlight_net $name 1 ;# yellow
  }

  # The GUI leaves out cells smaller than a pixel, so the scale stays finer than the 0.27 um row.
  save_image -resolution 0.26 $::env(IMAGE_PNG)
}

# Saved GUI settings are not loaded, so the picture does not depend on who runs it.
gui::show $picture false false

if {![file exists $::env(IMAGE_PNG)] || [file size $::env(IMAGE_PNG)] == 0} {
  error "no image written to $::env(IMAGE_PNG)"
}
