# srch_top scan capture, 137.5 MHz grade: every clock at 25 MHz, scan_en low and test_mode high
set test_sdc_mode capture
source constraints/top_137p5mhz/func.sdc
