# ECO
# No stage sources this file yet: the ECOs come after netlist freeze. ECO
# (a) adds 20 bytes to the charged length where the charge enters the
# update stage's addend, outside the level loop. Its cells are copied from
# the resynthesized fan-in cones of the changed registers, placed in the
# update stage's free space, and routed incrementally with every other cell
# locked.
