# MXU tile, one of the four hardened copies in the cluster

include = "signoff/mxu_tile.limits.toml"
design = "designs/mxu_tile.json"

[files]
synth = "build/flow/mxu_tile/1_synth.v"
def = "build/flow/mxu_tile/9_eco.def"
gds = "build/flow/mxu_tile/9_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/mxu_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_tile_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mxu_tile_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mxu_tile_mbist.sdc"]

# Tile ports face flops of the cluster, so each side of the boundary takes half of the period
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[macro]]
name = "fakeram_256x64"

# Scan flops and chains are added after the floorplan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the router's database gets scan flops after the floorplan and chains after the first placement"

# Scale entries are counted modulo 64, so the 64 of a full store reads as 0 and the top bit is never needed
[[allow]]
what = "unread_input"
names = ["job_entries[6]"]
reason = "the scale pointers count entries modulo 64, where 64 entries and 0 entries give the same pointer"

# Hand-off views equal to those of this build
[[rebuilt]]
committed = "views/mxu_tile/*.lef"
built = "build/flow/mxu_tile/handoff/*.lef"

[[rebuilt]]
committed = "views/mxu_tile/*.lib"
built = "build/flow/mxu_tile/handoff/*.lib"

