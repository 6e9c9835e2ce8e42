# ===========================================================================
# tvu_func.sdc : constraints of both modes, times in ps and loads in fF
# ===========================================================================

# Sign-off reads this file in mode func and in mode shift. The flow reads it
# with no mode set, as func with scan_en left free so that the shift paths
# get hold repair.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    set mode flow
}

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

# Scan shift runs both clocks at 100 MHz.
set clk_period [expr {$mode eq "shift" ? 10000 : 941}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]

set_clock_uncertainty -setup 28 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

if {$mode eq "func"} {
    # Scan shift is off in function, so the scan multiplexers pass D.
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # Scan shift is on throughout this mode.
    set_case_analysis 1 [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Port electrical environment
# ---------------------------------------------------------------------------

set_load 4 [all_outputs]
# The timing views are written without a driving cell, which the model would
# count into every arc (scripts/views.tcl).
if {![info exists ::tvu_no_driving_cell]} {
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
}

# ---------------------------------------------------------------------------
# Fanout
# ---------------------------------------------------------------------------

# Placement estimates a wide net whose loads cluster as short, and repair
# then never sees the slew that routing gives it (the reciprocal's seed
# index, 142 loads). The limit has every such net buffered before routing.
set_max_fanout 32 [current_design]

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, used at both corners, so it takes 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x34]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x34]

# ---------------------------------------------------------------------------
# clk interfaces
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Link budgets hold in function. In shift every port takes half a period.
set half [expr {$clk_period / 2.0}]
if {$mode eq "shift"} {
    set obs_budget $half
    set pose_budget $half
    set trk_budget $half
} else {
    set obs_budget 330
    set pose_budget 470
    set trk_budget 425
}

# observation link from the abutting tracker
set obs_in [get_ports {obs_valid obs_data[*]}]
set_input_delay {*}$outside -max $obs_budget $obs_in
set_input_delay {*}$outside -min 0 $obs_in
set_output_delay {*}$outside -max $obs_budget [get_ports obs_ready]
set_output_delay {*}$outside -min 0 [get_ports obs_ready]

# pose link from the filter
set pose_in [get_ports {pose_valid pose_data[*]}]
set_input_delay {*}$outside -max $pose_budget $pose_in
set_input_delay {*}$outside -min 0 $pose_in
set_output_delay {*}$outside -max $pose_budget [get_ports pose_ready]
set_output_delay {*}$outside -min 0 [get_ports pose_ready]

# verified track link
set trk_out [get_ports {trk_valid trk_data[*]}]
set_input_delay {*}$outside -max $trk_budget [get_ports trk_ready]
set_input_delay {*}$outside -min 0 [get_ports trk_ready]
set_output_delay {*}$outside -max $trk_budget $trk_out
set_output_delay {*}$outside -min 0 $trk_out

# scan chains 0 to 6 and the scan enable, half a period
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$outside -max $half [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
set_input_delay {*}$outside -max $half $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max $half $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out

# ---------------------------------------------------------------------------
# pclk interfaces
# ---------------------------------------------------------------------------

set outside [at_mean_arrival pclk]

# APB
set apb_in [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$outside -max 5000 $apb_in
set_input_delay {*}$outside -min 0 $apb_in
set_output_delay {*}$outside -max 5000 $apb_out
set_output_delay {*}$outside -min 0 $apb_out

# scan chain 7
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[7]}]

# Left free here, the enable fans out to every flip-flop and clock gate of
# both clocks. Its tree is bounded by half the shift period, which is the
# only mode in which it switches, instead of by a clk cycle or the
# mismatched edges of two unrelated clocks. Sign-off holds scan_en constant
# in both of its modes, where these paths do not exist.
if {$mode eq "flow"} {
    # The scan enable tree is bounded by half the shift period.
    set_max_delay 5000 -ignore_clock_latency -from [get_ports scan_en]
    # The enable is constant while a clock runs, so it has no hold check.
    set_false_path -hold -from [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# Both reset pins are asynchronous and reach only the first stage of their
# synchronizer.
set core_reset_first [get_cells -hierarchical core_reset_sync/stage1*]
set apb_reset_first [get_cells -hierarchical apb_reset_sync/stage1*]

# rst_n is bounded by one clk period into its synchronizer.
set_max_delay 941 -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_first
# The synchronizer absorbs the arrival, so rst_n has no hold check.
set_false_path -hold -from [get_ports rst_n] -to $core_reset_first

# presetn is bounded by one pclk period into its synchronizer.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_first
# The synchronizer absorbs the arrival, so presetn has no hold check.
set_false_path -hold -from [get_ports presetn] -to $apb_reset_first

# ---------------------------------------------------------------------------
# Configuration and status handshake between pclk and clk
# ---------------------------------------------------------------------------

set request_first [get_cells -hierarchical cfg_sync/req_synchronizer/stage1*]
set acknowledge_first [get_cells -hierarchical cfg_sync/ack_synchronizer/stage1*]

# The request enters a two-stage synchronizer. One clk period bounds its
# skew against the configuration word that it qualifies.
set_max_delay 941 -ignore_clock_latency -from [get_clocks pclk] -to $request_first
# The synchronizer absorbs the arrival, so the request has no hold check.
set_false_path -hold -from [get_clocks pclk] -to $request_first

# The acknowledge enters a two-stage synchronizer. One clk period bounds its
# skew against the status word that it qualifies.
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_first
# The synchronizer absorbs the arrival, so the acknowledge has no hold check.
set_false_path -hold -from [get_clocks clk] -to $acknowledge_first

# The data words are held stable from before the request rises until after
# the acknowledge is seen, so they are captured without a synchronizer.
set config_hold [get_cells -hierarchical cfg_sync/cfg_hold*]
set config_shadow [get_cells -hierarchical cfg_sync/shadow*]
set status_holding [get_cells -hierarchical cfg_sync/holding*]
set status_image [get_cells -hierarchical apb/image*]

# The configuration word reaches the core shadow within one clk period, so
# it settles well before its synchronized request.
set_max_delay 941 -ignore_clock_latency -from $config_hold -to $config_shadow
# The word is stable while it is sampled, so it has no hold check.
set_false_path -hold -from $config_hold -to $config_shadow

# The status word reaches the APB image within one clk period, so it
# settles well before its synchronized acknowledge.
set_max_delay 941 -ignore_clock_latency -from $status_holding -to $status_image
# The word is stable while it is sampled, so it has no hold check.
set_false_path -hold -from $status_holding -to $status_image
