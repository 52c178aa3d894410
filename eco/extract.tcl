# Extract one round of the library ECO in a session of its own
# Extraction rewrites the wires of the database that it reads and drops the detailed router's
# min-area patches. The ECO's own session therefore keeps its routed database unextracted, and each
# round's written database is extracted here, from its file, into slow.spef and fast.spef.
source [file dirname [info script]]/setup.tcl
source [file dirname [info script]]/../flow/parasitics.tcl
read_db $::env(ECO_EXTRACT_DB)
extract_corners $::env(ECO_EXTRACT_DIR)
