# Bank power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps
# The M6 supply pads are drawn after the grid (pads.tcl), since they are single tracks.
define_pdn_grid -name bank -voltage_domains CORE
add_pdn_stripe -grid bank -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid bank -layer M5 -width $::env(BANK_STRAP_WIDTH) -spacing $::env(BANK_STRAP_SPACING) \
    -pitch $::env(BANK_STRAP_PITCH) -offset $::env(BANK_STRAP_OFFSET)
add_pdn_connect -grid bank -layers {M1 M2}
add_pdn_connect -grid bank -layers {M2 M5}

# SRAM supply pins
# The M5 straps run over the SRAMs and take their M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_128x64} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}
