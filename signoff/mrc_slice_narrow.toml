include = "signoff/mrc_slice_narrow.limits.toml"
design = "designs/mrc_slice_narrow.json"

[files]
synth = "build/narrow/mrc_slice/synth/mrc_slice.v"
def = "build/narrow/mrc_slice/final/mrc_slice.def"
gds = "build/narrow/mrc_slice/final/mrc_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/mrc_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mrc_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# SLICE PORT BUDGETS
# Inputs come from hop registers in the channel west of the slice, and outputs go to
# hop registers in the channel east of it (derived in the design specification, Slice port budgets).
[[timing.port]]
name = ["bc_*", "rt_*", "rst_n", "slice_id*"]
modes = ["func"]
input_ns = [0.0, 0.14]

[[timing.port]]
name = ["res_*", "tap_*"]
modes = ["func"]
output_ns = [-0.025, 0.09]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"

[[allow]]
what = "unread_input"
names = ["rt_data[14]", "rt_data[15]", "rt_data[16]"]
reason = "the return bus carries 17-bit tap sums to the west end, and a slice loads only the 14-bit averaged taps from it"
