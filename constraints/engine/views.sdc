# srch_engine functional mode for the partition's timing views, whose ports
# the top drives with its own cells
set period 8.0
set scan 0
set test 0
set input_max 5.0
set input_min 0.3
set output_max 5.0
set output_min 0.3
set drivers 0
source constraints/engine/engine.sdc
