# ===========================================================================
# Makefile : implementation flow of the track verifier
# ===========================================================================

FLOW_HOME     ?= /opt/orfs/flow
WORK          := build/flow
VARIANT       ?= base
RESULTS       := $(WORK)/results/asap7/tvu/$(VARIANT)

# Stock list plus DFFHQx4, which has no scan twin. Synthesis also leaves
# SLVT to timing repair.
DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=8

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

FLOOR_SCRIPTS := flow/floorplan.tcl flow/constants.tcl flow/macros.tcl flow/halos.tcl flow/pins.tcl flow/pdn.tcl flow/m8_straps.tcl
PLACE_SCRIPTS := flow/scan.tcl
CTS_SCRIPTS   := flow/cts.tcl flow/post_cts.tcl
FINAL_SCRIPTS := flow/final.tcl

# Stages after global placement read their own settings on top of the
# shared ones.
LAYOUT = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/layout.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=8 \
	DONT_USE_CELLS='$(DONT_USE)'

# A stage is redone when the content of its inputs changes, not their dates:
# each stage depends on a stamp that holds a digest of its inputs and is
# rewritten only when that digest changes. The digests are taken when make
# starts, so a stage whose inputs an earlier stage of the same call rebuilds
# needs a second call; 'make signoff' calls make once a stage.
STAMPS := $(WORK)/stamps/$(VARIANT)
content = $(shell mkdir -p $(STAMPS); f=$(STAMPS)/$(1); \
	d=$$(cat $(2) 2>/dev/null | sha1sum | cut -c1-40); \
	[ "$$(cat $$f 2>/dev/null)" = "$$d" ] || echo "$$d" > $$f; echo $$f)

.PHONY: synth floorplan place resize cts grt route final gds check-floorplan check-floorplan-final clean-flow

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(RESULTS)/1_2_yosys.v

$(RESULTS)/1_2_yosys.v: $(call content,synth,$(RTL) design.json flow/config.mk flow/synth.tcl)
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' do-yosys-canonicalize do-yosys

# ---------------------------------------------------------------------------
# Floorplan: constants swept, outline, banks, pins, taps, grid
# ---------------------------------------------------------------------------

floorplan: $(RESULTS)/2_floorplan.odb

$(RESULTS)/2_floorplan.odb: $(call content,floorplan,$(RESULTS)/1_2_yosys.v flow/tvu_func.sdc $(FLOOR_SCRIPTS)) | $(RESULTS)/1_2_yosys.v
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-1_synth do-floorplan

# ---------------------------------------------------------------------------
# Placement through global placement, with scan
# ---------------------------------------------------------------------------

place: $(RESULTS)/3_3_place_gp.odb

$(RESULTS)/3_3_place_gp.odb: $(call content,place,$(RESULTS)/2_floorplan.odb $(PLACE_SCRIPTS)) | $(RESULTS)/2_floorplan.odb
	$(ORFS) DONT_USE_CELLS='$(DONT_USE)' do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# ---------------------------------------------------------------------------
# Resizing and legalization
# ---------------------------------------------------------------------------

resize: $(RESULTS)/3_place.odb

$(RESULTS)/3_place.odb: $(call content,resize,$(RESULTS)/3_3_place_gp.odb flow/layout.mk) | $(RESULTS)/3_3_place_gp.odb
	$(LAYOUT) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# ---------------------------------------------------------------------------
# Clock tree and timing repair at both corners
# ---------------------------------------------------------------------------

cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_cts.odb: $(call content,cts,$(RESULTS)/3_place.odb flow/layout.mk $(CTS_SCRIPTS)) | $(RESULTS)/3_place.odb
	$(LAYOUT) do-cts

# ---------------------------------------------------------------------------
# Global and detailed routing, filler
# ---------------------------------------------------------------------------

grt: $(RESULTS)/5_1_grt.odb

$(RESULTS)/5_1_grt.odb: $(call content,grt,$(RESULTS)/4_cts.odb flow/layout.mk) | $(RESULTS)/4_cts.odb
	$(LAYOUT) do-5_1_grt

route: $(RESULTS)/5_route.odb

$(RESULTS)/5_route.odb: $(call content,route,$(RESULTS)/5_1_grt.odb flow/layout.mk) | $(RESULTS)/5_1_grt.odb
	$(LAYOUT) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ---------------------------------------------------------------------------
