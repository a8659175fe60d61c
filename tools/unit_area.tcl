# SETTINGS
set reports $::env(SYNTH_REPORTS)
file mkdir $reports
set_thread_count $::env(THREADS)

# LIBRARIES
read_liberty {*}$::env(LIB_SLOW)
read_lef -tech $::env(TECH_LEF)
read_lef {*}$::env(CELL_LEFS)
set_dont_use $::env(SYNTH_DONT_USE)

# REGISTERS
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_clock_gating -off

# Every module keeps its border, so that each unit's cells can be counted. The flat netlist of the flow comes
# out a few percent smaller.
set_keep_hierarchy -all

# RTL
set boxes {}
foreach box $::env(SYNTH_BLACKBOXES) { lappend boxes -blackbox $box }
read_rtl -top $::env(SYNTH_TOP) -ignore_assertions {*}$boxes {*}$::env(SYNTH_FILES)
set grade_pin_limits 0
read_sdc -read_dir /opt/signoff $::env(SDC)

# BUILD
synthesize -effort $::env(SYNTH_EFFORT)
report_cell_usage > $reports/unit_cells.rpt
