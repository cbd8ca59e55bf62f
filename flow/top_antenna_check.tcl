# LAYOUT
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ANTENNA_CHECK_DEF)

# CHECK
check_antennas -report_file $::env(ANTENNA_CHECK_REPORT)