# Metal fill, final database and GDS
# ---------------------------------------------------------------------------

final: $(RESULTS)/6_final.odb

$(RESULTS)/6_final.odb: $(call content,final,$(RESULTS)/5_route.odb flow/layout.mk $(FINAL_SCRIPTS)) | $(RESULTS)/5_route.odb
	$(LAYOUT) do-finish

gds: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(call content,gds,$(RESULTS)/6_final.odb) | $(RESULTS)/6_final.odb
	$(LAYOUT) do-gds

# ---------------------------------------------------------------------------
# ECO on the routed database: slew and setup repair, incremental routing
# ---------------------------------------------------------------------------

# The repaired design is a variant of its own, so that the routed database
# stays as the flow wrote it. The flow's final report and GDS steps then run
# on it.
ECO_VARIANT   := $(VARIANT)-eco
FINAL         := $(WORK)/results/asap7/tvu/$(ECO_VARIANT)
LAYOUT_ECO = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/layout.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(ECO_VARIANT) NUM_CORES=8 \
	DONT_USE_CELLS='$(DONT_USE)'

.PHONY: eco eco-gds

eco: $(FINAL)/6_1_fill.odb

$(FINAL)/6_1_fill.odb: $(call content,eco,$(RESULTS)/6_final.odb $(RESULTS)/6_final.spef flow/eco.tcl flow/layout.mk) | $(RESULTS)/6_final.gds
	$(LAYOUT_ECO) run RUN_SCRIPT=flow/eco.tcl ECO_SOURCE=$(RESULTS) RUN_LOG_NAME_STEM=6_0_eco
	test -s $@

eco-gds: $(FINAL)/6_final.gds

$(FINAL)/6_final.gds: $(call content,eco-gds,$(FINAL)/6_1_fill.odb $(FINAL_SCRIPTS)) | $(FINAL)/6_1_fill.odb
	cp $(FINAL)/6_1_fill.sdc $(FINAL)/6_final.sdc
	$(LAYOUT_ECO) do-6_report do-gds

# ---------------------------------------------------------------------------
# Earlier ECOs
# ---------------------------------------------------------------------------

# Release 1.2 was laid out as a functional ECO on the routed database of
# release 1.1 (eco/*.patch on release 1.1's sources, flow/eco_cones.py,
# eco_netlist.py, eco_patch.tcl, eco_route.tcl, eco_trial.tcl and
# eco_frozen_list.py, scripts/eco_picture.py, signoff/tvu_eco.toml). The
# sources now hold those patches, so these files run at commit c666871 and
# are not part of the build or CI here.

# ---------------------------------------------------------------------------
# Hand-off views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC
# ---------------------------------------------------------------------------

VIEWS := build/views

# Views, pictures and the project's own checks read the final database.
HANDOFF ?= $(FINAL)

.PHONY: views check-lef

# Each corner's timing models are written in sessions of their own, the
# latest arrival first and then the earliest in a copy of it.
views:
	test -f $(HANDOFF)/6_final.gds
	mkdir -p $(VIEWS)
	for corner in SS FF; do \
		VIEW_DB=$(HANDOFF)/6_final.odb VIEW_SPEF=$(HANDOFF)/6_final.spef VIEW_CORNER=$$corner \
		VIEW_OUT=$(VIEWS) openroad -no_init -no_splash -exit scripts/views.tcl > $(VIEWS)/views_$$corner.log 2>&1 \
		|| { tail -20 $(VIEWS)/views_$$corner.log; exit 1; }; \
	done
	for corner in SS FF; do \
		sed -i '0,/^  comment *: "";/s//  comment : "Generated by make views (scripts\/views.tcl) from the final database";/' \
			$(VIEWS)/tvu_$$corner.lib; \
		grep -q 'comment : "Generated by make views' $(VIEWS)/tvu_$$corner.lib || exit 1; \
	done
	for corner in SS FF; do \
		VIEW_DB=$(HANDOFF)/6_final.odb VIEW_SPEF=$(HANDOFF)/6_final.spef VIEW_CORNER=$$corner \
		VIEW_OUT=$(VIEWS) openroad -no_init -no_splash -exit scripts/early_model.tcl > $(VIEWS)/early_model_$$corner.log 2>&1 \
		|| { tail -20 $(VIEWS)/early_model_$$corner.log; exit 1; }; \
		grep -q 'comment : "Generated by make views' $(VIEWS)/tvu_$${corner}_early.lib || exit 1; \
	done
	rm -f $(VIEWS)/tvu.sdc
	for mode in func shift; do \
		VIEW_DB=$(HANDOFF)/6_final.odb VIEW_SPEF=$(HANDOFF)/6_final.spef VIEW_CORNER=SS VIEW_SDC_MODE=$$mode \
		VIEW_OUT=$(VIEWS) openroad -no_init -no_splash -exit scripts/views.tcl > $(VIEWS)/views_$$mode.log 2>&1 \
		|| { tail -20 $(VIEWS)/views_$$mode.log; exit 1; }; \
		grep -q '^# Generated by make views' $(VIEWS)/tvu_$$mode.sdc || exit 1; \
	done
	python3 scripts/shape_lef.py $(VIEWS)/tvu_abstract.lef $(HANDOFF)/6_final.def $(VIEWS)/tvu.lef
	cp $(HANDOFF)/6_final.gds $(VIEWS)/tvu.gds
	cp $(HANDOFF)/6_final.spef $(VIEWS)/tvu.spef
	ls -l $(VIEWS)

