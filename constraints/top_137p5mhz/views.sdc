# srch_top functional mode of the 137.5 MHz grade for the hand-off timing
# views, with ideal drivers in place of the functional driving cells
source constraints/top_137p5mhz/func.sdc
set_drive 0 [all_inputs]
