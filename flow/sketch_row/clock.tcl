# CLOCK TREE
# No stage sources this file yet: the flow stops after placement. It will
# hold the row's tree settings, which the plan fixes as follows.
#
# The tree is built on M5 and above with BUFx12 LVT buffers, balanced to the
# flops behind every clock gate. The banks' clock pins are taken off the
# clock net before clock_tree_synthesis and hung on the register tree after
# it, so that the macros are not clocked ahead of the flops. Skew inside the
# row is held to 50 ps, half the 100 ps of the whole hierarchy.
#
# After the tree, clock_tree_built is set and the functional constraints are
# read again, so that the port budgets count from the mean arrival, before
# timing repair at the slow and fast corners.
