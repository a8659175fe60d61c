# A netlist in which the middle scan flop, in the file's order, takes a constant as its scan input, so one
# chain is cut: tclsh tests/cases/broken_chain.tcl IN OUT
lassign $argv input output
set channel [open $input]
set text [read $channel]
close $channel

set links [regexp -all -inline -indices {\.SCD\(([^()]+)\)} $text]
set inner {}
foreach {link net} $links {
    if {![string match {scan_in*} [string range $text {*}$net]]} { lappend inner $link }
}
if {![llength $inner]} {
    puts stderr "broken_chain: no scan link between flops in $input"
    exit 1
}
set link [lindex $inner [expr {[llength $inner] / 2}]]
set flop [lindex [regexp -inline {(\S+)\s*\([^;]*$} [string range $text 0 [lindex $link 0]]] 1]
puts "broken_chain: $flop takes 1'b0 instead of [string range $text {*}$link]"
set text [string replace $text {*}$link {.SCD(1'b0)}]

set channel [open $output w]
puts -nonewline $channel $text
close $channel
