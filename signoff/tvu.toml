# ===========================================================================
# tvu.toml : sign-off configuration of the track verifier
# ===========================================================================

include = "signoff/tvu.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/tvu/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/tvu/base/6_final.odb"
gds   = "build/flow/results/asap7/tvu/base/6_final.gds"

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

# ---------------------------------------------------------------- scan

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted after synthesis; the RTL ties scan_out low"
