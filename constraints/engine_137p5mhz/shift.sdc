# srch_engine scan shift, as in the 125 MHz grade
source constraints/engine/shift.sdc