check-lef:
	python3 scripts/check_lef.py $(VIEWS)/tvu.lef

# The committed views (views/), which sign-off holds to a fresh build.
.PHONY: views-commit
views-commit:
	mkdir -p views
	cp $(VIEWS)/tvu.lef $(VIEWS)/tvu_SS.lib $(VIEWS)/tvu_FF.lib \
		$(VIEWS)/tvu_SS_early.lib $(VIEWS)/tvu_FF_early.lib \
		$(VIEWS)/tvu_func.sdc $(VIEWS)/tvu_shift.sdc views/

# The Liberty models, read as a chip's timer reads them, against the
# block's own port timing, one corner a session, at 4 and 16 fF on the
# outputs.
VIEW_CHECK_DB   ?= $(HANDOFF)/6_final.odb
VIEW_CHECK_SPEF ?= $(HANDOFF)/6_final.spef

.PHONY: check-views check-views-fault

check-views:
	for model in tvu_SS tvu_FF tvu_SS_early tvu_FF_early; do test -f $(VIEWS)/$$model.lib || exit 1; done
	status=0; \
	for corner in SS FF; do \
		CHECK_DB=$(VIEW_CHECK_DB) CHECK_SPEF=$(VIEW_CHECK_SPEF) CHECK_CORNER=$$corner \
		CHECK_VIEWS=$(VIEWS) CHECK_OUT=$(VIEWS) \
		openroad -no_init -no_splash -exit scripts/check_views.tcl > $(VIEWS)/check_views_$$corner.log 2>&1 || status=1; \
		grep -v '^#' $(VIEWS)/check_views_$$corner.txt || status=1; \
	done; \
	exit $$status

# Copies of the SS models with one setup arc moved, one hold arc removed,
# one latest and one earliest output table moved, which the check must
# fail, each in its own row.
check-views-fault:
	CHECK_DB=$(VIEW_CHECK_DB) CHECK_SPEF=$(VIEW_CHECK_SPEF) CHECK_CORNER=SS CHECK_VIEWS=$(VIEWS) \
		CHECK_OUT=$(VIEWS)/fault CHECK_FAULT=1 CHECK_LOADS=4 CHECK_GROUPS="obs_in obs_out trk_in trk_out" \
		openroad -no_init -no_splash -exit scripts/check_views.tcl > $(VIEWS)/check_views_fault.log 2>&1; \
		test $$? -eq 1 || exit 1; \
		grep -v '^#' $(VIEWS)/fault/check_views_SS.txt | grep -E ' miss(ing)?(:|$$)' > $(VIEWS)/fault/misses.txt; \
		cat $(VIEWS)/fault/misses.txt; \
		for row in '^obs_in +SS +setup .* miss$$' '^trk_in +SS +hold .*missing: trk_ready no model arc' \
			'^obs_out +SS +clock to output, min .* miss$$' '^trk_out +SS +clock to output, max .* miss$$'; do \
			grep -q -E "$$row" $(VIEWS)/fault/misses.txt || { echo "check-views-fault: no row $$row"; exit 1; }; \
		done; \
		test $$(wc -l < $(VIEWS)/fault/misses.txt) -eq 4 || { echo "check-views-fault: a row other than the four faults misses"; exit 1; }

