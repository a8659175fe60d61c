proc fail {message} {
    puts stderr "netlist_edit: $message"
    exit 1
}

proc quote {name} {
    regsub -all {[][\\.$^*+?(){}|]} $name {\\&}
}

# ARGUMENTS
if {[llength $argv] < 2} { fail "usage: IN OUT \[-internal PORT\]... \[-connect INSTANCE PIN NET\]..." }
lassign $argv input output
set internal {}
set connections {}
set words [lrange $argv 2 end]
while {[llength $words]} {
    set words [lassign $words option]
    switch -- $option {
        -internal {
            set words [lassign $words port]
            lappend internal $port
        }
        -connect {
            set words [lassign $words instance pin net]
            lappend connections [list $instance $pin $net]
        }
        default { fail "unknown option $option" }
    }
}

set channel [open $input]
set text [read $channel]
close $channel

# The netlist must hold one module, so that a port name is unambiguous.
if {[regexp -all -line {^\s*module\s} $text] != 1} { fail "$input does not hold exactly one module" }

# OUTPUTS TO WIRES
# The port leaves the port list and its declaration becomes a wire, so that its drivers and readers stay.
foreach port $internal {
    if {![regexp -indices {^\s*module\s+\S+\s*\(([^;]*)\);} $text -> list]} { fail "no port list in $input" }
    lassign $list first last
    set ports [lmap name [split [string range $text $first $last] ","] { string trim $name }]
    set index [lsearch -exact $ports $port]
    if {$index < 0} { fail "no port $port in $input" }
    set ports [lreplace $ports $index $index]
    set text [string replace $text $first $last "[join $ports ",\n    "]"]

    set declaration "(?n)^(\\s*)output((?:\\s+\\\[\\d+:\\d+\\\])?\\s+[quote $port]\\s*;)"
    if {[regsub $declaration $text {\1wire\2} text] != 1} { fail "no declaration of output $port" }
}

# PIN CONNECTIONS
# The pin's old connection, a net, a bit or a concatenation, is replaced whole.
foreach connection $connections {
    lassign $connection instance pin net
    if {![regexp -indices "\\s[quote $instance]\\s*\\(" $text found]} { fail "no instance $instance" }
    set start [lindex $found 1]
    set close [string first ";" $text $start]
    set at [string first ".$pin\(" $text $start]
    if {$at < 0 || $at > $close} { fail "instance $instance has no pin $pin" }

    # The old connection ends at the parenthesis that balances the pin's own.
    set open [expr {$at + [string length ".$pin"]}]
    set depth 0
    for {set i $open} {$i < [string length $text]} {incr i} {
        switch -- [string index $text $i] {
            ( { incr depth }
            ) { if {[incr depth -1] == 0} break }
        }
    }
    set text [string replace $text $open $i "($net)"]
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
