# srch_engine scan shift at 25 MHz
set period 40.0
set scan 1
set test 1
set input_max 16.0
set input_min 0.0
set output_max 16.0
set output_min 0.0
set drivers 1
source constraints/engine/engine.sdc
