# Chumphon-TVU track verifier: the specification's limits

kind = "block"
kit  = "asap7"

# planned size: a ceiling of twice the 50,000-cell estimate
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# each SRAM taken at one access per cycle
[power]
macro_mw.fakeram7_256x34 = 1.5

# ---------------------------------------------------------------- clocks

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "pclk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# scan shift: every clock at 100 MHz
[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ---------------------------------------------------------------- ports

# observation link from the abutting tracker
[[timing.port]]
name      = ["obs_*"]
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]

# pose link from the filter across the die
[[timing.port]]
name      = ["pose_*"]
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]

# verified track link
[[timing.port]]
name      = ["trk_*"]
modes     = ["func"]
input_ns  = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every other port, scan included: half the period of its clock
[[timing.port]]
name       = ["*"]
input_pct  = [0, 50]
output_pct = [0, 50]
driver     = "BUFx2_ASAP7_75t_L"
load_ff    = 4.0

# ---------------------------------------------------------------- throughput

# one unsplit track every 80 cycles on the sustained workload
[[goal]]
figure = "bench_track_interval_cycles"
max    = 80

# a window of 256 tracks inside the 20 us pose filter slot
[[goal]]
figure = "bench_window_cycles"
max    = 21250

# ---------------------------------------------------------------- outline

# the L's bounding box frozen with the RTL: 256.932 x 160.650 um, the notch
# 102.762 x 72.360 um (die_area_um2 counts the bounding box)
[[goal]]
figure = "die_area_um2"
max    = 41280
