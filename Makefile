# Build and checks of the trace buffer; tools/README.rst names the tools

SHELL := /bin/bash
.SHELLFLAGS := -euo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SECONDEXPANSION:
MAKEFLAGS += --no-builtin-rules

BUILD := build
LEVELS := dtb_thread dtb_top
export FLOW_HOME ?= /opt/orfs/flow
STAMP := scripts/stamp

# kit, slow corner
# The first library sets the time unit (ps), and the SRAM's comes last.
LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
VT_FLAVOURS := RVT LVT SLVT
SLOW_LIBS := $(foreach vt,$(VT_FLAVOURS),$(foreach group,SEQ INVBUF SIMPLE AO OA,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_2*.lib*)))
SRAM_LIB := $(LIB_DIR)/fakeregfile_64x64.lib

# levels
# A level's RTL is the file list of its sign-off design file, or all of rtl/ until that exists.
design_files = $(shell jq -r '.files[]' designs/$1.json 2>/dev/null)
RTL_ALL := rtl/dtb_pkg.sv $(filter-out rtl/dtb_pkg.sv,$(sort $(wildcard rtl/*.sv)))
RTL_dtb_thread := $(or $(call design_files,dtb_thread),$(RTL_ALL))
RTL_dtb_top := $(or $(call design_files,dtb_top),$(RTL_ALL))
SDC_dtb_thread := constraints/dtb_thread.func.sdc
SDC_dtb_top := constraints/dtb_top.func.sdc
CLOCKS_dtb_thread := core_clk
CLOCKS_dtb_top := core_clk fab_clk
BOXES_dtb_top := dtb_thread
VIEW_dtb_top := $(BUILD)/dtb_thread/views/dtb_thread_ss.lib

include tools/tools.mk
include flow/layout.mk
include scripts/checks.mk
include scripts/targets.mk
include eco/eco.mk

.DEFAULT_GOAL := ci

.PHONY: FORCE bench model ci signoff
FORCE:

# stage stamps
# Every stage depends on its stamp, not on its sources. The checkout is laid anew with new dates
# while build/ stays, so scripts/stamp rewrites a stamp only when the hash of the stage's input
# files and settings changes.
$(BUILD)/%/stamps/synth: FORCE
	@$(STAMP) $@ tools/synth.tcl $(RTL_$*) $(SDC_$*) /opt/signoff/sdc.tcl $(VIEW_$*) \
		-- $(SLOW_LIBS) $(SRAM_LIB) $(BOXES_$*) $(SYNTH_VERSION)

$(BUILD)/%/stamps/eq: $$(call last_database,$$*) $(BUILD)/$$*/synth/$$*.v FORCE
	@$(STAMP) $@ tools/eq/job.py $(RTL_$*) $(call last_netlist,$*) $(BUILD)/$*/synth/$*.v \
		-- $(SLOW_LIBS) $(SRAM_LIB) $(BOXES_$*) $(CLOCKS_$*) $(EQ_BUDGET_S) $(SYNTH_VERSION) $(EQ_VERSION)

# synthesis
SYNTH_NETLISTS := $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/$(level).v)
$(BUILD)/dtb_thread/synth/dtb_thread.v: $(BUILD)/dtb_thread/stamps/synth
$(BUILD)/dtb_top/synth/dtb_top.v: $(BUILD)/dtb_top/stamps/synth
$(SYNTH_NETLISTS): level = $(basename $(@F))
$(SYNTH_NETLISTS):
	rm -rf $(@D)
	mkdir -p $(@D)
	cp $(SDC_$(level)) $(@D)/$(level).sdc
	@echo "synthesis of $(level), log in $(@D)/synth.log"
	@$(call synthesize,$(level))
	@grep -h "\[FLOW-040\]" $(@D)/synth.log
	@cat $(@D)/reports/cells.txt

synth-%: $(BUILD)/$$*/synth/$$*.v ;

# equivalence of the last netlist of the flow with the RTL
# Once a level has been placed, its last netlist is the placed one, and the placed database is
# brought up to date before the proof.
last_netlist = $(firstword $(wildcard $(BUILD)/$1/3_4_place.v) $(BUILD)/$1/synth/$1.v)
last_database = $(if $(wildcard $(BUILD)/$1/3_4_place.v),$(BUILD)/$1/3_4_place.odb,$(BUILD)/$1/synth/$1.v)

$(BUILD)/%/eq/passed: $(BUILD)/%/stamps/eq
	$(call prove,$*,$(call last_netlist,$*))
	touch $@

eq-%: $(BUILD)/$$*/eq/passed ;

# sign-off before routing, on the placed DEF or else the synthesized netlist
early_input = $(firstword $(wildcard $(BUILD)/$1/3_4_place.def) $(BUILD)/$1/synth/$1.v)

early-%: $$(call last_database,$$*)
	signoff run signoff/$*.toml --early $(call early_input,$*) --out $(BUILD)/signoff/$*.early

# sources, bench, coverage and mutants, as CI runs them
function-%:
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/$*.function

# bench runs, each in Verilator and in the simulator
BENCH_DESIGN := designs/dtb_top.json
bench_query = $(shell jq -r '$1' $(BENCH_DESIGN))
BENCH_TOP = $(call bench_query,.bench.top)
BENCH_FILES = $(call bench_query,.files[]) $(call bench_query,.bench.files[])
BENCH_MODELS = $(filter-out $(BENCH_FILES),$(wildcard sim/*.sv))
BENCH_PERIOD = $(call bench_query,.clocks[0].period_ns)
BENCH_RUNS = $(shell jq '.bench.plusargs | keys[]' $(BENCH_DESIGN))
bench_args = $(call bench_query,.bench.plusargs[$1]) +period_ns=$(BENCH_PERIOD)
comma := ,
space := $(subst x, ,x)
bench_name = $(subst $(space),$(comma),$(subst +,,$(call bench_query,.bench.plusargs[$1])))

# Each run records its exit status in its log, so that every run goes ahead and the summary judges all.
define bench_run
	timeout 600 $(BUILD)/bench/verilator/V$(BENCH_TOP) $(call bench_args,$1) > $(BUILD)/bench/$2.verilator.log 2>&1 \
		&& echo "exit 0" >> $(BUILD)/bench/$2.verilator.log || echo "exit $$?" >> $(BUILD)/bench/$2.verilator.log
	timeout 600 $(call simulate,$(BENCH_TOP),$(BENCH_MODELS) $(BENCH_FILES),$(call bench_args,$1),1) > $(BUILD)/bench/$2.sim.log 2>&1 \
		&& echo "exit 0" >> $(BUILD)/bench/$2.sim.log || echo "exit $$?" >> $(BUILD)/bench/$2.sim.log

endef

# partition testbench, the extra bench of the partition's sign-off
THREAD_BENCH_TOP := dtb_thread_tb
THREAD_BENCH_FILES = $(shell jq -r '.files[]' designs/dtb_thread.json) tb/dtb_thread_tb.sv
THREAD_BENCH_ARGS = +test=reset_pulse +period_ns=$(BENCH_PERIOD)

define thread_bench_run
	timeout 600 $(BUILD)/bench/thread/V$(THREAD_BENCH_TOP) $(THREAD_BENCH_ARGS) > $(BUILD)/bench/thread.verilator.log 2>&1 \
		&& echo "exit 0" >> $(BUILD)/bench/thread.verilator.log || echo "exit $$?" >> $(BUILD)/bench/thread.verilator.log
	timeout 600 $(call simulate,$(THREAD_BENCH_TOP),$(BENCH_MODELS) $(THREAD_BENCH_FILES),$(THREAD_BENCH_ARGS),1) > $(BUILD)/bench/thread.sim.log 2>&1 \
		&& echo "exit 0" >> $(BUILD)/bench/thread.sim.log || echo "exit $$?" >> $(BUILD)/bench/thread.sim.log
endef

# Verilator's C++ is built without optimisation: at -Os the largest file of the bench took over
# half an hour to compile, and the runs take seconds either way.
bench: $(BENCH_DESIGN)
	rm -rf $(BUILD)/bench
	mkdir -p $(BUILD)/bench
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module $(BENCH_TOP) \
		-MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0" -Mdir $(BUILD)/bench/verilator \
		$(BENCH_MODELS) $(BENCH_FILES) > $(BUILD)/bench/verilator.log 2>&1
	$(foreach run,$(BENCH_RUNS),$(call bench_run,$(run),$(call bench_name,$(run))))
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 --top-module $(THREAD_BENCH_TOP) \
		-Mdir $(BUILD)/bench/thread $(BENCH_MODELS) $(THREAD_BENCH_FILES) > $(BUILD)/bench/thread.log 2>&1
	$(thread_bench_run)
	scripts/bench_summary $(BUILD)/bench/*.verilator.log $(BUILD)/bench/*.sim.log

model:
	$(MAKE) -C model

# continuous integration
# Every step runs, and the summary line counts them. A step whose target is missing fails.
CI_STEPS := function-dtb_thread function-dtb_top place-dtb_thread eq-dtb_thread eq-dtb_top \
	early-dtb_thread early-dtb_top check-floorplan-dtb_thread check-floorplan-case \
	scan-shift-dtb_thread scan-shift-case x-after-reset-case check-targets-case check-feed-points-case

ci:
	@failed=(); \
	for step in $(CI_STEPS); do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || failed+=($$step); \
	done; \
	echo "ci: $$(( $(words $(CI_STEPS)) - $${#failed[@]} )) passed, $${#failed[@]} failed"; \
	if (( $${#failed[@]} )); then echo "failed: $${failed[*]}"; exit 1; fi

# both levels to GDS and the whole sign-off, then the late change and its sign-off, outside CI
# The layouts are built first, one after the other, since the top reads the partition's views.
# The sign-off runs then go side by side at fixed core counts: the two partition runs, then the
# two top runs, whose levels check reads the partition runs' reports, with the equivalence proofs
# and the gate-level checks beside them, and last flat timing and the targets, which read the
# top runs' extraction and IR reports. Every step runs, and the summary line counts them.
SIGNOFF_BUILD := final-dtb_thread final-dtb_top eco eco-views
# Steps joined by + run one after the other within their phase. The core counts keep each phase
# at 14 of the 15 cores (the proofs, simulations and flat timing take four each, the hand-off's
# constraint sessions three).
SIGNOFF_PHASES := \
	"signoff-run-dtb_thread signoff-run-dtb_thread.eco eq-dtb_thread+eq-dtb_top+check-feed-points" \
	"signoff-run-dtb_top signoff-run-dtb_top.eco own-checks+own-checks-eco+eco-collision+eco-spares-case" \
	"flat-timing+flat-timing-case flat-timing-eco handoff+handoff-sdc-check+handoff-sdc-check-case+scan-en-report+scan-en-report-case+lockup-report-dtb_top+lockup-report-case+pin-spans+pin-spans-case" \
	"check-targets check-targets-eco"
SIGNOFF_STEPS := $(SIGNOFF_BUILD) $(subst +, ,$(subst ",,$(SIGNOFF_PHASES)))
SIGNOFF_CORES_dtb_thread := 5
SIGNOFF_CORES_dtb_thread.eco := 5
SIGNOFF_CORES_dtb_top := 5
SIGNOFF_CORES_dtb_top.eco := 5
SIGNOFF_LOGS := $(BUILD)/signoff/logs
# SIGNOFF_RELEASE=1 applies the release bars, SIGNOFF_RECORD=1 writes the figures to runs/.
SIGNOFF_FLAGS = $(if $(SIGNOFF_RELEASE),--release) $(if $(SIGNOFF_RECORD),--record)

.PHONY: own-checks own-checks-eco
signoff:
	@failed=(); start=$$SECONDS; mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/failed; \
	for step in $(SIGNOFF_BUILD); do \
		echo "== $$step"; \
		$(MAKE) --no-print-directory $$step || failed+=($$step); \
	done; \
	for phase in $(SIGNOFF_PHASES); do \
		pids=(); names=(); \
		for job in $$phase; do \
			( for step in $${job//+/ }; do \
				echo "== $$step, log in $(SIGNOFF_LOGS)/$$step.log"; \
				if $(MAKE) --no-print-directory $$step > $(SIGNOFF_LOGS)/$$step.log 2>&1; then \
					echo "$$step: passed after $$(( SECONDS - start )) s"; \
				else \
					echo "$$step: failed after $$(( SECONDS - start )) s"; echo $$step >> $(SIGNOFF_LOGS)/failed; \
				fi; \
				tail -3 $(SIGNOFF_LOGS)/$$step.log; \
			done ) & \
			pids+=($$!); \
		done; \
		wait $${pids[@]}; \
	done; \
	if [[ -f $(SIGNOFF_LOGS)/failed ]]; then failed+=($$(cat $(SIGNOFF_LOGS)/failed)); fi; \
	echo "signoff: $$(( $(words $(SIGNOFF_STEPS)) - $${#failed[@]} )) passed, $${#failed[@]} failed in $$(( SECONDS - start )) s"; \
	if (( $${#failed[@]} )); then echo "failed: $${failed[*]}"; exit 1; fi

signoff-run-%:
	signoff run signoff/$*.toml -j $(or $(SIGNOFF_CORES_$*),6) $(SIGNOFF_FLAGS) --out $(BUILD)/signoff/$*

# IR feed points of the top's sign-off, both configurations
# Until the core's pad plan is known, the feed model has pads of 16 um on a 40 um grid for each
# rail, the VDD pads centred on odd multiples of 20 um in both directions and the VSS pads 20 um
# north of them.
FEED_POINTS := signoff/dtb_top.feeds.toml
FEED_DEF := $(BUILD)/dtb_top/6_final.def
feed_points = python3 scripts/feed_points.py --def $1 --layer M9 --pad-size 16 --pad-pitch 40 \
	--first-pad VDD=20,20 --first-pad VSS=20,40

.PHONY: feed-points check-feed-points check-feed-points-case
feed-points:
	$(call feed_points,$(FEED_DEF)) --out $(FEED_POINTS)

check-feed-points:
	$(call feed_points,$(FEED_DEF)) --check $(FEED_POINTS)

# A list with one point moved must fail the comparison, and a strip with a VDD strap missing and
# a VSS strap bent out of line must give no list at all.
FEED_CASE := $(BUILD)/feed_points_case
FEED_CASE_FAILS := "VDD pad at (60.000, 20.000) lies over no M9 strap" "VDD pad at (60.000, 60.000) lies over no M9 strap" \
	"bad.def:20: unparsed M9 shape"

check-feed-points-case:
	@rm -rf $(FEED_CASE)
	@mkdir -p $(FEED_CASE)
	$(call feed_points,tests/cases/feed_points_strip.def) --out $(FEED_CASE)/strip.toml
	sed -f tests/cases/feed_points_moved.sed $(FEED_CASE)/strip.toml > $(FEED_CASE)/moved.toml
	@if $(call feed_points,tests/cases/feed_points_strip.def) --check $(FEED_CASE)/moved.toml > $(FEED_CASE)/moved.txt; then \
		cat $(FEED_CASE)/moved.txt; echo "check-feed-points-case: the comparison passed a moved point"; exit 1; fi
	@cat $(FEED_CASE)/moved.txt
	@grep -q '^+.*\["M9", 24.480, 83.08\]' $(FEED_CASE)/moved.txt \
		|| { echo "check-feed-points-case: the comparison did not name the moved point"; exit 1; }
	sed -f tests/cases/feed_points_bad.sed tests/cases/feed_points_strip.def > $(FEED_CASE)/bad.def
	@if $(call feed_points,$(FEED_CASE)/bad.def) --out $(FEED_CASE)/bad.toml > $(FEED_CASE)/bad.txt; then \
		cat $(FEED_CASE)/bad.txt; echo "check-feed-points-case: a list was written from a bad strip"; exit 1; fi
	@cat $(FEED_CASE)/bad.txt
	@for line in $(FEED_CASE_FAILS); do \
		grep "^FAIL: " $(FEED_CASE)/bad.txt | grep -qF "$$line" \
			|| { echo "check-feed-points-case: no failure on $$line"; exit 1; }; \
	done
	@test ! -e $(FEED_CASE)/bad.toml || { echo "check-feed-points-case: a list was written from a bad strip"; exit 1; }
	@echo "check-feed-points-case: a moved point and a bad strip failed, as they must"

# scan shift and outputs after reset on the final netlists, frozen and changed
own-checks:
	$(MAKE) scan-shift-dtb_thread scan-shift-dtb_top x-after-reset \
		CHECK_NETLIST_dtb_thread=$(BUILD)/dtb_thread/6_final.v CHECK_NETLIST_dtb_top=$(BUILD)/dtb_top/6_final.v

own-checks-eco:
	$(MAKE) scan-shift-dtb_thread scan-shift-dtb_top x-after-reset \
		CHECK_NETLIST_dtb_thread=$(ECO)/dtb_thread/6_final.v CHECK_NETLIST_dtb_top=$(BUILD)/dtb_top/6_final.v

# layout pictures of the routed levels in doc/images, generated by scripts/picture.tcl
doc/images/dtb_top.png: $(BUILD)/dtb_top/6_final.def scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEVEL=dtb_top DEF=$< PICTURE=$@ ROUTES=1 WIDTH=900 \
		$(OPENROAD) -exit -no_splash scripts/picture.tcl > $(BUILD)/dtb_top/logs/readme_picture.log 2>&1

doc/images/dtb_thread.png: $(BUILD)/dtb_thread/6_final.def scripts/picture.tcl
	@mkdir -p $(@D)
	QT_QPA_PLATFORM=offscreen LEVEL=dtb_thread DEF=$< PICTURE=$@ ROUTES=1 WIDTH=300 \
		$(OPENROAD) -exit -no_splash scripts/picture.tcl > $(BUILD)/dtb_thread/logs/doc_picture.log 2>&1

# hand-off views of both levels for chip integration, from the databases with the late change:
# GDS, LEF, Liberty by corner, netlist, sign-off's SPEF and the constraints of both modes as
# sign-off timed them. The top's own database and netlist are the frozen ones.
HANDOFF := $(BUILD)/handoff
HANDOFF_NETLIST_dtb_thread := $(ECO)/dtb_thread/6_final.v
HANDOFF_NETLIST_dtb_top := $(BUILD)/dtb_top/6_final.v

# hand-off SDCs
# Each level and mode is timed as sign-off times it at SS, on the final layout with sign-off's
# own parasitics, and written back with the reference registers named. The same session writes
# the worst slacks by port group and clock that the hand-off SDC must reproduce. The signed-off
# runs of both levels must be of the files in the build now, and since the kit has one
# extraction corner, the three SPEFs of a run must be equal and the slow one is handed off.
SIGNOFF_RUNS := $(BUILD)/signoff
HANDOFF_SDC := $(BUILD)/handoff_sdc
HANDOFF_SDCS := $(foreach level,$(LEVELS),$(foreach mode,func shift,$(HANDOFF_SDC)/$(level).$(mode).sdc))
HANDOFF_DEF_dtb_thread := $(ECO)/dtb_thread/6_final.def
HANDOFF_DEF_dtb_top := $(BUILD)/dtb_top/6_final.def

define signoff_run_current
	jq -r '.inputs | to_entries[] | "\(.value)  \(.key)"' $(SIGNOFF_RUNS)/$1.eco/report.json \
		| sha256sum --quiet --check - \
		|| { echo "$1: the sign-off run $(SIGNOFF_RUNS)/$1.eco is not of the files in the build"; exit 1; }
	cmp $(SIGNOFF_RUNS)/$1.eco/parasitics/SS.spef $(SIGNOFF_RUNS)/$1.eco/parasitics/TT.spef
	cmp $(SIGNOFF_RUNS)/$1.eco/parasitics/SS.spef $(SIGNOFF_RUNS)/$1.eco/parasitics/FF.spef

endef

.PHONY: handoff-sdc handoff-sdc-check handoff-sdc-check-case
handoff-sdc:
	$(foreach level,$(LEVELS),$(call signoff_run_current,$(level)))
	$(MAKE) -j 3 $(HANDOFF_SDCS)

$(HANDOFF_SDCS): level = $(firstword $(subst ., ,$(notdir $@)))
$(HANDOFF_SDCS): $(HANDOFF_SDC)/%.sdc: FORCE
	@mkdir -p $(@D)
	@echo "hand-off SDC $*, log in $(HANDOFF_SDC)/$*.log"
	LEVEL=$(level) MODE=$(lastword $(subst ., ,$*)) CORNER=SS DEF=$(HANDOFF_DEF_$(level)) \
		VIEWS=$(ECO)/dtb_thread/views SIGNOFF_RUN=$(SIGNOFF_RUNS)/$(level).eco SDC=constraints/$*.sdc OUT=$@.part \
		TIMING_GROUPS=$(HANDOFF_SDC)/$*.groups \
		$(OPENROAD) -no_init -no_splash -threads 1 -exit scripts/handoff_sdc.tcl > $(HANDOFF_SDC)/$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_SDC)/$*.log; exit 1; }
	mv $@.part $@

# The hand-off's SDCs, read on the hand-off's netlists, Liberty views and SPEF with the kit's
# libraries, must give sign-off's worst setup at SS and hold at FF within 1 ps, and at SS the
# worst setup and hold of every port group and clock pair, with the failing and unconstrained
# endpoints, of sign-off's constraints in the sessions that wrote them.
handoff-sdc-check:
	python3 scripts/handoff_sdc_check.py --handoff $(HANDOFF) --signoff $(SIGNOFF_RUNS) --reference $(HANDOFF_SDC) \
		--out $(HANDOFF_SDC)/check

# Each case takes one constraint out of one hand-off SDC, in a copy of the hand-off, and the check
# must fail on the figures named and pass the rest: the setup budget of enq_valid, at the start of
# the partition's worst setup path; the budgets of ahb_hrdata; and the bound on the crossings from
# core_clk into the fab_clk D pins in shift mode. The last two leave each level's worst slacks as
# they are. The cases are timed at SS alone, where the groups are compared, and run side by side,
# one session each.
HANDOFF_CASE := $(HANDOFF_SDC)/case
HANDOFF_CASES := no_budget no_ahb_budget no_shift_exception
handoff_case_sdc_no_budget := dtb_thread.func
handoff_case_fails_no_budget := "dtb_thread func SS setup: hand-off" "dtb_thread func SS groups: .*in:enq_valid core_clk setup: hand-off none"
handoff_case_result_no_budget := 0 passed, 2 failed
handoff_case_sdc_no_ahb_budget := dtb_top.func
handoff_case_fails_no_ahb_budget := "dtb_top func SS groups: .*out:ahb_hrdata fab_clk setup: hand-off none" "unconstrained endpoints: hand-off 32 (ahb_hrdata"
handoff_case_result_no_ahb_budget := 1 passed, 1 failed
handoff_case_sdc_no_shift_exception := dtb_top.shift
handoff_case_fails_no_shift_exception := "dtb_top shift SS groups: .*clock:core_clk fab_clk setup: hand-off"
handoff_case_result_no_shift_exception := 1 passed, 1 failed

handoff-sdc-check-case:
	$(MAKE) --no-print-directory -j 3 $(addprefix handoff-sdc-case-,$(HANDOFF_CASES))

handoff-sdc-case-%: sdc = $(handoff_case_sdc_$*)
handoff-sdc-case-%:
	@rm -rf $(HANDOFF_CASE)/$*
	@mkdir -p $(HANDOFF_CASE)/$*/views/sdc
	@for folder in lib netlist spef; do ln -s $(abspath $(HANDOFF))/$$folder $(HANDOFF_CASE)/$*/views/$$folder; done
	sed -f tests/cases/handoff_sdc_$*.sed $(HANDOFF)/sdc/$(sdc).sdc > $(HANDOFF_CASE)/$*/views/sdc/$(sdc).sdc
	@if cmp -s $(HANDOFF)/sdc/$(sdc).sdc $(HANDOFF_CASE)/$*/views/sdc/$(sdc).sdc; then \
		echo "handoff-sdc-case-$*: tests/cases/handoff_sdc_$*.sed no longer changes the SDC"; exit 1; fi
	@if python3 scripts/handoff_sdc_check.py --handoff $(HANDOFF_CASE)/$*/views --signoff $(SIGNOFF_RUNS) \
		--reference $(HANDOFF_SDC) --levels $(firstword $(subst ., ,$(sdc))) --modes $(lastword $(subst ., ,$(sdc))) \
		--corners SS --jobs 1 --out $(HANDOFF_CASE)/$* > $(HANDOFF_CASE)/$*/result.txt; then \
		cat $(HANDOFF_CASE)/$*/result.txt; echo "handoff-sdc-case-$*: the check passed"; exit 1; fi
	@cat $(HANDOFF_CASE)/$*/result.txt
	@for line in $(handoff_case_fails_$*); do \
		grep "^FAIL: " $(HANDOFF_CASE)/$*/result.txt | grep -q -- "$$line" \
			|| { echo "handoff-sdc-case-$*: no failure on $$line"; exit 1; }; \
	done
	@grep -qx "handoff-sdc-check: $(handoff_case_result_$*)" $(HANDOFF_CASE)/$*/result.txt \
		|| { echo "handoff-sdc-case-$*: the check did not fail on these alone"; exit 1; }
	@echo "handoff-sdc-case-$*: the check failed, as it must"

# scan_en in shift mode, from the hand-off views: its tree, latest arrival and worst slacks,
# setup at SS and hold at FF, of both levels. Each session stops where scan_en reaches no load or
# has no timed path; the case, with the functional SDC that holds scan_en low, must stop.
SCAN_EN := $(HANDOFF_SDC)/scan_en
define scan_en_session
	LEVEL=$1 CORNER=$2 HANDOFF=$(HANDOFF) SDC=$3 \
		sta -no_init -no_splash -threads 1 -exit scripts/scan_en_report.tcl > $4 2>&1 \
		&& grep -q "^scan-en: .* paths [1-9]" $4
endef

.PHONY: scan-en-report scan-en-report-case
scan-en-report:
	rm -rf $(SCAN_EN)
	mkdir -p $(SCAN_EN)
	@failed=0; \
	for level in $(LEVELS); do for corner in SS FF; do \
		log=$(SCAN_EN)/$$level.$$corner.log; \
		if $(call scan_en_session,$$level,$$corner,$(HANDOFF)/sdc/$$level.shift.sdc,$$log); then \
			grep "^scan-en:" $$log | sed "s/^scan-en:/$$level $$corner:/"; \
		else \
			echo "FAIL: $$level $$corner, log in $$log"; tail -5 $$log; failed=1; \
		fi; \
	done; done; \
	exit $$failed

scan-en-report-case:
	mkdir -p $(SCAN_EN)
	@if $(call scan_en_session,dtb_thread,SS,$(HANDOFF)/sdc/dtb_thread.func.sdc,$(SCAN_EN)/case.log); then \
		echo "scan-en-report-case: the report found scan_en paths with scan_en held low"; exit 1; fi
	@grep -q "scan_en reaches no load\|scan_en has no timed path" $(SCAN_EN)/case.log \
		|| { tail -5 $(SCAN_EN)/case.log; echo "scan-en-report-case: the session stopped for another reason"; exit 1; }
	@echo "scan-en-report-case: the report stopped on the functional SDC, as it must"

# Pins of both routed levels by edge, for the hand-off notes' pin table. Its case is a strip with
# a pin inside the outline, which must fail.
.PHONY: pin-spans pin-spans-case
pin-spans:
	@for level in $(LEVELS); do echo "$$level:"; python3 scripts/pin_spans.py $(BUILD)/$$level/6_final.def; done

pin-spans-case:
	@if python3 scripts/pin_spans.py tests/cases/pin_spans_bad.def > $(BUILD)/pin_spans_case.txt 2>&1; then \
		echo "pin-spans-case: a pin inside the outline passed"; exit 1; fi
	@grep -q "pin c at (50.000, 12.000) um lies on no edge" $(BUILD)/pin_spans_case.txt \
		|| { cat $(BUILD)/pin_spans_case.txt; echo "pin-spans-case: the script failed for another reason"; exit 1; }
	@echo "pin-spans-case: the pin inside the outline failed, as it must"

handoff_files = \
	$(ECO)/dtb_thread/6_final.gds:gds/dtb_thread.gds $(ECO)/dtb_top/6_final.gds:gds/dtb_top.gds \
	$(ECO)/dtb_thread/views/dtb_thread.lef:lef/dtb_thread.lef $(ECO)/dtb_top/views/dtb_top.lef:lef/dtb_top.lef \
	$(foreach level,$(LEVELS),$(foreach corner,ss tt ff,$(ECO)/$(level)/views/$(level)_$(corner).lib:lib/$(level)_$(corner).lib)) \
	$(HANDOFF_NETLIST_dtb_thread):netlist/dtb_thread.v $(HANDOFF_NETLIST_dtb_top):netlist/dtb_top.v \
	$(foreach level,$(LEVELS),$(SIGNOFF_RUNS)/$(level).eco/parasitics/SS.spef:spef/$(level).spef) \
	$(foreach sdc,$(HANDOFF_SDCS),$(sdc):sdc/$(notdir $(sdc)))

.PHONY: handoff
handoff:
	$(MAKE) final-dtb_thread final-dtb_top
	$(MAKE) eco eco-views
	$(MAKE) handoff-sdc
	rm -rf $(HANDOFF)
	for pair in $(handoff_files); do \
		mkdir -p $(HANDOFF)/$$(dirname $${pair#*:}); \
		cp $${pair%%:*} $(HANDOFF)/$${pair#*:}; \
	done
	cd $(HANDOFF) && find . -type f ! -name MANIFEST | sort | while read -r file; do \
		echo "$$(sha256sum < $$file | cut -d' ' -f1)  $$(stat -c %s $$file)  $${file#./}"; \
	done > MANIFEST
	@echo "hand-off views in $(HANDOFF), SHA-256, size in bytes and path in $(HANDOFF)/MANIFEST"
	@cat $(HANDOFF)/MANIFEST
