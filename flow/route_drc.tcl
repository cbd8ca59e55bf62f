# DESIGN
read_db $::env(ROUTE_DRC_DATABASE)

# RULE CHECK
# The router's own count leaves some violations out, so the route gate reads
# this report.
drt::check_drc -output_file $::env(ROUTE_DRC_REPORT)
