# ===========================================================================
# tvu.toml : sign-off configuration of the track verifier
# ===========================================================================

include = "signoff/tvu.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/tvu/base/1_2_yosys.v"
# the final design: the ECO stage's result, the routed design itself when
# the stage has nothing to repair
odb   = "build/flow/results/asap7/tvu/base-eco/6_final.odb"
gds   = "build/flow/results/asap7/tvu/base-eco/6_final.gds"

# ---------------------------------------------------------------- modes

[[mode]]
name = "func"
sdc  = ["flow/tvu_func.sdc"]

# the same file, with both clocks at 100 MHz and scan_en held at 1
[[mode]]
name = "shift"
sdc  = ["flow/tvu_func.sdc"]

# ---------------------------------------------------------------- macros

[[macro]]
name = "fakeram7_256x34"

# ---------------------------------------------------------------- crossings

[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "asynchronous reset pins, each through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["cfg_sync/req$*", "cfg_sync/ack$*"]
reason = "four-phase request and acknowledge of the configuration handshake"

[[crossing]]
scheme = "qualified"
from   = ["cfg_sync/cfg_hold*", "cfg_sync/holding*"]
reason = "configuration and status words, held stable while the request or acknowledge that qualifies them crosses"

# ---------------------------------------------------------------- structure

# trk_data[127:98] is zero by the interface specification (record format)
[[allow]]
what   = "constant_output"
names  = [
    "trk_data[98]", "trk_data[99]", "trk_data[100]", "trk_data[101]",
    "trk_data[102]", "trk_data[103]", "trk_data[104]",
    "trk_data[105]", "trk_data[106]", "trk_data[107]",
    "trk_data[108]", "trk_data[109]", "trk_data[110]",
    "trk_data[111]", "trk_data[112]", "trk_data[113]",
    "trk_data[114]", "trk_data[115]", "trk_data[116]",
    "trk_data[117]", "trk_data[118]", "trk_data[119]",
    "trk_data[120]", "trk_data[121]", "trk_data[122]",
    "trk_data[123]", "trk_data[124]", "trk_data[125]",
    "trk_data[126]", "trk_data[127]"
]
reason = "record bits 127 to 98 are zero by the interface specification, section on the track record"

# fields that the interface specification marks reserved or ignored
[[allow]]
what   = "unread_input"
names  = [
    "apb_paddr[0]", "apb_paddr[1]", "apb_pwdata[16]",
    "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
    "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
    "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
    "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
    "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
    "obs_data[40]", "obs_data[41]", "obs_data[42]", "obs_data[43]",
    "obs_data[44]", "obs_data[45]", "obs_data[46]", "pose_data[60]",
    "pose_data[61]", "pose_data[62]", "pose_data[63]"
]
reason = "apb_paddr[1:0] is ignored (word addresses), registers hold 16 bits, and obs_data[46:40] and pose_data[63:60] are reserved and ignored, by the interface specification"

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties scan_out low"

# ---------------------------------------------------------------- outline

# the outline frozen with the RTL (specification, section on the outline):
# the bounding box of the L, to the placement grid
[[goal]]
figure = "die_width_um"
min    = 256.93
max    = 256.94

[[goal]]
figure = "die_height_um"
min    = 160.64
max    = 160.66

# ---------------------------------------------------------------- views

# hand-off views committed from the final database (make views-commit)
[[rebuilt]]
committed = "views/tvu.lef"
built     = "build/views/tvu.lef"

[[rebuilt]]
committed = "views/tvu_SS.lib"
built     = "build/views/tvu_SS.lib"

[[rebuilt]]
committed = "views/tvu_FF.lib"
built     = "build/views/tvu_FF.lib"

[[rebuilt]]
committed = "views/tvu_SS_early.lib"
built     = "build/views/tvu_SS_early.lib"

[[rebuilt]]
committed = "views/tvu_FF_early.lib"
built     = "build/views/tvu_FF_early.lib"

[[rebuilt]]
committed = "views/tvu_func.sdc"
built     = "build/views/tvu_func.sdc"

[[rebuilt]]
committed = "views/tvu_shift.sdc"
built     = "build/views/tvu_shift.sdc"
