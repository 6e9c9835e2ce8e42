# ===========================================================================
# config.mk : flow settings of the track verifier
# ===========================================================================

export PLATFORM               = asap7
export DESIGN_NAME            = tvu
export DESIGN_NICKNAME        = tvu

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export VERILOG_FILES         ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
export SDC_FILE               = flow/tvu_func.sdc

export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# The first flavour gives flip-flops, ties, taps and clock buffers.
export ASAP7_USE_VT           = LVT RVT SLVT

# Slow corner for mapping and for every stage, fast corner for hold.
export CORNER                 = WC
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

export SYNTH_SCRIPT           = flow/synth.tcl

# Keep every unit as a module, so that cell names carry the unit.
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The kit's full-adder map (FAx1, HAxp5) is slow at this clock, so adders go
# to ABC's speed script as plain logic.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA               = 0

# Logic budget of a cycle: 941 ps less uncertainty, derate, clock to output,
# setup and skew.
export ABC_CLOCK_PERIOD_IN_PS = 770

# The reciprocal's seed table is a case ROM of about 10 kbit, mapped to logic.
export SYNTH_MEMORY_MAX_BITS  = 16384

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

export PRE_FLOORPLAN_TCL      = flow/floorplan.tcl
export IO_CONSTRAINTS         = flow/pins.tcl
export MACRO_PLACEMENT_TCL    = flow/macros.tcl
export POST_MACRO_PLACE_TCL   = flow/halos.tcl
export MACRO_PLACE_HALO       = 2.16 2.16
export MACRO_ROWS_HALO_X      = 2.16
export MACRO_ROWS_HALO_Y      = 2.16
export PDN_TCL                = flow/pdn.tcl

# Frozen outline (specification, section on the outline): die bounding box,
# inner corner of the notch and core inset, in um.
export TVU_DIE_WIDTH          = 256.932
export TVU_DIE_HEIGHT         = 160.650
export TVU_NOTCH_X            = 154.170
export TVU_NOTCH_Y            = 88.290
export TVU_CORE_MARGIN        = 1.08

# M9 supply straps, read by the grid and by the bank placement: the first
# strap's centre at the offset from the core's west edge, the other net's
# half a pitch further.
export TVU_STRAP_WIDTH        = 1.6
export TVU_STRAP_PITCH        = 12.0
export TVU_STRAP_OFFSET       = 2.0

# M8 supply straps, drawn over a rail of their own net after the grid
# generator: the first on the rail of this index above the lowest, one
# every TVU_M8_RAILS rails for each net, the other net's half way between.
export POST_PDN_TCL           = flow/m8_straps.tcl
export TVU_M8_WIDTH           = 0.24
export TVU_M8_CLEARANCE       = 0.12
export TVU_M8_RAILS           = 46
export TVU_M8_FIRST_RAIL      = 11

export MIN_ROUTING_LAYER      = M2
export MAX_ROUTING_LAYER      = M7

# Routed and extracted, hold at FF came out up to 6.7 ps below the flow's
# estimate at global routing away from the banks (run 007: repaired to 8 ps,
# 1.3 ps at sign-off), so repair aims 12 ps above the limit.
export HOLD_SLACK_MARGIN      = 12
export SETUP_SLACK_MARGIN     = 0

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export PLACE_DENSITY          = 0.60

# The lane and centre regions (PLACE_REGIONS=1) are off by default. The
# global placer charges every region with all fixed area of the die, the
# notch included (11,046 um2 against a 4,290 um2 region), so each region's
# target density goes negative (GPL-0302) and its overflow stalls at 1.3
# to 4.7.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(if $(filter 1,$(PLACE_REGIONS)),flow/regions.tcl,)
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# Scan flops replace the plain ones before placement, and the chains are
# stitched once the cells have places.
export PRE_GLOBAL_PLACE_TCL   = flow/scan.tcl
export POST_GLOBAL_PLACE_TCL  = flow/scan.tcl
