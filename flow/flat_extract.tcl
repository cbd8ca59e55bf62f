# DESIGN
read_db $::env(EXTRACT_DATABASE)

# PARASITICS
# One corner's rules
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
extract_parasitics -ext_model_file $::env(EXTRACT_RC_RULES)
write_spef $::env(EXTRACT_SPEF)
