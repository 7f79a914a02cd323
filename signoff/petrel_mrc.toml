include = "signoff/petrel_mrc.limits.toml"
design = "design.json"

[files]
synth = "build/petrel_mrc/synth/petrel_mrc.v"
def = "build/petrel_mrc/final/petrel_mrc.def"
gds = "build/petrel_mrc/final/petrel_mrc.gds"

[[mode]]
name = "func"
sdc = ["constraints/petrel_mrc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/petrel_mrc_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "mrc_slice"
lef = "build/mrc_slice/views/mrc_slice.lef"
gds = "build/mrc_slice/final/mrc_slice.gds"
lib = { slow = "build/mrc_slice/views/mrc_slice_slow.lib", typical = "build/mrc_slice/views/mrc_slice_typical.lib", fast = "build/mrc_slice/views/mrc_slice_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after the first global placement"
