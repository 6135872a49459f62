# srch_top scan shift: every clock at 25 MHz, scan_en and test_mode held high
set test_sdc_mode shift
source constraints/top/func.sdc
