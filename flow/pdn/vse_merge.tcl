partition_grid
pdngen
partition_m6_straps 2.88
