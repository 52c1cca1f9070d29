# laypnr: the options that hold setup repair to the cells of failing paths.
# Without them, repair_timing before the clock tree sizes cells on paths
# that meet too (RSZ-9969). Sourced by the partition's placement stage
# through NARROW_REPAIR_SETTINGS; the stage reads narrow_setup_repair.
set narrow_setup_repair {-few_cells}
