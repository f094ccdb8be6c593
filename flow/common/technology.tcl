read_lef $env(TECH_LEF)
foreach lef $env(CELL_LEFS) { read_lef $lef }
