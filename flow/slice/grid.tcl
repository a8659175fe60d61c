source flow/common/open.tcl

# SUPPLY NETS
# The banks' periphery supply (VDD!) and array supply (VDDARRAY!) are both on VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1 and vertical straps on TopMetal1, which carry the block pins. Metal5 is horizontal like the
# rails, so straps there would meet no rail, and the band keeps it for signals.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(STRAP_TM1_WIDTH) -pitch $::env(STRAP_TM1_PITCH) \
    -offset [expr {$::env(STRAP_TM1_PITCH) / 4}]
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# BANK GRID
# The banks' supply pins run upright on Metal4, which the core grid does not reach. Denser Metal5 straps
# cross them, so that the periphery's VDD! in the 39 um next to the pin edge gets straps of its own.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
    -halo {0 0 0 0}
add_pdn_stripe -grid banks -layer Metal5 -width $::env(BANK_STRAP_WIDTH) -pitch $::env(BANK_STRAP_PITCH) \
    -offset [expr {$::env(BANK_STRAP_PITCH) / 4}]
add_pdn_connect -grid banks -layers {Metal4 Metal5}
add_pdn_connect -grid banks -layers {Metal5 TopMetal1}

pdngen

# REPORT
set report [open $::env(REPORTS)/grid.rpt w]
foreach net {VDD VSS} {
    set wires [[$block findNet $net] getSWires]
    set count 0
    foreach wire $wires { incr count [llength [$wire getWires]] }
    puts $report "$net special shapes $count"
}
close $report
check_power_grid -net VDD
check_power_grid -net VSS

source flow/common/save.tcl
