# srch_engine timing views of the 137.5 MHz grade, ports undriven
set period 7.272
set scan 0
set test 0
set input_max 5.0
set input_min 0.3
set output_max 5.0
set output_min 0.3
set drivers 0
source constraints/engine/engine.sdc
