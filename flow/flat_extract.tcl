# DESIGN
read_db $::env(EXTRACT_DATABASE)

# PARASITICS
# The routed wires with the rules of one corner
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
extract_parasitics -ext_model_file $::env(EXTRACT_RC_RULES)
write_spef $::env(EXTRACT_SPEF)
