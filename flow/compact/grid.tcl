# RAIL STACKS
# Each rail meets every TopMetal1 strap through a stack of 12-cut vias, which fills the
# strap's 5 um on Metal2 to Metal5 at every row. In the derivative's trials most of the
# global route's overflow stood in those strap columns, where the vertical capacity fell
# to 4 tracks a gcell, so its stacks are two cuts wide. A stack then has about 42 ohm,
# 0.7 mV at the 17 uA that a rail brings it.
set rail_stack_options {-max_columns 2}