# The SDC views, read by OpenSTA alone on the views' netlist and parasitics,
# against the flow's own constraints, each mode and each side in a session
# of its own.
.PHONY: check-sdc check-sdc-fault

check-sdc:
	for view in tvu.v tvu.spef tvu_func.sdc tvu_shift.sdc; do test -f $(VIEWS)/$$view || exit 1; done
	CHECK_SDC_VIEWS=$(VIEWS) CHECK_SDC_SPEF=$(VIEWS)/tvu.spef CHECK_SDC_DB=$(VIEW_CHECK_DB) CHECK_SDC_OUT=$(VIEWS) \
		sta -no_init -no_splash -exit scripts/check_sdc.tcl > $(VIEWS)/check_sdc.log 2>&1; \
	status=$$?; grep -v '^#' $(VIEWS)/check_sdc.txt || status=1; \
	grep -q '^check_sdc: PASS' $(VIEWS)/check_sdc.log || status=1; \
	exit $$status

# Copies of the func view with one output delay removed, with a source line
# and with a port that does not exist, which the check must fail, each on
# its own row.
check-sdc-fault:
	for fault in output_delay source object; do \
		CHECK_SDC_VIEWS=$(VIEWS) CHECK_SDC_SPEF=$(VIEWS)/tvu.spef CHECK_SDC_DB=$(VIEW_CHECK_DB) CHECK_SDC_OUT=$(VIEWS)/fault_$$fault \
		CHECK_SDC_MODES=func CHECK_SDC_FAULT=$$fault \
			sta -no_init -no_splash -exit scripts/check_sdc.tcl > $(VIEWS)/check_sdc_$$fault.log 2>&1; \
		test $$? -eq 1 || { echo "check-sdc-fault: $$fault not caught"; exit 1; }; \
		case $$fault in \
			output_delay) row='^func +port slacks .* miss: ' ;; \
			source) row='^func +view file .* miss: line [0-9]+ (has source|runs source)' ;; \
			object) row='^func +view read .* miss: Warning.*trk_ready_in' ;; \
		esac; \
		grep -E "$$row" $(VIEWS)/fault_$$fault/check_sdc.txt || { echo "check-sdc-fault: no row $$row"; exit 1; }; \
	done

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

check-floorplan:
	FLOORPLAN_DB=$(RESULTS)/3_3_place_gp.odb openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

check-floorplan-final:
	FLOORPLAN_DB=$(HANDOFF)/6_final.odb FLOORPLAN_ROUTED=1 openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

clean-flow:
	rm -rf $(WORK)

# ---------------------------------------------------------------------------
# Function checks and CI
# ---------------------------------------------------------------------------

SIGNOFF_OUT := build/signoff

.PHONY: model cases-current unit function early ci

model:
	python3 model/test_model.py
	python3 scripts/check_recip_table.py

# the committed cases must be what the generator writes
cases-current:
	python3 model/gen_cases.py
	git diff --exit-code --stat -- tests/cases model/cases.txt

unit:
	bash scripts/unit.sh

function:
	signoff run signoff/tvu.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/function

early: place
	signoff run signoff/tvu.toml --early $(RESULTS)/3_3_place_gp.odb -j 8 --out $(SIGNOFF_OUT)/early

# The function checks, with their log kept for CI
.PHONY: functions
functions:
	mkdir -p $(SIGNOFF_OUT)
	signoff run signoff/tvu.toml --only lock,design,bench,coverage,mutants -j 8 --out $(SIGNOFF_OUT)/function \
		> $(SIGNOFF_OUT)/function.log 2>&1; \
	status=$$?; cat $(SIGNOFF_OUT)/function.log; exit $$status

# The function checks run beside the flow to global placement, as a second
# make of their own: the flow's stages must not run side by side.
ci: model cases-current unit reset-sim bench-faults
	mkdir -p $(SIGNOFF_OUT)
	$(MAKE) --no-print-directory functions > $(SIGNOFF_OUT)/functions.log 2>&1 & functions=$$!; \
	status=0; \
	$(MAKE) --no-print-directory early || status=1; \
	wait $$functions || status=1; \
	cat $(SIGNOFF_OUT)/functions.log; \
	exit $$status
	$(MAKE) --no-print-directory check-floorplan check-latency scan-sim

