source flow/settings.tcl
source flow/open.tcl

# the database of the held and the newly routed wires together
read_physical_libraries
read_def $::env(ECO_JOIN_DEF)
write_db $::env(ECO_OUT)
