# srch_engine functional mode, 137.5 MHz grade. The top keeps the 5.0 ns
# of the 125 MHz grade outside each port, so the engine has 2.022 ns inside.
set period 7.272
set scan 0
set test 0
set input_max 5.0
set input_min 0.3
set output_max 5.0
set output_min 0.3
set drivers 1
source constraints/engine/engine.sdc
