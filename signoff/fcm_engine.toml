# Engine top sign-off
include = ["signoff/fcm_engine.limits.toml", "signoff/fcm_engine.sources.toml"]
design = "design.json"
patience = 8

# Slice views: the final ones, or the placed ones in CI
[vars]
slice_views = "build/fcm_slice/views"

[files]
synth = "build/fcm_engine/1_synth.v"
odb = "build/fcm_engine/final.odb"
gds = "build/fcm_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/fcm_engine/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcm_engine/shift.sdc"]

# Scan ports in func: the west-edge budget of the core clock
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# Every port in shift: 3 ns of the 10 ns shift clock outside
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Macro model with the real pins
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# Hardened slice, placed eight times
[[macro]]
name = "fcm_slice"
lef = "$slice_views/fcm_slice.lef"
gds = "$slice_views/fcm_slice.gds"
lib = { slow = "$slice_views/fcm_slice_ss.lib", typical = "$slice_views/fcm_slice_tt.lib", fast = "$slice_views/fcm_slice_ff.lib" }

# Scan added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after floorplan and global placement"

# Outside pins
[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each reset is asserted at its pin and released through a two-flop synchronizer in its own domain; rst_n has a second one in the skid buffer, which holds rec_tvalid low from the moment rst_n is asserted"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "in shift mode test_mode takes both reset synchronizers out of the path and scan_en is free, so each reset reaches its registers' capture paths directly as a tester input; the tester changes it only between shifts, and the shift constraints bound it to one shift period with no hold check"

# Command handshake between the APB and core clocks
[[crossing]]
scheme = "synchroniser"
from = ["command_request", "command_ack", "scan_enable"]
reason = "the four-phase request and acknowledge and the scan enable bit each cross through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["command_code", "command_index", "command_data"]
reason = "held in the APB domain from the request's rise until the acknowledge returns; the core takes them only when the synchronized request starts a command"

[[crossing]]
scheme = "qualified"
from = ["response_data", "response_retry"]
reason = "held in the core domain from the acknowledge's rise until the request falls, and through a core reset, since neither has a reset and only the next command's start changes them; the APB side loads them only when the synchronized acknowledge finishes the command"

# Reserved record bits (specification, Record format)
[[allow]]
what = "constant_output"
names = ["rec_tdata[236]", "rec_tdata[237]", "rec_tdata[238]", "rec_tdata[239]", "rec_tdata[240]", "rec_tdata[241]", "rec_tdata[242]", "rec_tdata[243]", "rec_tdata[244]", "rec_tdata[245]", "rec_tdata[246]", "rec_tdata[247]", "rec_tdata[248]", "rec_tdata[249]", "rec_tdata[250]", "rec_tdata[251]", "rec_tdata[252]", "rec_tdata[253]", "rec_tdata[254]", "rec_tdata[255]"]
reason = "bits 255 to 236 of a record are reserved and driven low"

# Outline fixed at RTL freeze (specification, Floorplan)
[[goal]]
figure = "die_width_um"
min = 723.6
max = 723.6

[[goal]]
figure = "die_height_um"
min = 203.04
max = 203.04
