partition_grid

# SRAMS
# The lane's M5 straps cross the SRAMs' M4 supply pins.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells [block_masters] -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen
partition_m6_straps 2.88
