# ECO
# No stage sources this file yet: the ECOs come after netlist freeze. ECO
# (a) adds 20 bytes to the charged length in the exact table's update
# stage, as in the rows. ECO (b) adds a sticky flag and an 8-bit saturating
# count of refused promotions to the register file. Its flops join an
# ungated clk leaf near the promotion buffer and an existing scan chain,
# and every other cell stays locked.
