# srch_engine functional mode
set period 8.0
set scan 0
set test 0
set input_max 5.0
set input_min 0.3
set output_max 5.0
set output_min 0.3
set drivers 1
source constraints/engine/engine.sdc
