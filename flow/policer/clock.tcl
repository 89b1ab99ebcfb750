# CLOCK TREE
# No stage sources this file yet: the flow stops after placement. It will
# hold the top's tree settings, which the plan fixes as follows.
#
# The clock enters at the southwest corner. A trunk of LVT buffers on M6
# runs east along the strip to the die's centre, and an H-tree from there
# reaches the four rows' clock pins with equal wire and the strip's clusters
# at both ends. The top balances against the latency that the rows' timing
# views give, with 50 ps of skew for the top including the rows' pin
# mismatch. Insertion stays within 595 ps on clk and 714 ps on axi_clk.
# The SRAMs' clock pins are hung on the register tree after it is built.
#
# After the tree, clock_tree_built is set and the functional constraints are
# read again, so that the port budgets count from the mean arrival.
