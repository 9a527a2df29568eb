# ----------------------------------------------------------------
# extract.tcl
# Parasitics of a routed database, for the timing repair that follows
# ----------------------------------------------------------------

source flow/scripts/load.tcl

set database $::env(DATABASE)
set spef     $::env(SPEF)

read_physical
read_db $database

# ASAP7 has a single set of extraction rules, so one file serves the
# slow and the fast corner, as in the final stage.
define_process_corner -ext_model_index 0 typical
extract_parasitics -ext_model_file $rc_rules
write_spef $spef
