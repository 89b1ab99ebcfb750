include = "signoff/policer.limits.toml"
design = "design.json"

[vars]
row_views = "build/sketch_row/abstract"

[files]
synth = "build/policer/1_synth.v"
odb = "build/policer/6_final.odb"
gds = "build/policer/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/policer.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/policer.shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["rtl/macros/fakeram7_64x28.sv"]

[[macro]]
name = "sketch_row"
lef = "$row_views/sketch_row.lef"
lib = { slow = "$row_views/sketch_row_SS.lib", typical = "$row_views/sketch_row_TT.lib", fast = "$row_views/sketch_row_FF.lib" }

# PORT BUDGETS
# Ports that the specification leaves to the team.
[[timing.port]]
name = "s_axi_aclken"
modes = ["func"]
input_ns = [0.0, 0.20]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Functional ports in shift keep at least their functional budgets.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.32]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "s_axi_aresetn"]
modes = ["func"]
reason = "outside reset pins, synchronized in assertion and release by two flops each"

[[crossing]]
scheme = "other"
from = ["rst_n", "s_axi_aresetn"]
modes = ["shift"]
reason = "test mode passes the reset pins around their synchronizers, and the tester holds them through shift"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location after synthesis; the RTL leaves the top's scan_out low"
