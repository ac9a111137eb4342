# Memory BIST runs at speed with scan off, so the lane is timed as in functional operation.
source constraints/trk_lane_133_func.sdc
