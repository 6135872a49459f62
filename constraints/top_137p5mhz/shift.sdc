# srch_top scan shift, 137.5 MHz grade: every clock at 25 MHz, scan_en and test_mode held high
set test_sdc_mode shift
source constraints/top_137p5mhz/func.sdc
