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
gds = "build/flow/mxu_tile/8_final.gds"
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
modes = ["func", "mbist"]
reason = "request and acknowledge levels of the APB bridge"

# The held access and the reply stay still while the handshake level that enables their capture passes its synchronizer
[[crossing]]
scheme = "qualified"
from = ["u_regs.u_bridge.held_*", "u_regs.u_bridge.reply_*"]
modes = ["func", "mbist"]
reason = "APB access and reply words, captured under the synchronized request and acknowledge"

# TAP and MBIST controller: start level and its acknowledge, done and running through synchronizers
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.mbist_start_req*", "u_mbist.start_ack*", "u_mbist.done*", "u_mbist.running*"]
modes = ["func", "mbist"]
reason = "MBIST start handshake and status levels between tck and clk"

# Fail flags are sticky and hold still once done is set; the TAP reports them with done, so a reader
# takes them only after done has passed its synchronizer
[[crossing]]
scheme = "static"
from = ["u_*.mbist_fail*", "tile_fail_landed*"]
modes = ["func", "mbist"]
reason = "sticky MBIST fail flags, read through the TAP after the synchronized done"

# Core and APB resets enter through two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "mbist"]
reason = "asynchronous resets at the cluster pins"

# The TAP reset clears the TAP directly, as IEEE 1149.1 allows; tck does not run while it rises
[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "asynchronous TAP reset, released with tck stopped"

# In capture, test mode holds the handshake outputs inactive and each clock gives one pulse, so what a
# crossing captures is masked by the tester. Shift moves only the chains, and is not searched.
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn", "u_regs.u_bridge.*", "u_tap.mbist_start_req*", "u_mbist.*", "u_*.mbist_fail*", "tile_fail_landed*"]
modes = ["capture"]
reason = "scan capture, one pulse of each clock, with the crossings' captures masked by the tester"

# Bumps on M9 at 50 um pitch, VDD and VSS 25 um apart in x and y
[power]
sources.VDD = [
    ["M9", 36.7, 37.5], ["M9", 36.7, 87.5], ["M9", 36.7, 137.5], ["M9", 36.7, 187.5], ["M9", 36.7, 237.5], ["M9", 36.7, 287.5],
    ["M9", 36.7, 337.5], ["M9", 86.7, 37.5], ["M9", 86.7, 87.5], ["M9", 86.7, 137.5], ["M9", 86.7, 187.5], ["M9", 86.7, 237.5],
    ["M9", 86.7, 287.5], ["M9", 86.7, 337.5], ["M9", 136.7, 37.5], ["M9", 136.7, 87.5], ["M9", 136.7, 137.5], ["M9", 136.7, 187.5],
    ["M9", 136.7, 237.5], ["M9", 136.7, 287.5], ["M9", 136.7, 337.5], ["M9", 186.7, 37.5], ["M9", 186.7, 87.5], ["M9", 186.7, 137.5],
    ["M9", 186.7, 187.5], ["M9", 186.7, 237.5], ["M9", 186.7, 287.5], ["M9", 186.7, 337.5], ["M9", 236.7, 37.5], ["M9", 236.7, 87.5],
    ["M9", 236.7, 137.5], ["M9", 236.7, 187.5], ["M9", 236.7, 237.5], ["M9", 236.7, 287.5], ["M9", 236.7, 337.5], ["M9", 286.7, 37.5],
    ["M9", 286.7, 87.5], ["M9", 286.7, 137.5], ["M9", 286.7, 187.5], ["M9", 286.7, 237.5], ["M9", 286.7, 287.5], ["M9", 286.7, 337.5],
]
sources.VSS = [
    ["M9", 11.7, 12.5], ["M9", 11.7, 62.5], ["M9", 11.7, 112.5], ["M9", 11.7, 162.5], ["M9", 11.7, 212.5], ["M9", 11.7, 262.5],
    ["M9", 11.7, 312.5], ["M9", 11.7, 362.5], ["M9", 61.7, 12.5], ["M9", 61.7, 62.5], ["M9", 61.7, 112.5], ["M9", 61.7, 162.5],
    ["M9", 61.7, 212.5], ["M9", 61.7, 262.5], ["M9", 61.7, 312.5], ["M9", 61.7, 362.5], ["M9", 111.7, 12.5], ["M9", 111.7, 62.5],
    ["M9", 111.7, 112.5], ["M9", 111.7, 162.5], ["M9", 111.7, 212.5], ["M9", 111.7, 262.5], ["M9", 111.7, 312.5], ["M9", 111.7, 362.5],
    ["M9", 161.7, 12.5], ["M9", 161.7, 62.5], ["M9", 161.7, 112.5], ["M9", 161.7, 162.5], ["M9", 161.7, 212.5], ["M9", 161.7, 262.5],
    ["M9", 161.7, 312.5], ["M9", 161.7, 362.5], ["M9", 211.7, 12.5], ["M9", 211.7, 62.5], ["M9", 211.7, 112.5], ["M9", 211.7, 162.5],
    ["M9", 211.7, 212.5], ["M9", 211.7, 262.5], ["M9", 211.7, 312.5], ["M9", 211.7, 362.5], ["M9", 261.7, 12.5], ["M9", 261.7, 62.5],
    ["M9", 261.7, 112.5], ["M9", 261.7, 162.5], ["M9", 261.7, 212.5], ["M9", 261.7, 262.5], ["M9", 261.7, 312.5], ["M9", 261.7, 362.5],
    ["M9", 311.7, 12.5], ["M9", 311.7, 62.5], ["M9", 311.7, 112.5], ["M9", 311.7, 162.5], ["M9", 311.7, 212.5], ["M9", 311.7, 262.5],
    ["M9", 311.7, 312.5], ["M9", 311.7, 362.5],
]
