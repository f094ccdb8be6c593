source flow/common/libraries.tcl
read_db $env(PREVIOUS)
source flow/common/constraints.tcl

# supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# grid
# Rails follow the rows on M1 and M2. M5 straps carry both nets 2.7 um apart, so each
# net repeats every 5.4 um and starts 1.35 um (VDD) and 4.05 um (VSS) from the west
# edge. The straps are the tile's supply pins, where the top lands its M6 straps.
define_pdn_grid -name tile -voltage_domains CORE -pins M5
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.486
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
pdngen

write_db $env(BUILD)/pdn.odb
write_def $env(BUILD)/pdn.def
