# Placement timing repair

# Repair setup at the real clock with placement parasitics
# The flow's place stage sizes only for slew and capacitance, which leaves
# weak drivers on long wires between the channels and the centre band.
estimate_parasitics -placement
repair_timing_helper -setup

# Legalize again with the padding of this session
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max
report_tns
