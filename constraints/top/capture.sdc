# srch_top scan capture: every clock at 25 MHz, scan_en low and test_mode high
set test_sdc_mode capture
source constraints/top/func.sdc
