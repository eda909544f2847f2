# Detailed routing step

# Route in detail on a fixed thread count, so that a rerun gives the same
# wires, and return the markers that the router left in its report
proc route_in_detail {report} {
  global min_layer max_layer
  set_thread_count $::env(LAYOUT_THREADS)
  detailed_route -bottom_routing_layer $min_layer -top_routing_layer $max_layer \
    -output_drc $report -verbose 1

  set markers 0
  if {[file exists $report]} {
    set channel [open $report]
    foreach line [split [read $channel] "\n"] {
      if {[string match -nocase "*violation type*" $line]} { incr markers }
    }
    close $channel
  }
  return $markers
}
