# srch_engine scan capture at 25 MHz: scan_en low, test_mode high
set period 40.0
set scan 0
set input_max 16.0
set input_min 0.0
set output_max 16.0
set output_min 0.0
set drivers 1
source constraints/engine/engine.sdc

# engine.sdc holds test_mode at the value of scan_en. In capture test_mode
# stays high while scan_en is low, so rst_n goes past the synchronizer to
# every clear pin as in shift, with the same 4 ns bound.
set_case_analysis 1 [get_ports test_mode]
