source flow/setup.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, with the block's supply pins on its M9 straps
# The rails are doubled on M2, as in the kit's own grid. A stack from M1 alone lands on an
# M2 pad that ends 5 nm past its outer V1 cuts, which the DRC deck does not count as an end
# cap, and signal vias on the next M2 track then break the 30 nm corner spacing of V1.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 runs parallel to M8, so the mesh is reached from M5 through a stack over M6 and M7.
# The default via arrays from V6 up break the spacing rules of the kit, so their cut pitch is set.
# The stack's M6 pad lies across M6, which may be at most 640 nm wide that way, so the
# stack keeps 8 rows of cuts (8 x 78 - 46 + 2 x 11 = 600 nm) in place of the 20 that the
# 1.6 um M8 strap would take. With equal rows on V6 and V7 the M7 pad also encloses V7.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: their M4 supply pins join the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -default -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage
