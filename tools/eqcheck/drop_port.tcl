# Drop an output port from the top of a netlist copy

lassign $argv top port source target

set channel [open $source]
set text [read $channel]
close $channel

# Find the top module's header and body
if {![regexp -indices "module\\s+\\\\?$top\\s*\\((\[^;\]*)\\)\\s*;" $text header ports]} {
  error "drop_port: no module $top in $source"
}
set body_end [string first endmodule $text [lindex $header 1]]

# Take the port out of the header
set names [lmap name [split [string range $text {*}$ports] ,] { string trim $name }]
set kept [lsearch -all -inline -not -exact $names $port]
if {[llength $kept] == [llength $names]} { error "drop_port: $top has no port $port" }
set header_text "module ${top}([join $kept {, }]);"

# Declare it as a wire instead
set body [string range $text [expr {[lindex $header 1] + 1}] [expr {$body_end - 1}]]
set count [regsub "output(\\s*\\\[\[^\]\]*\\\])?\\s+$port\\s*;" $body {wire\1 PORTNAME;} body]
if {$count != 1} { error "drop_port: no output declaration of $port in $top" }
set body [string map [list PORTNAME $port] $body]

set channel [open $target w]
puts -nonewline $channel "[string range $text 0 [expr {[lindex $header 0] - 1}]]$header_text$body[string range $text $body_end end]"
close $channel
puts "eq: $port dropped from $top in $target"
