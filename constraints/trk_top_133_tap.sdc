# TAP access runs with the core working and scan off, so the top is timed as in
# functional operation, where tck and its ports already have their budgets.
source constraints/trk_top_133_func.sdc
