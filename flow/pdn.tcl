# ------------------------------------------------------------------
# pdn.tcl    Power grid, Metal1 rails to TopMetal1 pins
# ------------------------------------------------------------------

set out_dir $::env(OUT_DIR)
source [file dirname [info script]]/corners.tcl
read_db $out_dir/floorplan.odb

# ------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------

# The vertical TopMetal1 straps are the block's supply pins, fed from
# the chip above. TopMetal2 stays free for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 100.8 -offset 25.2
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ------------------------------------------------------------------
# Macro grid
# ------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4, VDD! in the part next to
# the signal pins and VDDARRAY! in the rest. Metal5 straps every 20 um
# cross both parts in either orientation and meet the TopMetal1 straps.
define_pdn_grid -name macros -macro -cells RM_IHPSG13_2P_256x32_c2_bm_bist \
    -voltage_domains CORE -grid_over_boundary -halo {0 0 0 0}
add_pdn_stripe -grid macros -layer Metal5 -width 2.0 -pitch 20.0 -offset 5.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

write_db $out_dir/pdn.odb
