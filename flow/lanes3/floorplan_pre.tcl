source [file join [file dirname [info script]] plan.tcl]

# PIPE-B POWER DOMAIN
# Declared before the rows are made, so that the rows leave a gap around it and
# no cell on VDD abuts one on VDD_SW.
create_voltage_domain PIPE_B -area [list $fence_x0 $fence_y0 $fence_x1 $fence_y1]
[[ord::get_db_block] findRegion PIPE_B] setRegionType EXCLUSIVE