# ---------------------------------------------------------------------------
# Reset and scan simulations
# ---------------------------------------------------------------------------

.PHONY: reset-sim scan-sim

reset-sim:
	bash scripts/reset_sim.sh

# Runs on the placed database as it stands (CI), or on SCAN_DB.
SCAN_DB ?= $(RESULTS)/3_3_place_gp.odb
scan-sim:
	bash scripts/scan_sim.sh $(SCAN_DB)

# ---------------------------------------------------------------------------
# Fixed latencies and the per-lane table
# ---------------------------------------------------------------------------

.PHONY: check-latency lane-table

# Runs on the placed database (CI), or on NETLIST_DB.
NETLIST_DB ?= $(RESULTS)/3_3_place_gp.odb
check-latency:
	NETLIST_DB=$(NETLIST_DB) openroad -no_init -no_splash -exit scripts/check_latency.tcl

# The specification's per-lane table is built here from the final database
# and copied into doc/ by lane-table-commit, which names RUN_NAME as its
# source.
RUN_NAME ?= the final database
lane-table:
	openroad -python -no_splash scripts/lane_lengths.py $(HANDOFF)/6_final.odb build/lane_lengths.txt
	ROUTED_DB=$(HANDOFF)/6_final.odb SPEF=$(HANDOFF)/6_final.spef LENGTHS=build/lane_lengths.txt \
		TABLE=build/lane_table.txt openroad -no_init -no_splash -exit scripts/lane_table.tcl
	NETLIST_DB=$(HANDOFF)/6_final.odb openroad -no_init -no_splash -exit scripts/check_latency.tcl > build/lane_latency.log
	python3 scripts/lane_table_rst.py build/lane_table.txt build/lane_latency.log "$(RUN_NAME)" build/lane_table.rst

.PHONY: lane-table-commit
lane-table-commit:
	test -f build/lane_table.txt -a -f build/lane_latency.log
	python3 scripts/lane_table_rst.py build/lane_table.txt build/lane_latency.log "$(RUN_NAME)" doc/lane_table.rst

# ---------------------------------------------------------------------------
# Sign-off: every stage from a clean checkout, the views, the sign-off run
# and the project's own scripts
# ---------------------------------------------------------------------------

.PHONY: signoff own-checks

# The sign-off run of make signoff applies the release bars, so that one
# call from a clean checkout is the release run: the figures are compared
# with runs/signoff.csv rather than written (SIGNOFF_FLAGS=--record writes
# them). The own scripts run beside it on the same final database; the
# flow's stages keep their fixed thread count (NUM_CORES).
SIGNOFF_FLAGS ?= --release

# One make call a stage, so that each stage sees the digests of what the
# stage before it built.
signoff:
	for stage in synth floorplan place resize cts grt route final gds eco eco-gds views; do \
		$(MAKE) --no-print-directory $$stage || exit 1; \
	done
	status=0; \
	signoff run signoff/tvu.toml -j 8 $(SIGNOFF_FLAGS) > build/signoff_run.log 2>&1 & run=$$!; \
	$(MAKE) --no-print-directory own-checks > build/own_checks.log 2>&1 || status=1; \
	wait $$run || status=1; \
	cat build/own_checks.log build/signoff_run.log; \
	exit $$status

# The project's checks of what sign-off does not judge, on the final layout.
# The floorplan check runs on the base's placed database, where it judges
# the utilization, and on the final one.
own-checks:
	status=0; \
	for target in check-floorplan check-floorplan-final reset-sim check-lef check-views check-sdc lane-table hold-buffers; do \
		$(MAKE) --no-print-directory $$target || { echo "own-checks: $$target failed"; status=1; }; \
	done; \
	$(MAKE) --no-print-directory check-latency NETLIST_DB=$(HANDOFF)/6_final.odb || { echo "own-checks: check-latency failed"; status=1; }; \
	$(MAKE) --no-print-directory scan-sim SCAN_DB=$(HANDOFF)/6_final.odb || { echo "own-checks: scan-sim failed"; status=1; }; \
	exit $$status

