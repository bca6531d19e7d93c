set part_dir $::env(PART_DIR)
set_thread_count $::env(THREADS)
read_db $part_dir/$::env(SPEF_DB)

# ASAP7 has one set of extraction rules, which serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_OUT)
