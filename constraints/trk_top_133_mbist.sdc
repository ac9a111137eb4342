# Memory BIST runs at speed with scan off and every clock and port in use, so the top is
# timed as in functional operation.
source constraints/trk_top_133_func.sdc
