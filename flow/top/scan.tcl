source flow/common/open.tcl

# SCAN FLOPS
# Every flop of the top becomes its scan twin with scan_en on its enable. The scan inputs are stitched after
# global placement. The twin has two more pins, so the cell is made anew under the same name.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^sg13g2_dfrbp} $name sg13g2_sdfrbp twin]} continue
    set master [$db findMaster $twin]
    set cell [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend nets [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $master $cell]
    foreach {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable
    incr swapped
}

# Only the latch arrays that the settings name stay out of the chains; their write registers are in them.
set left {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(dfrbp|dl)} [[$inst getMaster] getName]]} continue
    set array 0
    foreach pattern $::env(LATCH_ARRAYS) {
        if {[string match $pattern [$inst getName]]} { set array 1 }
    }
    if {!$array} { lappend left [$inst getName] }
}
if {[llength $left]} { error "scan: registers without a scan twin: [lrange $left 0 9]" }

set report [open $::env(REPORTS)/scan.rpt w]
puts $report "scan_flops $swapped"
close $report

source flow/common/save.tcl
