# The router's rule check over one box of the ECO's database (MARKER_BOX: x1 y1 x2 y2 in um),
# in a session of its own, as flow/drc_markers.tcl checks the whole block
read_db $::env(MARKER_DB)
set_thread_count $::env(ROUTE_THREADS)
set units [[ord::get_db_block] getDbUnitsPerMicron]
set box {}
foreach value $::env(MARKER_BOX) {
  lappend box [expr {round($value * $units)}]
}
if {[llength $box] != 4} {
  error "MARKER_BOX needs four coordinates: '$::env(MARKER_BOX)'"
}
drt::check_drc -box $box -output_file $::env(MARKER_OUT)
