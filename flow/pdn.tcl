# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, Metal5 straps across the SRAMs
source flow/common.tcl
load_stage 3_scan

# Supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -power VDD -ground VSS

# Core grid; its TopMetal1 straps are the block's supply pins
# Metal5 stays out of the cell area. It runs parallel to the rails, so it can't feed them, and pdngen then finds no room for the
# rails' via stacks up to TopMetal1 (PDN-0179).
define_pdn_grid -name core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $::rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::top_strap_width -spacing $::top_strap_spacing \
    -pitch $::top_strap_pitch -offset $::top_strap_offset
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM grids. A bank's VDD! shapes end 47 um from its pin edge, so the strap pitch stays well below that.
foreach master [list $::bank_master $::metric_master] {
    define_pdn_grid -name $master -macro -cells $master -halo {0 0 0 0} -grid_over_boundary
    add_pdn_stripe -grid $master -layer Metal5 -width $::bank_strap_width -spacing $::bank_strap_spacing \
        -pitch $::bank_strap_pitch -offset [expr {$::bank_strap_pitch / 4}]
    add_pdn_connect -grid $master -layers {Metal4 Metal5}
    add_pdn_connect -grid $master -layers {Metal5 TopMetal1}
}

pdngen
save_stage 4_pdn
