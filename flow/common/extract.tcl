set_thread_count $::env(THREADS)

# LIBRARIES AND DESIGN
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# EXTRACTION
# The first model of the kit's rules, the one sign-off takes. Cut resistances are the LEF's as read.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
