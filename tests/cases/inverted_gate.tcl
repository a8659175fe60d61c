# A netlist with its first two-input NAND turned into an AND: tclsh tests/cases/inverted_gate.tcl IN OUT
lassign $argv input output
set channel [open $input]
set text [read $channel]
close $channel

if {![regexp -indices {sg13g2_nand2_1\s+(\S+)\s*\([^;]*\.Y\(} $text gate name]} {
    puts stderr "inverted_gate: no sg13g2_nand2_1 in $input"
    exit 1
}
set instance [string range $text {*}$name]
set cell [string range $text {*}$gate]
regsub {^sg13g2_nand2_1} $cell sg13g2_and2_1 cell
regsub {\.Y\($} $cell {.X(} cell
set text [string replace $text {*}$gate $cell]
puts "inverted_gate: $instance is now sg13g2_and2_1"

set channel [open $output w]
puts -nonewline $channel $text
close $channel
