# The router's own rule check on the routed database. It lists the
# violations that the router's count leaves out, for the route gate.
read_db $::env(ROUTE_DRC_DATABASE)
drt::check_drc -output_file $::env(ROUTE_DRC_REPORT)
