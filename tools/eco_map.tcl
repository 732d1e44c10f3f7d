# SETTINGS
set_thread_count $::env(THREADS)

# LIBRARIES
# Only the spare cells' types may be used, so the cone maps onto spares alone.
read_liberty {*}$::env(LIB_SS)
set_dont_use *
unset_dont_use $::env(SPARE_TYPES)
set_port_buffer -none

# DESIGN
# The cut ports' input delays are the base's arrivals, so the mapping puts
# the late cuts nearest the registers.
read_rtl -top eco_cone $::env(CONE)
read_sdc $::env(MAP_SDC)

# BUILD
synthesize -goal speed -effort high

# RESULTS
write_netlist -noattr $::env(MAPPED)
report_cell_usage
