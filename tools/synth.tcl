# SETTINGS
set top $::env(SYNTH_TOP)
set netlist $::env(SYNTH_NETLIST)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# LIBRARIES
# Cells come first, since the first library sets the units.
read_liberty {*}$::env(LIB_SLOW)
read_lef -tech $::env(TECH_LEF)
read_lef {*}$::env(CELL_LEFS)

# Scan flops are swapped in after the floorplan, and the clock gates are the RTL's own.
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
# Registers stay one for one with the RTL and store its values, so that the sign-off and equivalence
# checks can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# RTL
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $box }
read_rtl -top $top -ignore_assertions {*}$boxes {*}$::env(SYNTH_FILES)

# CONSTRAINTS
# The grade's pin limits need mapped cells, which synthesis has not made yet.
set grade_pin_limits 0
read_sdc -read_dir /opt/signoff $::env(SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT)
write_netlist $netlist

# REPORTS
report_results > $reports/synth_results.rpt
report_cell_usage -flat > $reports/synth_cells.rpt
report_design_area > $reports/synth_area.rpt
report_checks -path_count 20 -group_path_count 5 > $reports/synth_paths.rpt
