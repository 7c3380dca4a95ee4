# Power grid

source [file join [file dirname [info script]] setup.tcl]

# Supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
#
# The straps follow the chip grid: met4 vertical at 27.14 um and met5
# horizontal at 27.2 um, both 1.6 um wide. The met5 straps run out to the
# die edge, where the chip grid continues them and feeds this block.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM rings
#
# Each ring runs on met4 along the macro's left and right sides, where the
# met5 straps cross it. That holds in R0, MX, MY and R180 only.
define_pdn_grid -name sram -macro -cells $sram -orient {R0 MX MY R180} \
  -halo [lrepeat 4 $macro_halo] -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Supplies
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage 2_pdn
