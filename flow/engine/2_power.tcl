source flow/common/open.tcl

# SUPPLIES
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# GRID
# Rails on met1 and straps on met4, which carry the supply pins. The top
# reaches them from met5.
define_pdn_grid -name core -voltage_domains CORE -pins met4
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset
add_pdn_connect -grid core -layers {met1 met4}
pdngen

source flow/common/save.tcl
