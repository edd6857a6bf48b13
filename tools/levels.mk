# Timer and stage writers for the checks across the levels

# Time the flat block in laypnr, which reads the four copies' parasitics in
# under a minute a session. sta stops in flat_timing.tcl on a port among the
# unannotated drivers (Error 100, unsupported object type Port), after seven
# minutes of loading, so it is no stand-in here.
LEVELS_TIMER = laypnr -threads 4 -exit

# Write the netlist and the estimated parasitics of a layout stage
# (STAGE_DB, STAGE_NETLIST, STAGE_SPEF, PLATFORM_DIR)
LEVELS_STAGE_NETLIST    = laypnr -exit tools/write_stage_netlist.tcl
LEVELS_STAGE_PARASITICS = laypnr -threads 4 -exit tools/write_stage_parasitics.tcl

# Solve the flat block's supply grid in OpenROAD, the engine of sign-off's own
# IR step. laypnr's solver spreads an SRAM's current over the SRAM's pin nodes
# and reads the lowest of them: on the partition's run 17 inputs it read 2.34%
# at an SRAM where sign-off's engine reads 0.74%.
LEVELS_IR_SOLVER = openroad -no_splash -no_init -threads 4 -exit
