# setup repair on the placed netlist, ahead of legalization
estimate_parasitics -placement
repair_timing_helper -setup
