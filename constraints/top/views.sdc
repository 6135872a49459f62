# srch_top functional mode for the hand-off timing views. The chip drives
# the ports with its own cells, so the driving cells of the functional
# constraints give way to ideal drivers, and are not counted twice.
source constraints/top/func.sdc
set_drive 0 [all_inputs]
