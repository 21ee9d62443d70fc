include = "signoff/pagosa_l1d.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/pagosa_l1d.v"
def = "build/layout/7_route.def"
gds = "build/layout/8_final.gds"

[platform]
lef = [
  "build/kit/lef/asap7_tech_m7.lef",
  "build/kit/lef/asap7sc7p5t_28_L_1x_220121a.lef",
  "build/kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
]

# scan ports in functional mode, every port in shift mode
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# port environment of the interface specification
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# data macros: the bench's model, which counts enables by way for the mask run
[[macro]]
name = "fakeram_256x128"
model = ["tb/tb_inject_pkg.sv", "tb/models/fakeram_256x128_model.sv"]

# tag macros: the bench's model, which injects tag errors
[[macro]]
name = "fakeram7_256x34"
model = ["tb/tb_inject_pkg.sv", "tb/models/fakeram7_256x34_model.sv"]

# scan ports and chains are added by the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# activity of the measured window of the workload run
[power]
mode = "func"
workload = "test=workload"
from_ns = "workload_start_ns"
to_ns = "workload_end_ns"
