# Power grid
source flow/kit.tcl
open_database $build_dir/floorplan.odb

# Connect cell and SRAM supply pins
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^(VPWR|VPB)$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^(VGND|VNB)$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Build the core grid
# met5 belongs to the chip grid: its horizontal straps run the full width and are the block's
# supply pins, fed where the chip grid continues at the west and east edges.
define_pdn_grid -name core -voltage_domains Core -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_met4_width -pitch $strap_met4_pitch \
  -offset [expr {$strap_met4_pitch / 2.0}] -spacing [expr {$strap_met4_pitch / 2.0 - $strap_met4_width}]
add_pdn_stripe -grid core -layer met5 -width $strap_met5_width -pitch $strap_met5_pitch \
  -offset $strap_met5_offset -spacing [expr {$strap_met5_pitch / 2.0 - $strap_met5_width}] -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Strap each SRAM's met4 supply ring to the met5 straps above it
define_pdn_grid -name sram -voltage_domains Core -macro -cells $sram_masters -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# Check supplies
require_power_grid 0

write_db $build_dir/pdn.odb
