# Routed layout picture for the run records. The power layers M8 and M9 are hidden, so that
# the signal and clock wiring below shows.
read_db $::env(IMAGE_DB)
set options {}
foreach layer {M8 M9 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.3 {*}$options $::env(IMAGE_PNG)
