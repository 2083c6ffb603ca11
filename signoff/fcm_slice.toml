# Slice partition sign-off
include = "signoff/fcm_slice.limits.toml"
design = "designs/fcm_slice.json"
patience = 4

[files]
synth = "build/fcm_slice/1_synth.v"
odb = "build/fcm_slice/final.odb"
gds = "build/fcm_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fcm_slice/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcm_slice/shift.sdc"]

# Port budgets, first version: the top's part of each station path
[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Macro model with the real pins
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after floorplan and global placement"

# Outline fixed at RTL freeze (specification, Floorplan)
[[goal]]
figure = "die_width_um"
min = 164.16
max = 164.16

[[goal]]
figure = "die_height_um"
min = 82.08
max = 82.08
