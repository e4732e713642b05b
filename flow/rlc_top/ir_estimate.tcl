# Static drop estimate of the top

# Read the typical views and the layout
foreach lib $::env(TOP_LIBS) { read_liberty $lib }
read_db $::env(TOP_DB)
read_sdc $::env(TOP_SDC)

# Load the banks and the register files as sign-off does
# Sign-off takes each bank's power from its own run, and a register file's Liberty power with
# power.macro_mw added; the cells' power comes from the timer's default activity here.
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "rlc_bank"} { set_pdnsim_inst_power -inst [$inst getName] -power $::env(TOP_BANK_WATTS) }
    if {$master eq "fakeregfile_128x64"} { set_pdnsim_inst_power -inst [$inst getName] -power $::env(TOP_REGFILE_WATTS) }
}

# Feed each net at the bump sources of the sign-off configuration
foreach net {VDD VSS} {
    analyze_power_grid -net $net -vsrc $::env(TOP_SOURCES)/$net.csv -voltage_file $::env(TOP_SOURCES)/$net.voltage.csv
}
