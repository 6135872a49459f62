# srch_top scan shift: every clock at 25 MHz, scan_en and test_mode held high
set shift_mode 1
source constraints/top/func.sdc
