# Tools of the flow and their command lines, included by the root Makefile

SYNTH_CMD := gatesyn
PNR := laypnr
SIM := poppy
EQ := eqcheck

# versions, part of the stamps' settings so that a new tool reruns its stages
SYNTH_VERSION := $(shell $(SYNTH_CMD) --version 2>/dev/null)
EQ_VERSION := $(shell $(EQ) --version 2>/dev/null)
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null | head -1)

# one layout stage: the router runs script $1 and exits
route_script = $(PNR) -exit $1

# synthesis of level $1, into folder $2 from sources $3 (by default the level's own)
synthesis_dir = $(or $2,$(BUILD)/$1/synth)
synthesize = $(SYNTH_CMD) tools/synth.tcl top=$1 out=$(synthesis_dir) sdc=$(SDC_$1) \
	$(addprefix lib=,$(SLOW_LIBS) $(SRAM_LIB)) $(addprefix box=,$(BOXES_$1)) $(addprefix view=,$(VIEW_$1)) \
	$(or $3,$(RTL_$1)) > $(synthesis_dir)/synth.log 2>&1 || { tail -20 $(synthesis_dir)/synth.log; exit 1; }

# equivalence of level $1, netlist $2
# The reference leaves out scan_out and the job holds scan_en low, so the proof covers the
# functional mode, and scan is left to the scan shift simulation.
# eqcheck refuses a path through a link and inputs in its own folder, so it runs in the level's
# resolved folder with everything it reads one folder below.
EQ_BUDGET_S := 1800
define prove
	rm -rf $(BUILD)/$1/eq
	mkdir -p $(BUILD)/$1/eq
	$(SYNTH_CMD) ref --top $1 $(addprefix --lib ,$(SLOW_LIBS) $(SRAM_LIB)) $(addprefix --blackbox ,$(BOXES_$1)) \
		--remove-port scan_out -o $(BUILD)/$1/eq/ref.v --findings $(BUILD)/$1/eq/ref.v.findings \
		$(RTL_$1) > $(BUILD)/$1/eq/ref.log 2>&1 || { tail -20 $(BUILD)/$1/eq/ref.log; exit 1; }
	cd "$$(realpath $(BUILD)/$1)" && python3 $(CURDIR)/tools/eq/job.py --top $1 \
		--netlist $(patsubst $(BUILD)/$1/%,%,$2) --reference eq/ref.v --copy eq/net.v --stages synth/stages \
		--job eq/job.yaml $(addprefix --clock ,$(CLOCKS_$1)) $(addprefix --lib ,$(SLOW_LIBS) $(SRAM_LIB)) \
		--remove scan_out --constant scan_en=0 --budget $(EQ_BUDGET_S)
	cd "$$(realpath $(BUILD)/$1)"; start=$$SECONDS; \
		$(EQ) --config eq/job.yaml > eq/run.log 2>&1 && status=0 || status=$$?; \
		echo "$1: eqcheck exit $$status after $$((SECONDS - start)) s on $2" | tee eq/result.txt; \
		grep -h "Verdict" eq/run.log || true; \
		exit $$status
endef

# simulation of bench $1 with files $2 and plusargs $3, seed $4
simulate = $(SIM) sim $2 --top $1 --threads 4 --seed $4 $3

# gate-level runs of the project's own checks: bench $1, file list $2, plusargs $3
# Four states, with the cell models' timing off.
simulate_netlist = $(SIM) sim -f $2 --top $1 --threads 4 --seed 1 -nospecify $3
# Compiled in build folder $4, for the scan shift: the top's 4,667 shift cycles took 450 s in
# four states and 60 s compiled.
simulate_netlist_compiled = $(SIM) verilate --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 \
	--top-module $1 -Mdir $4 -f $2 && $4/V$1 $3
