# Gate-level checks of the stitched netlists, included by the root Makefile
# The simulator's command lines come from tools/tools.mk (simulate_netlist, simulate_netlist_compiled).

CHECKS_BUILD := $(BUILD)/checks
CHECK_NETLIST_dtb_thread ?= $(BUILD)/dtb_thread/3_4_place.v
CHECK_NETLIST_dtb_top ?= $(BUILD)/dtb_top/3_4_place.v
CHECK_MACRO_MODELS := sim/fakeregfile_64x64.sv
CELL_MODELS := $(CHECKS_BUILD)/cells.v
KIT_CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
check_bench = $(patsubst dtb_%,%,$1)

.PHONY: scan-shift-dtb_thread scan-shift-dtb_top x-after-reset scan-shift-case x-after-reset-case

need_simulator = $(if $(value $1),,$(error $1 is not defined, see tools/tools.mk))

# cell models
# The kit models its RVT cells only, so the LVT and SLVT cells get renamed copies. Flops get
# 100 ps from clock to output: most flops sit behind zero-delay clock gates, and without a delay
# a flop behind a gate would take its neighbour's new value at the same edge.
$(CELL_MODELS): $(wildcard $(KIT_CELL_MODELS)/asap7sc7p5t_*.v) scripts/checks.mk
	mkdir -p $(@D)
	for flavour in R L SL; do \
		sed -e "s/^module \([A-Za-z0-9_]*\)_ASAP7_75t_R /module \1_ASAP7_75t_$$flavour /" \
			-e 's/^\(\s*\)buf (QN, int_fwire_IQN);/\1buf #0.1 (QN, int_fwire_IQN);/' \
			$(KIT_CELL_MODELS)/asap7sc7p5t_*.v; \
	done > $@.part
	cat $(KIT_CELL_MODELS)/empty.v >> $@.part
	mv $@.part $@

# scan shift of level $1, netlist $2, partition netlist $3, in folder $4
# The four-state simulator took 450 s for the top's 4,667 shift cycles, so this runs compiled.
scan_shift = python3 scripts/scan_shift/scan_shift.py --level $1 --netlist $2 $(if $3,--partition $3) \
	--cells $(CELL_MODELS) --models $(CHECK_MACRO_MODELS) --bench scripts/scan_shift/scan_shift_tb.sv --out $4 \
	--simulate '$(call simulate_netlist_compiled,scan_shift_$(call check_bench,$1)_tb,$4/files.f,+chains=$4/chains.txt,$4/build)'

scan-shift-dtb_thread: $(CELL_MODELS)
	$(call need_simulator,simulate_netlist_compiled)
	@$(call scan_shift,dtb_thread,$(CHECK_NETLIST_dtb_thread),,$(CHECKS_BUILD)/scan_shift/dtb_thread)

scan-shift-dtb_top: $(CELL_MODELS)
	$(call need_simulator,simulate_netlist_compiled)
	@$(call scan_shift,dtb_top,$(CHECK_NETLIST_dtb_top),$(CHECK_NETLIST_dtb_thread),$(CHECKS_BUILD)/scan_shift/dtb_top)

# unknown outputs after reset, same arguments
x_after_reset = python3 scripts/x_after_reset/x_after_reset.py --level $1 --netlist $2 $(if $3,--partition $3) \
	--cells $(CELL_MODELS) --models $(CHECK_MACRO_MODELS) --bench scripts/x_after_reset/x_after_reset_tb.sv --out $4 \
	--simulate '$(call simulate_netlist,x_after_reset_$(call check_bench,$1)_tb,$4/files.f,)'

# The partition alone, then the top with the partition inside; both run before the verdict.
x-after-reset: $(CELL_MODELS)
	$(call need_simulator,simulate_netlist)
	@status=0; \
	$(call x_after_reset,dtb_thread,$(CHECK_NETLIST_dtb_thread),,$(CHECKS_BUILD)/x_after_reset/dtb_thread) || status=1; \
	$(call x_after_reset,dtb_top,$(CHECK_NETLIST_dtb_top),$(CHECK_NETLIST_dtb_thread),$(CHECKS_BUILD)/x_after_reset/dtb_top) || status=1; \
	exit $$status

# bad inputs
# Each case is the partition netlist changed by a sed script in tests/cases/. The target passes
# only if the check ran, passed the untouched parts and failed the broken one.
define bad_case
	@mkdir -p $(CHECKS_BUILD)/cases/$2
	sed -f tests/cases/$2.sed $(CHECK_NETLIST_dtb_thread) > $(CHECKS_BUILD)/cases/$2/netlist.v
	@if cmp -s $(CHECK_NETLIST_dtb_thread) $(CHECKS_BUILD)/cases/$2/netlist.v; then \
		echo "$2: tests/cases/$2.sed no longer changes $(CHECK_NETLIST_dtb_thread)"; exit 1; fi
	@if $(call $1,dtb_thread,$(CHECKS_BUILD)/cases/$2/netlist.v,,$(CHECKS_BUILD)/cases/$2) \
		> $(CHECKS_BUILD)/cases/$2/result.txt; then \
		cat $(CHECKS_BUILD)/cases/$2/result.txt; echo "$2: the check passed a bad netlist"; exit 1; fi
	@cat $(CHECKS_BUILD)/cases/$2/result.txt
	@grep -q "^[1-9][0-9]* passed, [1-9][0-9]* failed" $(CHECKS_BUILD)/cases/$2/result.txt \
		|| { echo "$2: the check failed without a verdict on each part"; exit 1; }
	@echo "$2: the check failed the bad netlist, as it must"

endef

scan-shift-case: $(CELL_MODELS)
	$(call need_simulator,simulate_netlist_compiled)
	$(call bad_case,scan_shift,scan_shift_enable_low)
	$(call bad_case,scan_shift,scan_shift_open_input)

x-after-reset-case: $(CELL_MODELS)
	$(call need_simulator,simulate_netlist)
	$(call bad_case,x_after_reset,x_after_reset_unclocked_flop)
