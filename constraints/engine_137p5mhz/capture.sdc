# srch_engine scan capture, as in the 125 MHz grade
source constraints/engine/capture.sdc
