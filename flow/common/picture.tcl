read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_def $::env(DEF_IN)
save_image -width 1600 $::env(IMAGE)
