source flow/common/open.tcl

# SCAN FLOPS
# Each flop is replaced by its scan twin, on the same nets, with its scan enable on scan_en. The scan inputs
# are stitched after the first global placement. This runs before the grid, since a swap on a database with
# a grid has crashed the tool.
set scan_enable [[$block findBTerm scan_en] getNet]

# The pin limits of the old flops go with them, and the next stage reads the SDC again for the new ones.
suppress_message STA 3470
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^sg13g2_dfrbp} $name sg13g2_sdfrbp twin]} continue
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set inst_name [$inst getName]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster $twin] $inst_name]
    foreach {pin net} $connections {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SCE] connect $scan_enable
    incr swapped
}

# REPORT
set report [open $::env(REPORTS)/scan.rpt w]
puts $report "swapped $swapped"
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
dict for {master count} $masters {
    if {[string match *sdf* $master] || [string match *dfr* $master]} { puts $report "$master $count" }
}
close $report

source flow/common/save.tcl