# ---------------------------------------------------------------------------
# Layout and placement pictures (generated, committed)
# ---------------------------------------------------------------------------

.PHONY: picture placement-picture grid-picture

picture:
	$${PYTHON_EXE:-python3} scripts/picture.py $(HANDOFF)/6_final.gds doc/images/routed.png

# The supply straps on M8 and M9, the whole die and a box at the west edge
GRID_DETAIL ?= 0 40 30 60

grid-picture:
	$${PYTHON_EXE:-python3} scripts/grid_picture.py $(HANDOFF)/6_final.gds \
		doc/images/grid.png doc/images/grid_detail.png $(GRID_DETAIL)

placement-picture:
	openroad -python -no_splash scripts/placement_picture.py $(RESULTS)/3_place.odb doc/images/placed.png

# ---------------------------------------------------------------------------
# Hold repair buffers by path class, after the tree and in the final layout
# ---------------------------------------------------------------------------

.PHONY: hold-buffers

hold-buffers:
	for database in $(RESULTS)/4_cts.odb $(HANDOFF)/6_final.odb; do \
		echo "$$database"; \
		HOLD_DB=$$database openroad -no_init -no_splash -exit scripts/hold_buffers.tcl | grep '^hold_buffers' || exit 1; \
	done

# ---------------------------------------------------------------------------
# The project's own checks, each run once on a bad input
# ---------------------------------------------------------------------------

.PHONY: own-checks-fail

own-checks-fail:
	bash scripts/own_checks_fail.sh

# ---------------------------------------------------------------------------
# The top-level bench on RTL with one-line faults (tests/cases/faults), each
# of which its named run must fail; and once on the RTL as it is, which the
# script must report as not caught
# ---------------------------------------------------------------------------

.PHONY: bench-faults bench-faults-bad

bench-faults:
	bash scripts/bench_faults.sh

bench-faults-bad:
	mkdir -p build
	BENCH_FAULTS_OUT=build/bench_faults_bad bash scripts/bench_faults.sh --bad > build/bench_faults_bad.log 2>&1; \
		test $$? -eq 1 || { cat build/bench_faults_bad.log; echo "bench-faults-bad: the script did not fail"; exit 1; }
	grep '^NOT CAUGHT admit_strict' build/bench_faults_bad.log

# ---------------------------------------------------------------------------
# Block-level proofs for the surviving mutants (not in CI, about 20 minutes)
# ---------------------------------------------------------------------------

.PHONY: prove-mutants prove-mutants-bad

prove-mutants:
	bash scripts/prove_mutants.sh

# A patch that inverts trk_valid, which the proof must report as failed.
prove-mutants-bad:
	mkdir -p build
	PROVE_DIR=build/prove_mutants_bad bash scripts/prove_mutants.sh --bad > build/prove_mutants_bad.log 2>&1; \
		test $$? -eq 1 || { echo "prove-mutants-bad: the proof did not fail"; exit 1; }
	grep 'prove_mutants: bad_trk_valid_inverted FAILED' build/prove_mutants_bad.log

# ---------------------------------------------------------------------------
# Clock insertion delay and skew of the final layout
# ---------------------------------------------------------------------------

.PHONY: clock-insertion

INSERTION_OUT ?= build/insertion

# One corner a session, as the views are written.
clock-insertion:
	mkdir -p $(INSERTION_OUT)
	for corner in SS FF; do \
		INSERTION_DB=$(HANDOFF)/6_final.odb INSERTION_SPEF=$(HANDOFF)/6_final.spef INSERTION_CORNER=$$corner \
		INSERTION_VIEWS=$(VIEWS) INSERTION_OUT=$(INSERTION_OUT) \
		openroad -no_init -no_splash -exit scripts/clock_insertion.tcl > $(INSERTION_OUT)/clock_insertion_$$corner.log 2>&1 \
		|| { tail -20 $(INSERTION_OUT)/clock_insertion_$$corner.log; exit 1; }; \
		grep -v '^#' $(INSERTION_OUT)/clock_insertion_$$corner.txt; \
	done

# ---------------------------------------------------------------------------
# Outline, pins and supply straps as the views give them
# ---------------------------------------------------------------------------

.PHONY: lef-figures

lef-figures:
	python3 scripts/lef_figures.py $(VIEWS)/tvu.lef $(HANDOFF)/6_final.def
