# HOLD MARGINS
# Hold into the SRAMs needs margin at the fast corner to pass sign-off, whose extraction
# differs from the flow's estimate. Detailed routing and sign-off's extraction took 0.03 ns
# off the estimate on global routes with the balanced tree, so repair on global routes
# keeps 0.08 ns in hand and the tree stage 0.1 ns.
set tree_hold_margin 0.1
set hold_margin 0.08
