# laypnr: setup repair that changes only the cells of the paths under the margin, a few cells at a time, each timed
# (-few_cells). Without it the repair before detailed routing also resizes all cells together and keeps that only
# where it gains, so its result hangs on that step. Sourced by flow/repair.tcl where a stage's settings set
# setup_repair_scope to failing.
set ::setup_repair_options -few_cells
