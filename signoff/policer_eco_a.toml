include = "signoff/policer_eco_common.toml"
name = "policer-eco_a"
design = "build/eco_a/design.json"
# The top is read flat with four rows: every tool gets three times its time.
patience = 3

# The rows are those of revision a. A trial may name another start with
# -D start=PATH.
[vars]
start = "build/policer/9_final.odb"
patched = "build/eco_a/src"
row = "build/eco_a/sketch_row"

[files]
synth = "build/eco_a/policer/1_synth.v"
odb = "build/eco_a/policer/9_final.odb"
gds = "build/eco_a/policer/final.gds"

# ECO
# The ECO stage edits the previous revision's routed database: pins,
# outline and the clock tree stay, and new registers join existing leaves.
[frozen]
start = "$start"
keep = ["pins", "outline", "clock_tree"]
except = ["u_exact_table.length_s5[14]", "u_exact_table.length_s6[14]"]
reason = "ECO (a) adds bit 14 of the exact table's charged length in its two registers ahead of the update, each on the clock leaf of its neighbours"

[[goal]]
figure = "cells_added"
max = 150

[[goal]]
figure = "cells_moved_percent"
value = "100 * cells_moved / placed_cells"
max = 1.0

[[mode]]
name = "func"
sdc = ["constraints/policer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/policer.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["$patched/rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["$patched/rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["$patched/rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "sketch_row"
lef = "$row/abstract/sketch_row.lef"
gds = "$row/final.gds"
lib = { slow = "$row/abstract/sketch_row_SS.lib", typical = "$row/abstract/sketch_row_TT.lib", fast = "$row/abstract/sketch_row_FF.lib" }

