source [file join [file dirname [info script]] common.tcl]

# A session of its own, since extraction rewrites the routed wires in a way
# that the detailed router then rejects (DRT-1010, non-orthogonal wires).
read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)
