# RAIL STACKS
set rail_stack_options {}
