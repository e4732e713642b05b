# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, straps and mesh
# The M9 straps run under the bump columns, VDD at half a bump pitch from the origin and VSS a half pitch further,
# so that each bump's pad sits on a strap of its own net. The mesh runs to the die edge, where the last row of
# pads would otherwise overhang the straps' ends.
set strap_pitch $::env(TOP_STRAP_PITCH)
set mesh_pitch $::env(TOP_MESH_PITCH)
set bump_pitch $::env(TOP_BUMP_PITCH)
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing [expr {$strap_pitch / 2 - 0.544}] -pitch $strap_pitch \
    -offset $::env(TOP_STRAP_OFFSET)
set mesh_width $::env(TOP_MESH_WIDTH)
add_pdn_stripe -grid top -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch \
    -offset [expr {$mesh_pitch / 4}] -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing [expr {$bump_pitch / 2 - 1.6}] -pitch $bump_pitch \
    -offset [expr {$bump_pitch / 2}] -starts_with POWER -extend_to_boundary

# Connect the layers
# V6 cuts at the default pitch are too close for the kit's spacing rule, and so are V8 cuts.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Bank supply pads
# The M7 straps cross every M6 pad pair of the bank.
define_pdn_grid -name bank -macro -cells rlc_bank
add_pdn_connect -grid bank -layers {M6 M7} -cut_pitch {0.34 0.08}

# Register file supply pins
# Each slice's pins would cross one VSS strap of the top grid and two VDD straps. Straps of a macro grid take the
# place of the top's M7 straps over each slice: VDD where the top's stand, and VSS three times, at the top's strap
# and midway between it and each VDD strap. They join the M8 mesh above.
define_pdn_grid -name landing -macro -cells fakeregfile_128x64
add_pdn_stripe -grid landing -layer M7 -width 0.544 -nets VDD -offset $::env(TOP_LANDING_VDD_OFFSET) \
    -pitch $strap_pitch -number_of_straps 2
add_pdn_stripe -grid landing -layer M7 -width 0.544 -nets VSS -offset $::env(TOP_LANDING_VSS_OFFSET) \
    -pitch [expr {$strap_pitch / 4}] -number_of_straps 3
add_pdn_connect -grid landing -layers {M4 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid landing -layers {M7 M8}
