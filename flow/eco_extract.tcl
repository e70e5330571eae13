# Granville-TRQ ECO: extraction of a saved database in a session of its own
#
# The extractor orders every net's wire again when it runs, and that
# encoding drops the wires' patch rectangles (DEF RECT), which the GDS then
# lacks: in run r15 the database saved after an in-session extraction gave
# 11 wires of the database missing from the GDS at sign-off. The ECO
# therefore saves its database and extracts a copy here, and its own
# database keeps the router's encoding.
source flow/common.tcl
read_db $::env(ECO_EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(ECO_EXTRACT_SPEF)
puts "eco_extract: wrote $::env(ECO_EXTRACT_SPEF)"
