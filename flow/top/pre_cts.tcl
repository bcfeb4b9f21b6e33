# Before the clock tree
# The slices stay on the tree. Their views carry the routed slice's insertion delay
# (min and max_clock_tree_path on clk), and the tree builder drives each slice's clock pin
# that much earlier than the registers, so the trunk to the slices is balanced against it.
