# Constraint check on a placed bank

# Read the placed bank with the slow-corner libraries
foreach library $::env(BANK_LIBS) { read_liberty $library }
read_db $::env(BANK_DB)

# Read one mode's constraints and look for gaps
puts "CHECK read_sdc $::env(BANK_MODE_SDC)"
read_sdc $::env(BANK_MODE_SDC)
puts "CHECK check_setup"
check_setup -verbose
puts "CHECK end"
