# Rule check of a spliced ECO database

# Check in a session of its own
# The router keeps its own copy of the design from its first use in a
# session, so a check in the ECO session after the placement check saw
# the changed nets' old wires.
read_db $::env(ECO_CHECK_ODB)
drt::check_drc -box $::env(ECO_CHECK_BOX) -output_file $::env(ECO_CHECK_REPORT) -marker_name ECO_CHECK
puts "eco_check: checked $::env(ECO_CHECK_BOX)"
