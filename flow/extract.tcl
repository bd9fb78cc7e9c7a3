# ============================================================================
# extract.tcl : OpenRCX extraction of a routed database into a SPEF
# ============================================================================
#
# Runs in a session of its own and never writes the database: extraction
# reorders the nets' wire encodings, and a database written after it gave
# the detailed router 42 non-orthogonal wires (DRT-1010) in the eco stage.
#
#   EXTRACT_ODB=... EXTRACT_SPEF=... openroad -no_init -exit flow/extract.tcl

source [file join [file dirname [info script]] config_route.tcl]
set_thread_count $thread_count

read_db $::env(EXTRACT_ODB)

# The kit's rules hold one nominal model; sign-off extracts its corners
# itself.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
file delete $top.totCap
