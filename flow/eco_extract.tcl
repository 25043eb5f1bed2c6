# Extraction of the routed design for the ECO, in a session of its own.
# extract_parasitics re-encodes the wires of the database it reads, so the
# ECO reads the routed database fresh and takes only this SPEF from here.

read_db $::env(INPUT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT_SPEF)
