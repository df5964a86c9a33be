# MXU cluster top level, with the four tiles as hardened blocks

include = "signoff/mxu_cluster.limits.toml"
design = "design.json"
# The cluster reads four routed tiles: every tool gets twice its time-out
patience = 2

[vars]
tile_views = "build/flow/mxu_tile/final_views"

[files]
synth = "build/flow/mxu_cluster/1_synth.v"
def = "build/flow/mxu_cluster/9_eco.def"
gds = "build/flow/mxu_cluster/9_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/mxu_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mxu_cluster_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/mxu_cluster_capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mxu_cluster_mbist.sdc"]

# While shifting, the streams and the pass-through bus keep the budgets of the functional modes
[[timing.port]]
name = "ld_*"
modes = ["shift"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "pt_*"
modes = ["shift"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]

# The chains move only while shifting, so at speed the scan ports keep a tenth of the period outside
[[timing.port]]
name = "scan_*"
modes = ["func", "capture", "mbist"]
input_pct = [0.0, 10.0]
output_pct = [0.0, 10.0]

[[macro]]
name = "fakeram_256x64"

# The routed tile's views; an early run on the placed cluster takes the placed tile's with
# -D tile_views=build/flow/mxu_tile/views
[[macro]]
name = "mxu_tile"
lef = "$tile_views/mxu_tile.lef"
gds = "build/flow/mxu_tile/9_eco.gds"
lib = { slow = "$tile_views/mxu_tile_SS.lib", typical = "$tile_views/mxu_tile_TT.lib", fast = "$tile_views/mxu_tile_FF.lib" }

# Scan flops, chains and lockup latches are added after the floorplan
[[inserted]]
hold = { scan_en = 0, "u_tile*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the router's database gets scan flops after the floorplan, and chains with lockup latches after the first placement"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no register holds more than 25 bits, so APB write data bits 31 to 25 are not stored"

[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "lockup latches where a chain passes from one clock tree to another"

# APB bridge: four-phase level handshake, each level through a two-flop synchronizer
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_bridge.request*", "u_regs.u_bridge.acknowledge*"]
modes = ["func", "capture", "mbist"]
reason = "request and acknowledge levels of the APB bridge"

# The held access and the reply stay still while the handshake level that enables their capture passes its synchronizer
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bridge.held_*", "u_regs.u_bridge.reply_*"]
modes = ["func", "capture", "mbist"]
reason = "APB access and reply words, captured under the synchronized request and acknowledge"

# The captured done also takes the controller's done gated by the core reset, so that it falls a clk
# cycle before any fail flag clears; its path to the capture flop is bounded to one clk period
[[crossing]]
scheme = "other"
from = ["u_mbist.done*", "u_rst.core_rst_n*"]
to = ["u_tap.dr_shift*"]
modes = ["func", "capture", "mbist"]
reason = "MBIST done gated by the core reset into the TAP capture, which may resolve either way in the cycle it falls; a capture that reads it high still reads the run's fail flags, because they clear a clk cycle later and the path is bounded to one clk period"

# TAP and MBIST controller: start level and its acknowledge, done and running through synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start_req*", "u_mbist.start_ack*", "u_mbist.done*", "u_mbist.running*"]
modes = ["func", "capture", "mbist"]
reason = "MBIST start handshake and status levels between tck and clk"

# Fail flags are sticky and change only at a run's start, when done is low, and at a core reset, which
# lowers the captured done a clk cycle before them; the TAP reports them under the synchronized done
[[crossing]]
scheme = "static"
from = ["u_*.mbist_fail*", "tile_fail_landed*"]
modes = ["func", "capture", "mbist"]
reason = "sticky MBIST fail flags, read through the TAP after the synchronized done"

# Core and APB resets enter through two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "capture", "mbist"]
reason = "asynchronous resets at the cluster pins"

# The TAP reset clears the TAP directly, as IEEE 1149.1 allows; tck does not run while it rises
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "asynchronous TAP reset, released with tck stopped"

# Hand-off views equal to those of this build
[[rebuilt]]
committed = "views/mxu_cluster/*.lef"
built = "build/flow/mxu_cluster/handoff/*.lef"

[[rebuilt]]
committed = "views/mxu_cluster/*.lib"
built = "build/flow/mxu_cluster/handoff/*.lib"


# Bumps on M9 at 50 um pitch, VDD and VSS 25 um apart in x and y. Each bump is a 16 um pad that feeds
# the straps under it, at three points along each strap (scripts/bumps.py writes this list).
[power]
sources.VDD = [
    # bump at 36.7, 37.5
    ["M9", 30.7, 31.5], ["M9", 30.7, 37.5], ["M9", 30.7, 43.5], ["M9", 34.7, 31.5], ["M9", 34.7, 37.5], ["M9", 34.7, 43.5],
    ["M9", 38.7, 31.5], ["M9", 38.7, 37.5], ["M9", 38.7, 43.5], ["M9", 42.7, 31.5], ["M9", 42.7, 37.5], ["M9", 42.7, 43.5],
    # bump at 36.7, 87.5
    ["M9", 30.7, 81.5], ["M9", 30.7, 87.5], ["M9", 30.7, 93.5], ["M9", 34.7, 81.5], ["M9", 34.7, 87.5], ["M9", 34.7, 93.5],
    ["M9", 38.7, 81.5], ["M9", 38.7, 87.5], ["M9", 38.7, 93.5], ["M9", 42.7, 81.5], ["M9", 42.7, 87.5], ["M9", 42.7, 93.5],
    # bump at 36.7, 137.5
    ["M9", 30.7, 131.5], ["M9", 30.7, 137.5], ["M9", 30.7, 143.5], ["M9", 34.7, 131.5], ["M9", 34.7, 137.5], ["M9", 34.7, 143.5],
    ["M9", 38.7, 131.5], ["M9", 38.7, 137.5], ["M9", 38.7, 143.5], ["M9", 42.7, 131.5], ["M9", 42.7, 137.5], ["M9", 42.7, 143.5],
    # bump at 36.7, 187.5
    ["M9", 30.7, 181.5], ["M9", 30.7, 187.5], ["M9", 30.7, 193.5], ["M9", 34.7, 181.5], ["M9", 34.7, 187.5], ["M9", 34.7, 193.5],
    ["M9", 38.7, 181.5], ["M9", 38.7, 187.5], ["M9", 38.7, 193.5], ["M9", 42.7, 181.5], ["M9", 42.7, 187.5], ["M9", 42.7, 193.5],
    # bump at 36.7, 237.5
    ["M9", 30.7, 231.5], ["M9", 30.7, 237.5], ["M9", 30.7, 243.5], ["M9", 34.7, 231.5], ["M9", 34.7, 237.5], ["M9", 34.7, 243.5],
    ["M9", 38.7, 231.5], ["M9", 38.7, 237.5], ["M9", 38.7, 243.5], ["M9", 42.7, 231.5], ["M9", 42.7, 237.5], ["M9", 42.7, 243.5],
    # bump at 36.7, 287.5
    ["M9", 30.7, 281.5], ["M9", 30.7, 287.5], ["M9", 30.7, 293.5], ["M9", 34.7, 281.5], ["M9", 34.7, 287.5], ["M9", 34.7, 293.5],
    ["M9", 38.7, 281.5], ["M9", 38.7, 287.5], ["M9", 38.7, 293.5], ["M9", 42.7, 281.5], ["M9", 42.7, 287.5], ["M9", 42.7, 293.5],
    # bump at 36.7, 337.5
    ["M9", 30.7, 331.5], ["M9", 30.7, 337.5], ["M9", 30.7, 343.5], ["M9", 34.7, 331.5], ["M9", 34.7, 337.5], ["M9", 34.7, 343.5],
    ["M9", 38.7, 331.5], ["M9", 38.7, 337.5], ["M9", 38.7, 343.5], ["M9", 42.7, 331.5], ["M9", 42.7, 337.5], ["M9", 42.7, 343.5],
    # bump at 86.7, 37.5
    ["M9", 80.7, 31.5], ["M9", 80.7, 37.5], ["M9", 80.7, 43.5], ["M9", 84.7, 31.5], ["M9", 84.7, 37.5], ["M9", 84.7, 43.5],
    ["M9", 88.7, 31.5], ["M9", 88.7, 37.5], ["M9", 88.7, 43.5], ["M9", 92.7, 31.5], ["M9", 92.7, 37.5], ["M9", 92.7, 43.5],
    # bump at 86.7, 87.5
    ["M9", 80.7, 81.5], ["M9", 80.7, 87.5], ["M9", 80.7, 93.5], ["M9", 84.7, 81.5], ["M9", 84.7, 87.5], ["M9", 84.7, 93.5],
    ["M9", 88.7, 81.5], ["M9", 88.7, 87.5], ["M9", 88.7, 93.5], ["M9", 92.7, 81.5], ["M9", 92.7, 87.5], ["M9", 92.7, 93.5],
    # bump at 86.7, 137.5
    ["M9", 80.7, 131.5], ["M9", 80.7, 137.5], ["M9", 80.7, 143.5], ["M9", 84.7, 131.5], ["M9", 84.7, 137.5], ["M9", 84.7, 143.5],
    ["M9", 88.7, 131.5], ["M9", 88.7, 137.5], ["M9", 88.7, 143.5], ["M9", 92.7, 131.5], ["M9", 92.7, 137.5], ["M9", 92.7, 143.5],
    # bump at 86.7, 187.5
    ["M9", 80.7, 181.5], ["M9", 80.7, 187.5], ["M9", 80.7, 193.5], ["M9", 84.7, 181.5], ["M9", 84.7, 187.5], ["M9", 84.7, 193.5],
    ["M9", 88.7, 181.5], ["M9", 88.7, 187.5], ["M9", 88.7, 193.5], ["M9", 92.7, 181.5], ["M9", 92.7, 187.5], ["M9", 92.7, 193.5],
    # bump at 86.7, 237.5
    ["M9", 80.7, 231.5], ["M9", 80.7, 237.5], ["M9", 80.7, 243.5], ["M9", 84.7, 231.5], ["M9", 84.7, 237.5], ["M9", 84.7, 243.5],
    ["M9", 88.7, 231.5], ["M9", 88.7, 237.5], ["M9", 88.7, 243.5], ["M9", 92.7, 231.5], ["M9", 92.7, 237.5], ["M9", 92.7, 243.5],
    # bump at 86.7, 287.5
    ["M9", 80.7, 281.5], ["M9", 80.7, 287.5], ["M9", 80.7, 293.5], ["M9", 84.7, 281.5], ["M9", 84.7, 287.5], ["M9", 84.7, 293.5],
    ["M9", 88.7, 281.5], ["M9", 88.7, 287.5], ["M9", 88.7, 293.5], ["M9", 92.7, 281.5], ["M9", 92.7, 287.5], ["M9", 92.7, 293.5],
    # bump at 86.7, 337.5
    ["M9", 80.7, 331.5], ["M9", 80.7, 337.5], ["M9", 80.7, 343.5], ["M9", 84.7, 331.5], ["M9", 84.7, 337.5], ["M9", 84.7, 343.5],
    ["M9", 88.7, 331.5], ["M9", 88.7, 337.5], ["M9", 88.7, 343.5], ["M9", 92.7, 331.5], ["M9", 92.7, 337.5], ["M9", 92.7, 343.5],
    # bump at 136.7, 37.5
    ["M9", 130.7, 31.5], ["M9", 130.7, 37.5], ["M9", 130.7, 43.5], ["M9", 134.7, 31.5], ["M9", 134.7, 37.5], ["M9", 134.7, 43.5],
    ["M9", 138.7, 31.5], ["M9", 138.7, 37.5], ["M9", 138.7, 43.5], ["M9", 142.7, 31.5], ["M9", 142.7, 37.5], ["M9", 142.7, 43.5],
    # bump at 136.7, 87.5
    ["M9", 130.7, 81.5], ["M9", 130.7, 87.5], ["M9", 130.7, 93.5], ["M9", 134.7, 81.5], ["M9", 134.7, 87.5], ["M9", 134.7, 93.5],
    ["M9", 138.7, 81.5], ["M9", 138.7, 87.5], ["M9", 138.7, 93.5], ["M9", 142.7, 81.5], ["M9", 142.7, 87.5], ["M9", 142.7, 93.5],
    # bump at 136.7, 137.5
    ["M9", 130.7, 131.5], ["M9", 130.7, 137.5], ["M9", 130.7, 143.5], ["M9", 134.7, 131.5], ["M9", 134.7, 137.5], ["M9", 134.7, 143.5],
    ["M9", 138.7, 131.5], ["M9", 138.7, 137.5], ["M9", 138.7, 143.5], ["M9", 142.7, 131.5], ["M9", 142.7, 137.5], ["M9", 142.7, 143.5],
    # bump at 136.7, 187.5
    ["M9", 130.7, 181.5], ["M9", 130.7, 187.5], ["M9", 130.7, 193.5], ["M9", 134.7, 181.5], ["M9", 134.7, 187.5], ["M9", 134.7, 193.5],
    ["M9", 138.7, 181.5], ["M9", 138.7, 187.5], ["M9", 138.7, 193.5], ["M9", 142.7, 181.5], ["M9", 142.7, 187.5], ["M9", 142.7, 193.5],
    # bump at 136.7, 237.5
    ["M9", 130.7, 231.5], ["M9", 130.7, 237.5], ["M9", 130.7, 243.5], ["M9", 134.7, 231.5], ["M9", 134.7, 237.5], ["M9", 134.7, 243.5],
    ["M9", 138.7, 231.5], ["M9", 138.7, 237.5], ["M9", 138.7, 243.5], ["M9", 142.7, 231.5], ["M9", 142.7, 237.5], ["M9", 142.7, 243.5],
    # bump at 136.7, 287.5
    ["M9", 130.7, 281.5], ["M9", 130.7, 287.5], ["M9", 130.7, 293.5], ["M9", 134.7, 281.5], ["M9", 134.7, 287.5], ["M9", 134.7, 293.5],
    ["M9", 138.7, 281.5], ["M9", 138.7, 287.5], ["M9", 138.7, 293.5], ["M9", 142.7, 281.5], ["M9", 142.7, 287.5], ["M9", 142.7, 293.5],
    # bump at 136.7, 337.5
    ["M9", 130.7, 331.5], ["M9", 130.7, 337.5], ["M9", 130.7, 343.5], ["M9", 134.7, 331.5], ["M9", 134.7, 337.5], ["M9", 134.7, 343.5],
    ["M9", 138.7, 331.5], ["M9", 138.7, 337.5], ["M9", 138.7, 343.5], ["M9", 142.7, 331.5], ["M9", 142.7, 337.5], ["M9", 142.7, 343.5],
    # bump at 186.7, 37.5
    ["M9", 180.7, 31.5], ["M9", 180.7, 37.5], ["M9", 180.7, 43.5], ["M9", 184.7, 31.5], ["M9", 184.7, 37.5], ["M9", 184.7, 43.5],
    ["M9", 188.7, 31.5], ["M9", 188.7, 37.5], ["M9", 188.7, 43.5], ["M9", 192.7, 31.5], ["M9", 192.7, 37.5], ["M9", 192.7, 43.5],
    # bump at 186.7, 87.5
    ["M9", 180.7, 81.5], ["M9", 180.7, 87.5], ["M9", 180.7, 93.5], ["M9", 184.7, 81.5], ["M9", 184.7, 87.5], ["M9", 184.7, 93.5],
    ["M9", 188.7, 81.5], ["M9", 188.7, 87.5], ["M9", 188.7, 93.5], ["M9", 192.7, 81.5], ["M9", 192.7, 87.5], ["M9", 192.7, 93.5],
    # bump at 186.7, 137.5
    ["M9", 180.7, 131.5], ["M9", 180.7, 137.5], ["M9", 180.7, 143.5], ["M9", 184.7, 131.5], ["M9", 184.7, 137.5], ["M9", 184.7, 143.5],
    ["M9", 188.7, 131.5], ["M9", 188.7, 137.5], ["M9", 188.7, 143.5], ["M9", 192.7, 131.5], ["M9", 192.7, 137.5], ["M9", 192.7, 143.5],
    # bump at 186.7, 187.5
    ["M9", 180.7, 181.5], ["M9", 180.7, 187.5], ["M9", 180.7, 193.5], ["M9", 184.7, 181.5], ["M9", 184.7, 187.5], ["M9", 184.7, 193.5],
    ["M9", 188.7, 181.5], ["M9", 188.7, 187.5], ["M9", 188.7, 193.5], ["M9", 192.7, 181.5], ["M9", 192.7, 187.5], ["M9", 192.7, 193.5],
    # bump at 186.7, 237.5
    ["M9", 180.7, 231.5], ["M9", 180.7, 237.5], ["M9", 180.7, 243.5], ["M9", 184.7, 231.5], ["M9", 184.7, 237.5], ["M9", 184.7, 243.5],
    ["M9", 188.7, 231.5], ["M9", 188.7, 237.5], ["M9", 188.7, 243.5], ["M9", 192.7, 231.5], ["M9", 192.7, 237.5], ["M9", 192.7, 243.5],
    # bump at 186.7, 287.5
    ["M9", 180.7, 281.5], ["M9", 180.7, 287.5], ["M9", 180.7, 293.5], ["M9", 184.7, 281.5], ["M9", 184.7, 287.5], ["M9", 184.7, 293.5],
    ["M9", 188.7, 281.5], ["M9", 188.7, 287.5], ["M9", 188.7, 293.5], ["M9", 192.7, 281.5], ["M9", 192.7, 287.5], ["M9", 192.7, 293.5],
    # bump at 186.7, 337.5
    ["M9", 180.7, 331.5], ["M9", 180.7, 337.5], ["M9", 180.7, 343.5], ["M9", 184.7, 331.5], ["M9", 184.7, 337.5], ["M9", 184.7, 343.5],
    ["M9", 188.7, 331.5], ["M9", 188.7, 337.5], ["M9", 188.7, 343.5], ["M9", 192.7, 331.5], ["M9", 192.7, 337.5], ["M9", 192.7, 343.5],
    # bump at 236.7, 37.5
    ["M9", 230.7, 31.5], ["M9", 230.7, 37.5], ["M9", 230.7, 43.5], ["M9", 234.7, 31.5], ["M9", 234.7, 37.5], ["M9", 234.7, 43.5],
    ["M9", 238.7, 31.5], ["M9", 238.7, 37.5], ["M9", 238.7, 43.5], ["M9", 242.7, 31.5], ["M9", 242.7, 37.5], ["M9", 242.7, 43.5],
    # bump at 236.7, 87.5
    ["M9", 230.7, 81.5], ["M9", 230.7, 87.5], ["M9", 230.7, 93.5], ["M9", 234.7, 81.5], ["M9", 234.7, 87.5], ["M9", 234.7, 93.5],
    ["M9", 238.7, 81.5], ["M9", 238.7, 87.5], ["M9", 238.7, 93.5], ["M9", 242.7, 81.5], ["M9", 242.7, 87.5], ["M9", 242.7, 93.5],
    # bump at 236.7, 137.5
    ["M9", 230.7, 131.5], ["M9", 230.7, 137.5], ["M9", 230.7, 143.5], ["M9", 234.7, 131.5], ["M9", 234.7, 137.5], ["M9", 234.7, 143.5],
    ["M9", 238.7, 131.5], ["M9", 238.7, 137.5], ["M9", 238.7, 143.5], ["M9", 242.7, 131.5], ["M9", 242.7, 137.5], ["M9", 242.7, 143.5],
    # bump at 236.7, 187.5
    ["M9", 230.7, 181.5], ["M9", 230.7, 187.5], ["M9", 230.7, 193.5], ["M9", 234.7, 181.5], ["M9", 234.7, 187.5], ["M9", 234.7, 193.5],
    ["M9", 238.7, 181.5], ["M9", 238.7, 187.5], ["M9", 238.7, 193.5], ["M9", 242.7, 181.5], ["M9", 242.7, 187.5], ["M9", 242.7, 193.5],
    # bump at 236.7, 237.5
    ["M9", 230.7, 231.5], ["M9", 230.7, 237.5], ["M9", 230.7, 243.5], ["M9", 234.7, 231.5], ["M9", 234.7, 237.5], ["M9", 234.7, 243.5],
    ["M9", 238.7, 231.5], ["M9", 238.7, 237.5], ["M9", 238.7, 243.5], ["M9", 242.7, 231.5], ["M9", 242.7, 237.5], ["M9", 242.7, 243.5],
    # bump at 236.7, 287.5
    ["M9", 230.7, 281.5], ["M9", 230.7, 287.5], ["M9", 230.7, 293.5], ["M9", 234.7, 281.5], ["M9", 234.7, 287.5], ["M9", 234.7, 293.5],
    ["M9", 238.7, 281.5], ["M9", 238.7, 287.5], ["M9", 238.7, 293.5], ["M9", 242.7, 281.5], ["M9", 242.7, 287.5], ["M9", 242.7, 293.5],
    # bump at 236.7, 337.5
    ["M9", 230.7, 331.5], ["M9", 230.7, 337.5], ["M9", 230.7, 343.5], ["M9", 234.7, 331.5], ["M9", 234.7, 337.5], ["M9", 234.7, 343.5],
    ["M9", 238.7, 331.5], ["M9", 238.7, 337.5], ["M9", 238.7, 343.5], ["M9", 242.7, 331.5], ["M9", 242.7, 337.5], ["M9", 242.7, 343.5],
    # bump at 286.7, 37.5
    ["M9", 280.7, 31.5], ["M9", 280.7, 37.5], ["M9", 280.7, 43.5], ["M9", 284.7, 31.5], ["M9", 284.7, 37.5], ["M9", 284.7, 43.5],
    ["M9", 288.7, 31.5], ["M9", 288.7, 37.5], ["M9", 288.7, 43.5], ["M9", 292.7, 31.5], ["M9", 292.7, 37.5], ["M9", 292.7, 43.5],
    # bump at 286.7, 87.5
    ["M9", 280.7, 81.5], ["M9", 280.7, 87.5], ["M9", 280.7, 93.5], ["M9", 284.7, 81.5], ["M9", 284.7, 87.5], ["M9", 284.7, 93.5],
    ["M9", 288.7, 81.5], ["M9", 288.7, 87.5], ["M9", 288.7, 93.5], ["M9", 292.7, 81.5], ["M9", 292.7, 87.5], ["M9", 292.7, 93.5],
    # bump at 286.7, 137.5
    ["M9", 280.7, 131.5], ["M9", 280.7, 137.5], ["M9", 280.7, 143.5], ["M9", 284.7, 131.5], ["M9", 284.7, 137.5], ["M9", 284.7, 143.5],
    ["M9", 288.7, 131.5], ["M9", 288.7, 137.5], ["M9", 288.7, 143.5], ["M9", 292.7, 131.5], ["M9", 292.7, 137.5], ["M9", 292.7, 143.5],
    # bump at 286.7, 187.5
    ["M9", 280.7, 181.5], ["M9", 280.7, 187.5], ["M9", 280.7, 193.5], ["M9", 284.7, 181.5], ["M9", 284.7, 187.5], ["M9", 284.7, 193.5],
    ["M9", 288.7, 181.5], ["M9", 288.7, 187.5], ["M9", 288.7, 193.5], ["M9", 292.7, 181.5], ["M9", 292.7, 187.5], ["M9", 292.7, 193.5],
    # bump at 286.7, 237.5
    ["M9", 280.7, 231.5], ["M9", 280.7, 237.5], ["M9", 280.7, 243.5], ["M9", 284.7, 231.5], ["M9", 284.7, 237.5], ["M9", 284.7, 243.5],
    ["M9", 288.7, 231.5], ["M9", 288.7, 237.5], ["M9", 288.7, 243.5], ["M9", 292.7, 231.5], ["M9", 292.7, 237.5], ["M9", 292.7, 243.5],
    # bump at 286.7, 287.5
    ["M9", 280.7, 281.5], ["M9", 280.7, 287.5], ["M9", 280.7, 293.5], ["M9", 284.7, 281.5], ["M9", 284.7, 287.5], ["M9", 284.7, 293.5],
    ["M9", 288.7, 281.5], ["M9", 288.7, 287.5], ["M9", 288.7, 293.5], ["M9", 292.7, 281.5], ["M9", 292.7, 287.5], ["M9", 292.7, 293.5],
    # bump at 286.7, 337.5
    ["M9", 280.7, 331.5], ["M9", 280.7, 337.5], ["M9", 280.7, 343.5], ["M9", 284.7, 331.5], ["M9", 284.7, 337.5], ["M9", 284.7, 343.5],
    ["M9", 288.7, 331.5], ["M9", 288.7, 337.5], ["M9", 288.7, 343.5], ["M9", 292.7, 331.5], ["M9", 292.7, 337.5], ["M9", 292.7, 343.5],
]
sources.VSS = [
    # bump at 11.7, 12.5
    ["M9", 5.7, 6.5], ["M9", 5.7, 12.5], ["M9", 5.7, 18.5], ["M9", 9.7, 6.5], ["M9", 9.7, 12.5], ["M9", 9.7, 18.5],
    ["M9", 13.7, 6.5], ["M9", 13.7, 12.5], ["M9", 13.7, 18.5], ["M9", 17.7, 6.5], ["M9", 17.7, 12.5], ["M9", 17.7, 18.5],
    # bump at 11.7, 62.5
    ["M9", 5.7, 56.5], ["M9", 5.7, 62.5], ["M9", 5.7, 68.5], ["M9", 9.7, 56.5], ["M9", 9.7, 62.5], ["M9", 9.7, 68.5],
    ["M9", 13.7, 56.5], ["M9", 13.7, 62.5], ["M9", 13.7, 68.5], ["M9", 17.7, 56.5], ["M9", 17.7, 62.5], ["M9", 17.7, 68.5],
    # bump at 11.7, 112.5
    ["M9", 5.7, 106.5], ["M9", 5.7, 112.5], ["M9", 5.7, 118.5], ["M9", 9.7, 106.5], ["M9", 9.7, 112.5], ["M9", 9.7, 118.5],
    ["M9", 13.7, 106.5], ["M9", 13.7, 112.5], ["M9", 13.7, 118.5], ["M9", 17.7, 106.5], ["M9", 17.7, 112.5], ["M9", 17.7, 118.5],
    # bump at 11.7, 162.5
    ["M9", 5.7, 156.5], ["M9", 5.7, 162.5], ["M9", 5.7, 168.5], ["M9", 9.7, 156.5], ["M9", 9.7, 162.5], ["M9", 9.7, 168.5],
    ["M9", 13.7, 156.5], ["M9", 13.7, 162.5], ["M9", 13.7, 168.5], ["M9", 17.7, 156.5], ["M9", 17.7, 162.5], ["M9", 17.7, 168.5],
    # bump at 11.7, 212.5
    ["M9", 5.7, 206.5], ["M9", 5.7, 212.5], ["M9", 5.7, 218.5], ["M9", 9.7, 206.5], ["M9", 9.7, 212.5], ["M9", 9.7, 218.5],
    ["M9", 13.7, 206.5], ["M9", 13.7, 212.5], ["M9", 13.7, 218.5], ["M9", 17.7, 206.5], ["M9", 17.7, 212.5], ["M9", 17.7, 218.5],
    # bump at 11.7, 262.5
    ["M9", 5.7, 256.5], ["M9", 5.7, 262.5], ["M9", 5.7, 268.5], ["M9", 9.7, 256.5], ["M9", 9.7, 262.5], ["M9", 9.7, 268.5],
    ["M9", 13.7, 256.5], ["M9", 13.7, 262.5], ["M9", 13.7, 268.5], ["M9", 17.7, 256.5], ["M9", 17.7, 262.5], ["M9", 17.7, 268.5],
    # bump at 11.7, 312.5
    ["M9", 5.7, 306.5], ["M9", 5.7, 312.5], ["M9", 5.7, 318.5], ["M9", 9.7, 306.5], ["M9", 9.7, 312.5], ["M9", 9.7, 318.5],
    ["M9", 13.7, 306.5], ["M9", 13.7, 312.5], ["M9", 13.7, 318.5], ["M9", 17.7, 306.5], ["M9", 17.7, 312.5], ["M9", 17.7, 318.5],
    # bump at 11.7, 362.5
    ["M9", 5.7, 356.5], ["M9", 5.7, 362.5], ["M9", 5.7, 368.5], ["M9", 9.7, 356.5], ["M9", 9.7, 362.5], ["M9", 9.7, 368.5],
    ["M9", 13.7, 356.5], ["M9", 13.7, 362.5], ["M9", 13.7, 368.5], ["M9", 17.7, 356.5], ["M9", 17.7, 362.5], ["M9", 17.7, 368.5],
    # bump at 61.7, 12.5
    ["M9", 55.7, 6.5], ["M9", 55.7, 12.5], ["M9", 55.7, 18.5], ["M9", 59.7, 6.5], ["M9", 59.7, 12.5], ["M9", 59.7, 18.5],
    ["M9", 63.7, 6.5], ["M9", 63.7, 12.5], ["M9", 63.7, 18.5], ["M9", 67.7, 6.5], ["M9", 67.7, 12.5], ["M9", 67.7, 18.5],
    # bump at 61.7, 62.5
    ["M9", 55.7, 56.5], ["M9", 55.7, 62.5], ["M9", 55.7, 68.5], ["M9", 59.7, 56.5], ["M9", 59.7, 62.5], ["M9", 59.7, 68.5],
    ["M9", 63.7, 56.5], ["M9", 63.7, 62.5], ["M9", 63.7, 68.5], ["M9", 67.7, 56.5], ["M9", 67.7, 62.5], ["M9", 67.7, 68.5],
    # bump at 61.7, 112.5
    ["M9", 55.7, 106.5], ["M9", 55.7, 112.5], ["M9", 55.7, 118.5], ["M9", 59.7, 106.5], ["M9", 59.7, 112.5], ["M9", 59.7, 118.5],
    ["M9", 63.7, 106.5], ["M9", 63.7, 112.5], ["M9", 63.7, 118.5], ["M9", 67.7, 106.5], ["M9", 67.7, 112.5], ["M9", 67.7, 118.5],
    # bump at 61.7, 162.5
    ["M9", 55.7, 156.5], ["M9", 55.7, 162.5], ["M9", 55.7, 168.5], ["M9", 59.7, 156.5], ["M9", 59.7, 162.5], ["M9", 59.7, 168.5],
    ["M9", 63.7, 156.5], ["M9", 63.7, 162.5], ["M9", 63.7, 168.5], ["M9", 67.7, 156.5], ["M9", 67.7, 162.5], ["M9", 67.7, 168.5],
    # bump at 61.7, 212.5
    ["M9", 55.7, 206.5], ["M9", 55.7, 212.5], ["M9", 55.7, 218.5], ["M9", 59.7, 206.5], ["M9", 59.7, 212.5], ["M9", 59.7, 218.5],
    ["M9", 63.7, 206.5], ["M9", 63.7, 212.5], ["M9", 63.7, 218.5], ["M9", 67.7, 206.5], ["M9", 67.7, 212.5], ["M9", 67.7, 218.5],
    # bump at 61.7, 262.5
    ["M9", 55.7, 256.5], ["M9", 55.7, 262.5], ["M9", 55.7, 268.5], ["M9", 59.7, 256.5], ["M9", 59.7, 262.5], ["M9", 59.7, 268.5],
    ["M9", 63.7, 256.5], ["M9", 63.7, 262.5], ["M9", 63.7, 268.5], ["M9", 67.7, 256.5], ["M9", 67.7, 262.5], ["M9", 67.7, 268.5],
    # bump at 61.7, 312.5
    ["M9", 55.7, 306.5], ["M9", 55.7, 312.5], ["M9", 55.7, 318.5], ["M9", 59.7, 306.5], ["M9", 59.7, 312.5], ["M9", 59.7, 318.5],
    ["M9", 63.7, 306.5], ["M9", 63.7, 312.5], ["M9", 63.7, 318.5], ["M9", 67.7, 306.5], ["M9", 67.7, 312.5], ["M9", 67.7, 318.5],
    # bump at 61.7, 362.5
    ["M9", 55.7, 356.5], ["M9", 55.7, 362.5], ["M9", 55.7, 368.5], ["M9", 59.7, 356.5], ["M9", 59.7, 362.5], ["M9", 59.7, 368.5],
    ["M9", 63.7, 356.5], ["M9", 63.7, 362.5], ["M9", 63.7, 368.5], ["M9", 67.7, 356.5], ["M9", 67.7, 362.5], ["M9", 67.7, 368.5],
    # bump at 111.7, 12.5
    ["M9", 105.7, 6.5], ["M9", 105.7, 12.5], ["M9", 105.7, 18.5], ["M9", 109.7, 6.5], ["M9", 109.7, 12.5], ["M9", 109.7, 18.5],
    ["M9", 113.7, 6.5], ["M9", 113.7, 12.5], ["M9", 113.7, 18.5], ["M9", 117.7, 6.5], ["M9", 117.7, 12.5], ["M9", 117.7, 18.5],
    # bump at 111.7, 62.5
    ["M9", 105.7, 56.5], ["M9", 105.7, 62.5], ["M9", 105.7, 68.5], ["M9", 109.7, 56.5], ["M9", 109.7, 62.5], ["M9", 109.7, 68.5],
    ["M9", 113.7, 56.5], ["M9", 113.7, 62.5], ["M9", 113.7, 68.5], ["M9", 117.7, 56.5], ["M9", 117.7, 62.5], ["M9", 117.7, 68.5],
    # bump at 111.7, 112.5
    ["M9", 105.7, 106.5], ["M9", 105.7, 112.5], ["M9", 105.7, 118.5], ["M9", 109.7, 106.5], ["M9", 109.7, 112.5], ["M9", 109.7, 118.5],
    ["M9", 113.7, 106.5], ["M9", 113.7, 112.5], ["M9", 113.7, 118.5], ["M9", 117.7, 106.5], ["M9", 117.7, 112.5], ["M9", 117.7, 118.5],
    # bump at 111.7, 162.5
    ["M9", 105.7, 156.5], ["M9", 105.7, 162.5], ["M9", 105.7, 168.5], ["M9", 109.7, 156.5], ["M9", 109.7, 162.5], ["M9", 109.7, 168.5],
    ["M9", 113.7, 156.5], ["M9", 113.7, 162.5], ["M9", 113.7, 168.5], ["M9", 117.7, 156.5], ["M9", 117.7, 162.5], ["M9", 117.7, 168.5],
    # bump at 111.7, 212.5
    ["M9", 105.7, 206.5], ["M9", 105.7, 212.5], ["M9", 105.7, 218.5], ["M9", 109.7, 206.5], ["M9", 109.7, 212.5], ["M9", 109.7, 218.5],
    ["M9", 113.7, 206.5], ["M9", 113.7, 212.5], ["M9", 113.7, 218.5], ["M9", 117.7, 206.5], ["M9", 117.7, 212.5], ["M9", 117.7, 218.5],
    # bump at 111.7, 262.5
    ["M9", 105.7, 256.5], ["M9", 105.7, 262.5], ["M9", 105.7, 268.5], ["M9", 109.7, 256.5], ["M9", 109.7, 262.5], ["M9", 109.7, 268.5],
    ["M9", 113.7, 256.5], ["M9", 113.7, 262.5], ["M9", 113.7, 268.5], ["M9", 117.7, 256.5], ["M9", 117.7, 262.5], ["M9", 117.7, 268.5],
    # bump at 111.7, 312.5
    ["M9", 105.7, 306.5], ["M9", 105.7, 312.5], ["M9", 105.7, 318.5], ["M9", 109.7, 306.5], ["M9", 109.7, 312.5], ["M9", 109.7, 318.5],
    ["M9", 113.7, 306.5], ["M9", 113.7, 312.5], ["M9", 113.7, 318.5], ["M9", 117.7, 306.5], ["M9", 117.7, 312.5], ["M9", 117.7, 318.5],
    # bump at 111.7, 362.5
    ["M9", 105.7, 356.5], ["M9", 105.7, 362.5], ["M9", 105.7, 368.5], ["M9", 109.7, 356.5], ["M9", 109.7, 362.5], ["M9", 109.7, 368.5],
    ["M9", 113.7, 356.5], ["M9", 113.7, 362.5], ["M9", 113.7, 368.5], ["M9", 117.7, 356.5], ["M9", 117.7, 362.5], ["M9", 117.7, 368.5],
    # bump at 161.7, 12.5
    ["M9", 155.7, 6.5], ["M9", 155.7, 12.5], ["M9", 155.7, 18.5], ["M9", 159.7, 6.5], ["M9", 159.7, 12.5], ["M9", 159.7, 18.5],
    ["M9", 163.7, 6.5], ["M9", 163.7, 12.5], ["M9", 163.7, 18.5], ["M9", 167.7, 6.5], ["M9", 167.7, 12.5], ["M9", 167.7, 18.5],
    # bump at 161.7, 62.5
    ["M9", 155.7, 56.5], ["M9", 155.7, 62.5], ["M9", 155.7, 68.5], ["M9", 159.7, 56.5], ["M9", 159.7, 62.5], ["M9", 159.7, 68.5],
    ["M9", 163.7, 56.5], ["M9", 163.7, 62.5], ["M9", 163.7, 68.5], ["M9", 167.7, 56.5], ["M9", 167.7, 62.5], ["M9", 167.7, 68.5],
    # bump at 161.7, 112.5
    ["M9", 155.7, 106.5], ["M9", 155.7, 112.5], ["M9", 155.7, 118.5], ["M9", 159.7, 106.5], ["M9", 159.7, 112.5], ["M9", 159.7, 118.5],
    ["M9", 163.7, 106.5], ["M9", 163.7, 112.5], ["M9", 163.7, 118.5], ["M9", 167.7, 106.5], ["M9", 167.7, 112.5], ["M9", 167.7, 118.5],
    # bump at 161.7, 162.5
    ["M9", 155.7, 156.5], ["M9", 155.7, 162.5], ["M9", 155.7, 168.5], ["M9", 159.7, 156.5], ["M9", 159.7, 162.5], ["M9", 159.7, 168.5],
    ["M9", 163.7, 156.5], ["M9", 163.7, 162.5], ["M9", 163.7, 168.5], ["M9", 167.7, 156.5], ["M9", 167.7, 162.5], ["M9", 167.7, 168.5],
    # bump at 161.7, 212.5
    ["M9", 155.7, 206.5], ["M9", 155.7, 212.5], ["M9", 155.7, 218.5], ["M9", 159.7, 206.5], ["M9", 159.7, 212.5], ["M9", 159.7, 218.5],
    ["M9", 163.7, 206.5], ["M9", 163.7, 212.5], ["M9", 163.7, 218.5], ["M9", 167.7, 206.5], ["M9", 167.7, 212.5], ["M9", 167.7, 218.5],
    # bump at 161.7, 262.5
    ["M9", 155.7, 256.5], ["M9", 155.7, 262.5], ["M9", 155.7, 268.5], ["M9", 159.7, 256.5], ["M9", 159.7, 262.5], ["M9", 159.7, 268.5],
    ["M9", 163.7, 256.5], ["M9", 163.7, 262.5], ["M9", 163.7, 268.5], ["M9", 167.7, 256.5], ["M9", 167.7, 262.5], ["M9", 167.7, 268.5],
    # bump at 161.7, 312.5
    ["M9", 155.7, 306.5], ["M9", 155.7, 312.5], ["M9", 155.7, 318.5], ["M9", 159.7, 306.5], ["M9", 159.7, 312.5], ["M9", 159.7, 318.5],
    ["M9", 163.7, 306.5], ["M9", 163.7, 312.5], ["M9", 163.7, 318.5], ["M9", 167.7, 306.5], ["M9", 167.7, 312.5], ["M9", 167.7, 318.5],
    # bump at 161.7, 362.5
    ["M9", 155.7, 356.5], ["M9", 155.7, 362.5], ["M9", 155.7, 368.5], ["M9", 159.7, 356.5], ["M9", 159.7, 362.5], ["M9", 159.7, 368.5],
    ["M9", 163.7, 356.5], ["M9", 163.7, 362.5], ["M9", 163.7, 368.5], ["M9", 167.7, 356.5], ["M9", 167.7, 362.5], ["M9", 167.7, 368.5],
    # bump at 211.7, 12.5
    ["M9", 205.7, 6.5], ["M9", 205.7, 12.5], ["M9", 205.7, 18.5], ["M9", 209.7, 6.5], ["M9", 209.7, 12.5], ["M9", 209.7, 18.5],
    ["M9", 213.7, 6.5], ["M9", 213.7, 12.5], ["M9", 213.7, 18.5], ["M9", 217.7, 6.5], ["M9", 217.7, 12.5], ["M9", 217.7, 18.5],
    # bump at 211.7, 62.5
    ["M9", 205.7, 56.5], ["M9", 205.7, 62.5], ["M9", 205.7, 68.5], ["M9", 209.7, 56.5], ["M9", 209.7, 62.5], ["M9", 209.7, 68.5],
    ["M9", 213.7, 56.5], ["M9", 213.7, 62.5], ["M9", 213.7, 68.5], ["M9", 217.7, 56.5], ["M9", 217.7, 62.5], ["M9", 217.7, 68.5],
    # bump at 211.7, 112.5
    ["M9", 205.7, 106.5], ["M9", 205.7, 112.5], ["M9", 205.7, 118.5], ["M9", 209.7, 106.5], ["M9", 209.7, 112.5], ["M9", 209.7, 118.5],
    ["M9", 213.7, 106.5], ["M9", 213.7, 112.5], ["M9", 213.7, 118.5], ["M9", 217.7, 106.5], ["M9", 217.7, 112.5], ["M9", 217.7, 118.5],
    # bump at 211.7, 162.5
    ["M9", 205.7, 156.5], ["M9", 205.7, 162.5], ["M9", 205.7, 168.5], ["M9", 209.7, 156.5], ["M9", 209.7, 162.5], ["M9", 209.7, 168.5],
    ["M9", 213.7, 156.5], ["M9", 213.7, 162.5], ["M9", 213.7, 168.5], ["M9", 217.7, 156.5], ["M9", 217.7, 162.5], ["M9", 217.7, 168.5],
    # bump at 211.7, 212.5
    ["M9", 205.7, 206.5], ["M9", 205.7, 212.5], ["M9", 205.7, 218.5], ["M9", 209.7, 206.5], ["M9", 209.7, 212.5], ["M9", 209.7, 218.5],
    ["M9", 213.7, 206.5], ["M9", 213.7, 212.5], ["M9", 213.7, 218.5], ["M9", 217.7, 206.5], ["M9", 217.7, 212.5], ["M9", 217.7, 218.5],
    # bump at 211.7, 262.5
    ["M9", 205.7, 256.5], ["M9", 205.7, 262.5], ["M9", 205.7, 268.5], ["M9", 209.7, 256.5], ["M9", 209.7, 262.5], ["M9", 209.7, 268.5],
    ["M9", 213.7, 256.5], ["M9", 213.7, 262.5], ["M9", 213.7, 268.5], ["M9", 217.7, 256.5], ["M9", 217.7, 262.5], ["M9", 217.7, 268.5],
    # bump at 211.7, 312.5
    ["M9", 205.7, 306.5], ["M9", 205.7, 312.5], ["M9", 205.7, 318.5], ["M9", 209.7, 306.5], ["M9", 209.7, 312.5], ["M9", 209.7, 318.5],
    ["M9", 213.7, 306.5], ["M9", 213.7, 312.5], ["M9", 213.7, 318.5], ["M9", 217.7, 306.5], ["M9", 217.7, 312.5], ["M9", 217.7, 318.5],
    # bump at 211.7, 362.5
    ["M9", 205.7, 356.5], ["M9", 205.7, 362.5], ["M9", 205.7, 368.5], ["M9", 209.7, 356.5], ["M9", 209.7, 362.5], ["M9", 209.7, 368.5],
    ["M9", 213.7, 356.5], ["M9", 213.7, 362.5], ["M9", 213.7, 368.5], ["M9", 217.7, 356.5], ["M9", 217.7, 362.5], ["M9", 217.7, 368.5],
    # bump at 261.7, 12.5
    ["M9", 255.7, 6.5], ["M9", 255.7, 12.5], ["M9", 255.7, 18.5], ["M9", 259.7, 6.5], ["M9", 259.7, 12.5], ["M9", 259.7, 18.5],
    ["M9", 263.7, 6.5], ["M9", 263.7, 12.5], ["M9", 263.7, 18.5], ["M9", 267.7, 6.5], ["M9", 267.7, 12.5], ["M9", 267.7, 18.5],
    # bump at 261.7, 62.5
    ["M9", 255.7, 56.5], ["M9", 255.7, 62.5], ["M9", 255.7, 68.5], ["M9", 259.7, 56.5], ["M9", 259.7, 62.5], ["M9", 259.7, 68.5],
    ["M9", 263.7, 56.5], ["M9", 263.7, 62.5], ["M9", 263.7, 68.5], ["M9", 267.7, 56.5], ["M9", 267.7, 62.5], ["M9", 267.7, 68.5],
    # bump at 261.7, 112.5
    ["M9", 255.7, 106.5], ["M9", 255.7, 112.5], ["M9", 255.7, 118.5], ["M9", 259.7, 106.5], ["M9", 259.7, 112.5], ["M9", 259.7, 118.5],
    ["M9", 263.7, 106.5], ["M9", 263.7, 112.5], ["M9", 263.7, 118.5], ["M9", 267.7, 106.5], ["M9", 267.7, 112.5], ["M9", 267.7, 118.5],
    # bump at 261.7, 162.5
    ["M9", 255.7, 156.5], ["M9", 255.7, 162.5], ["M9", 255.7, 168.5], ["M9", 259.7, 156.5], ["M9", 259.7, 162.5], ["M9", 259.7, 168.5],
    ["M9", 263.7, 156.5], ["M9", 263.7, 162.5], ["M9", 263.7, 168.5], ["M9", 267.7, 156.5], ["M9", 267.7, 162.5], ["M9", 267.7, 168.5],
    # bump at 261.7, 212.5
    ["M9", 255.7, 206.5], ["M9", 255.7, 212.5], ["M9", 255.7, 218.5], ["M9", 259.7, 206.5], ["M9", 259.7, 212.5], ["M9", 259.7, 218.5],
    ["M9", 263.7, 206.5], ["M9", 263.7, 212.5], ["M9", 263.7, 218.5], ["M9", 267.7, 206.5], ["M9", 267.7, 212.5], ["M9", 267.7, 218.5],
    # bump at 261.7, 262.5
    ["M9", 255.7, 256.5], ["M9", 255.7, 262.5], ["M9", 255.7, 268.5], ["M9", 259.7, 256.5], ["M9", 259.7, 262.5], ["M9", 259.7, 268.5],
    ["M9", 263.7, 256.5], ["M9", 263.7, 262.5], ["M9", 263.7, 268.5], ["M9", 267.7, 256.5], ["M9", 267.7, 262.5], ["M9", 267.7, 268.5],
    # bump at 261.7, 312.5
    ["M9", 255.7, 306.5], ["M9", 255.7, 312.5], ["M9", 255.7, 318.5], ["M9", 259.7, 306.5], ["M9", 259.7, 312.5], ["M9", 259.7, 318.5],
    ["M9", 263.7, 306.5], ["M9", 263.7, 312.5], ["M9", 263.7, 318.5], ["M9", 267.7, 306.5], ["M9", 267.7, 312.5], ["M9", 267.7, 318.5],
    # bump at 261.7, 362.5
    ["M9", 255.7, 356.5], ["M9", 255.7, 362.5], ["M9", 255.7, 368.5], ["M9", 259.7, 356.5], ["M9", 259.7, 362.5], ["M9", 259.7, 368.5],
    ["M9", 263.7, 356.5], ["M9", 263.7, 362.5], ["M9", 263.7, 368.5], ["M9", 267.7, 356.5], ["M9", 267.7, 362.5], ["M9", 267.7, 368.5],
    # bump at 311.7, 12.5
    ["M9", 305.7, 6.5], ["M9", 305.7, 12.5], ["M9", 305.7, 18.5], ["M9", 309.7, 6.5], ["M9", 309.7, 12.5], ["M9", 309.7, 18.5],
    ["M9", 313.7, 6.5], ["M9", 313.7, 12.5], ["M9", 313.7, 18.5],
    # bump at 311.7, 62.5
    ["M9", 305.7, 56.5], ["M9", 305.7, 62.5], ["M9", 305.7, 68.5], ["M9", 309.7, 56.5], ["M9", 309.7, 62.5], ["M9", 309.7, 68.5],
    ["M9", 313.7, 56.5], ["M9", 313.7, 62.5], ["M9", 313.7, 68.5],
    # bump at 311.7, 112.5
    ["M9", 305.7, 106.5], ["M9", 305.7, 112.5], ["M9", 305.7, 118.5], ["M9", 309.7, 106.5], ["M9", 309.7, 112.5], ["M9", 309.7, 118.5],
    ["M9", 313.7, 106.5], ["M9", 313.7, 112.5], ["M9", 313.7, 118.5],
    # bump at 311.7, 162.5
    ["M9", 305.7, 156.5], ["M9", 305.7, 162.5], ["M9", 305.7, 168.5], ["M9", 309.7, 156.5], ["M9", 309.7, 162.5], ["M9", 309.7, 168.5],
    ["M9", 313.7, 156.5], ["M9", 313.7, 162.5], ["M9", 313.7, 168.5],
    # bump at 311.7, 212.5
    ["M9", 305.7, 206.5], ["M9", 305.7, 212.5], ["M9", 305.7, 218.5], ["M9", 309.7, 206.5], ["M9", 309.7, 212.5], ["M9", 309.7, 218.5],
    ["M9", 313.7, 206.5], ["M9", 313.7, 212.5], ["M9", 313.7, 218.5],
    # bump at 311.7, 262.5
    ["M9", 305.7, 256.5], ["M9", 305.7, 262.5], ["M9", 305.7, 268.5], ["M9", 309.7, 256.5], ["M9", 309.7, 262.5], ["M9", 309.7, 268.5],
    ["M9", 313.7, 256.5], ["M9", 313.7, 262.5], ["M9", 313.7, 268.5],
    # bump at 311.7, 312.5
    ["M9", 305.7, 306.5], ["M9", 305.7, 312.5], ["M9", 305.7, 318.5], ["M9", 309.7, 306.5], ["M9", 309.7, 312.5], ["M9", 309.7, 318.5],
    ["M9", 313.7, 306.5], ["M9", 313.7, 312.5], ["M9", 313.7, 318.5],
    # bump at 311.7, 362.5
    ["M9", 305.7, 356.5], ["M9", 305.7, 362.5], ["M9", 305.7, 368.5], ["M9", 309.7, 356.5], ["M9", 309.7, 362.5], ["M9", 309.7, 368.5],
    ["M9", 313.7, 356.5], ["M9", 313.7, 362.5], ["M9", 313.7, 368.5],
]
