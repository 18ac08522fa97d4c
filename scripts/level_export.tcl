# Netlist and placement wire estimates of one level's latest database, for flat timing

foreach lib $::env(LIBS) { read_liberty $lib }
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
write_verilog $::env(NETLIST)
estimate_parasitics -placement -spef_file $::env(SPEF)
