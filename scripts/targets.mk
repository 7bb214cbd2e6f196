# Flat timing across both levels and the targets that sign-off does not measure, included by the root Makefile

FLAT_TIMING_BUILD := $(BUILD)/flat_timing
TARGETS_BUILD := $(BUILD)/check_targets

.PHONY: flat-timing flat-timing-case check-targets check-targets-case flat-timing-eco check-targets-eco

# both modes at the slow and fast corners, four sessions of one thread at once
flat-timing:
	python3 scripts/flat_timing.py --build $(BUILD) --out $(FLAT_TIMING_BUILD)

check-targets:
	python3 scripts/check_targets.py --build $(BUILD)

# the same with the changed partition and the sign-off runs of the late change
flat-timing-eco:
	python3 scripts/flat_timing.py --build $(BUILD) --out $(BUILD)/flat_timing_eco \
		--partition-layout $(BUILD)/eco/dtb_thread --partition-signoff $(BUILD)/signoff/dtb_thread.eco \
		--top-signoff $(BUILD)/signoff/dtb_top.eco

check-targets-eco:
	python3 scripts/check_targets.py --build $(BUILD) --netlist dtb_thread=$(BUILD)/eco/dtb_thread/6_final.v \
		--report dtb_thread=$(BUILD)/signoff/dtb_thread.eco/report.json --report dtb_top=$(BUILD)/signoff/dtb_top.eco/report.json

# bad inputs
# Each target passes only if the check ran and failed on the parts that were made bad.

# The partition's enqueue and occupancy budgets and its bound on the skew between the levels are
# cut, in a copy of its SDC, below what the top's wires and tree give in any placement, so flat
# timing must find all three broken in all eight.
FLAT_CASE := $(FLAT_TIMING_BUILD)/case
FLAT_CASE_BUDGETS := "setup budget of enq_mask, enq_tag, enq_uop broken at" "setup budget of occ_rows broken at" \
	"skew between the levels at"

flat-timing-case:
	@mkdir -p $(FLAT_CASE)
	sed -f tests/cases/flat_timing_tight_budgets.sed constraints/dtb_thread.func.sdc > $(FLAT_CASE)/dtb_thread.func.sdc
	@if cmp -s constraints/dtb_thread.func.sdc $(FLAT_CASE)/dtb_thread.func.sdc; then \
		echo "flat-timing-case: tests/cases/flat_timing_tight_budgets.sed no longer changes the partition's SDC"; exit 1; fi
	@if python3 scripts/flat_timing.py --build $(BUILD) --out $(FLAT_CASE) --modes func --corners SS \
		--partition-sdc $(FLAT_CASE)/dtb_thread.func.sdc > $(FLAT_CASE)/result.txt; then \
		cat $(FLAT_CASE)/result.txt; echo "flat-timing-case: flat timing passed a broken budget"; exit 1; fi
	@cat $(FLAT_CASE)/result.txt
	@for budget in $(FLAT_CASE_BUDGETS); do \
		for index in 0 1 2 3 4 5 6 7; do \
			grep -q "^FAIL: func SS $$budget u_thread_$$index[/:]" $(FLAT_CASE)/result.txt \
				|| { echo "flat-timing-case: not found: $$budget u_thread_$$index"; exit 1; }; \
		done; \
	done
	@echo "flat-timing-case: flat timing failed both cut budgets and the cut skew bound in every placement, as it must"

# Too many SLVT cells in the partition, a top netlist with a statement that is no instance and
# too much IR drop on VDD; the VSS figure passes.
TARGETS_CASE_FAILS := "SLVT share of dtb_thread 40.00%" "SLVT share of dtb_top: .*unparsed statement" \
	"static IR drop on VDD .* = 3.150%"

check-targets-case:
	@mkdir -p $(TARGETS_BUILD)
	@if python3 scripts/check_targets.py --build $(TARGETS_BUILD) \
		--netlist dtb_thread=tests/cases/targets_thread.v --netlist dtb_top=tests/cases/targets_top.v \
		--report dtb_thread=tests/cases/targets_thread.json --report dtb_top=tests/cases/targets_top.json \
		> $(TARGETS_BUILD)/case.txt; then \
		cat $(TARGETS_BUILD)/case.txt; echo "check-targets-case: the check passed bad inputs"; exit 1; fi
	@cat $(TARGETS_BUILD)/case.txt
	@for line in $(TARGETS_CASE_FAILS); do \
		grep -q "^FAIL: $$line" $(TARGETS_BUILD)/case.txt || { echo "check-targets-case: no failure on $$line"; exit 1; }; \
	done
	@grep -qx "1 passed, 3 failed" $(TARGETS_BUILD)/case.txt \
		|| { echo "check-targets-case: the check did not pass the good parts"; exit 1; }
	@echo "check-targets-case: the check failed the bad inputs, as it must"
