# srch_engine scan capture at 25 MHz: scan_en low, test_mode high
set period 40.0
set scan 0
set test 1
set input_max 16.0
set input_min 0.0
set output_max 16.0
set output_min 0.0
set drivers 1
source constraints/engine/engine.sdc
