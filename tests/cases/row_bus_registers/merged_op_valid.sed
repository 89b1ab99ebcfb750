# Rows 1 to 3 take op_valid from row 0's register, as the netlist of R111 did
# from one register elsewhere.
s/\.op_valid(\\op_valid\[[123]\]\$_DFF_P_\.Q )/.op_valid(\\op_valid[0]$_DFF_P_.Q )/
