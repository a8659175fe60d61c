# A copy of a Liberty file with one cell's limits multiplied: tclsh liberty_limit.tcl SOURCE COPY CELL FACTOR
lassign $argv source target cell factor
set input [open $source]
set output [open $target w]
set inside 0
set changed 0
while {[gets $input line] >= 0} {
    if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
        set inside [expr {$name eq $cell}]
    }
    if {$inside && [regexp {^(\s*max_capacitance\s*:\s*)([-0-9.eE+]+)(\s*;.*)$} $line -> head value tail]} {
        set line "$head[format %.6g [expr {$factor * $value}]]$tail"
        incr changed
    }
    puts $output $line
}
close $input
close $output
if {!$changed} {
    puts stderr "no max_capacitance of $cell in $source"
    exit 1
}
puts "$cell: $changed limits times $factor in $target"
