source flow/common/open.tcl

# SUPPLIES
# Cells, partitions and SRAMs share one supply and one ground.
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# CORE GRID
# Rails on met1 and met4 straps over the top's own logic, met5 straps over
# the whole die, which carry the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $logic_strap_width -pitch $logic_strap_pitch \
    -offset $logic_strap_offset
add_pdn_stripe -grid core -layer met5 -width $die_strap_width -pitch $die_strap_pitch \
    -offset $die_strap_offset
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# MACRO GRIDS
# The met5 straps cross each partition's met4 supply pins and each SRAM's
# met4 ring, and vias join them there. The core's met4 straps stop short of
# a partition by its halo: at pdngen's own 0.32 um they broke the wide-metal
# spacing to the partition's obstruction.
define_pdn_grid -name partitions -macro -cells {^psc_engine$} -grid_over_boundary -halo $partition_grid_halo
add_pdn_connect -grid partitions -layers {met4 met5}
define_pdn_grid -name srams -macro -cells {^sky130_sram_} -grid_over_boundary
add_pdn_connect -grid srams -layers {met4 met5}

pdngen

# Every macro's supply pins must reach the grid; the check fails otherwise.
check_power_grid -net $power_net -floorplanning -error_file $::env(DB_OUT).$power_net.rpt
check_power_grid -net $ground_net -floorplanning -error_file $::env(DB_OUT).$ground_net.rpt

source flow/common/save.tcl
