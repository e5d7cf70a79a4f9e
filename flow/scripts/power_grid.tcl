# ============================================================================
# power_grid.tcl   Rails, straps, macro grids and block supply pins
# ============================================================================

source [file dirname [info script]]/load_design.tcl
read_db $results_dir/2_1_floorplan.odb

# Supply nets

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Standard cell grid
# ============================================================================

# The keep-out carries routing obstructions on every layer, and pdngen leaves
# every strap and via out of them, so the grid is cut around it.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Vias between M6 and M7 are spread to 78 nm, because pdngen's default array
# leaves 34 nm between cuts where the rule deck asks for 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# ============================================================================
# SRAM grids
# ============================================================================

# The supply pins of both masters are M4 bars across the whole macro, reached
# from M5 straps over it.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram7_128x64 fakeram_256x64} \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Every cell and macro must be on the grid before placement starts.
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage 2_2_power_grid
