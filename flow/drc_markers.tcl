# A session in which the router has run keeps its design, held nets included, so the check
# reads the written database in a session of its own.
read_db $::env(MARKER_DB)
set_thread_count $::env(ROUTE_THREADS)
drt::check_drc -output_file $::env(MARKER_OUT)
