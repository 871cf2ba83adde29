# Parasitics of a routed level for hand-off

# Run on one thread, so that two sessions side by side keep to two
set_thread_count 1
read_db $::env(SPEF_DB)

# Extract with the kit's rules, which must exist, because the extractor would otherwise work out rules of
# its own from the LEF
set rules $::env(SPEF_RULES)
if {![file readable $rules]} {
    error "No extraction rules at $rules"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules

# Write the same extraction once for each corner. The rules hold one model, which serves every corner.
foreach path $::env(SPEF_FILES) {
    write_spef $path
    puts "Parasitics: $path from $rules"
}
