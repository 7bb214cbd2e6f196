# Late change, included by the root Makefile
# The frozen sources stay as they are. The patch goes onto a copy of them, which is synthesized
# and gives the changed design's sign-off its RTL, bench and specification. The change itself is
# flow/eco_thread.tcl on the routed partition. The top keeps its routed database and takes the
# changed partition's GDS and views.

ECO := $(BUILD)/eco
ECO_PATCH := eco/late_change.patch
ECO_DIRS := rtl tb sim doc designs model
ECO_RTL_dtb_thread = $(addprefix $(ECO)/src/,$(call design_files,dtb_thread))
ECO_RTL_dtb_top = $(addprefix $(ECO)/src/,$(call design_files,dtb_top))

.PHONY: eco eco-src eco-views eco-collision-frozen

# the patched copy of the sources
# rsync with checksums leaves the dates of unchanged files alone.
eco-src:
	rm -rf $(ECO)/src.new
	mkdir -p $(ECO)/src.new $(ECO)/src $(ECO)/designs
	cp -r $(ECO_DIRS) $(ECO)/src.new/
	patch -p1 -s -d $(ECO)/src.new < $(ECO_PATCH)
	rsync -a --checksum --delete $(ECO)/src.new/ $(ECO)/src/
	rm -rf $(ECO)/src.new
	for level in $(LEVELS); do \
		jq --arg at $(ECO)/src/ '.files |= map($$at + .) | .bench.files |= map($$at + .) | .spec = $$at + .spec' \
			$(ECO)/src/designs/$$level.json > $(ECO)/designs/$$level.json.new; \
		cmp -s $(ECO)/designs/$$level.json.new $(ECO)/designs/$$level.json \
			&& rm $(ECO)/designs/$$level.json.new || mv $(ECO)/designs/$$level.json.new $(ECO)/designs/$$level.json; \
	done

# synthesis of the changed partition, the reference of the change's equivalence
$(ECO)/dtb_thread/stamps/synth: eco-src
	@$(STAMP) $@ tools/synth.tcl $(ECO_RTL_dtb_thread) $(SDC_dtb_thread) /opt/signoff/sdc.tcl \
		-- $(SLOW_LIBS) $(SRAM_LIB) $(SYNTH_VERSION)

$(ECO)/dtb_thread/synth/dtb_thread.v: $(ECO)/dtb_thread/stamps/synth
	rm -rf $(@D)
	mkdir -p $(@D)
	@echo "synthesis of the changed dtb_thread, log in $(@D)/synth.log"
	@$(call synthesize,dtb_thread,$(@D),$(ECO_RTL_dtb_thread))
	@grep -h "\[FLOW-040\]" $(@D)/synth.log

# the change on the routed partition
$(ECO)/dtb_thread/stamps/6_final: flow/eco_thread.tcl $(call layout_common,dtb_thread) flow/corners.tcl \
		$(BUILD)/dtb_thread/6_final.odb layout-always
	@$(STAMP) $@ flow/eco_thread.tcl $(call layout_common,dtb_thread) flow/corners.tcl \
		$(BUILD)/dtb_thread/6_final.odb -- $(LAYOUT_TOOL_VERSION) $(LAYOUT_THREADS)

$(ECO)/dtb_thread/6_final.odb: $(ECO)/dtb_thread/stamps/6_final
	@mkdir -p $(@D)/logs
	@echo "layout: late change on dtb_thread"
	ECO_BUILD=$(@D) LEVEL=dtb_thread NUM_CORES=$(LAYOUT_THREADS) $(call route_script,flow/eco_thread.tcl) \
		> $(@D)/logs/eco.log 2>&1 || { tail -20 $(@D)/logs/eco.log; exit 1; }
	@grep -h "^eco: [0-9]\|^timing: eco " $(@D)/logs/eco.log

# The change must stop, naming the gate, when the spares of a kind that it needs are gone. The
# case takes every XNOR2 spare out of a copy of the routed partition in memory.
.PHONY: eco-spares-case
eco-spares-case: $(BUILD)/dtb_thread/6_final.odb
	@rm -rf $(ECO)/spares_case
	@mkdir -p $(ECO)/spares_case
	@ECO_BUILD=$(ECO)/spares_case ECO_REMOVE_SPARES='XNOR2*' LEVEL=dtb_thread NUM_CORES=$(LAYOUT_THREADS) \
		$(call route_script,flow/eco_thread.tcl) > $(ECO)/spares_case/eco.log 2>&1 \
		&& { echo "spares case: the change went in without its XNOR2 spares"; exit 1; } || true
	@grep -h "no free XNOR2 spare for eco_retiring_tag_equal_0" $(ECO)/spares_case/eco.log \
		|| { tail -5 $(ECO)/spares_case/eco.log; echo "spares case: the change stopped for another reason"; exit 1; }
	@test ! -e $(ECO)/spares_case/6_final.odb || { echo "spares case: a database was written"; exit 1; }
	@echo "spares case: the change stops at its first XNOR2 gate"

$(ECO)/dtb_thread/6_final.gds: $(ECO)/dtb_thread/6_final.odb flow/stream_gds.py
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd def_file=$(ECO)/dtb_thread/6_final.def -rd gds_file=$@ \
		-rd top=dtb_thread -rd tech=$(LAYOUT_PLATFORM)/KLayout/asap7.lyt -rd lefs="$(LAYOUT_LEFS)" \
		-rd cells="$(LAYOUT_CELL_GDS)" -rd blocks= -rd allow_empty="$(LAYOUT_GDS_EMPTY)" \
		> $(ECO)/dtb_thread/logs/6_final.gds.log 2>&1 || { tail -20 $(ECO)/dtb_thread/logs/6_final.gds.log; exit 1; }

# the changed partition's views, one session for each corner
ECO_THREAD_VIEWS := $(ECO)/dtb_thread/views/dtb_thread.lef \
	$(foreach corner,ss tt ff,$(ECO)/dtb_thread/views/dtb_thread_$(corner).lib)

$(ECO_THREAD_VIEWS) &: $(ECO)/dtb_thread/6_final.odb flow/abstract.tcl
	$(call layout_run,dtb_thread,flow/abstract.tcl,eco_views_ss,CORNER=ss LAYOUT_BUILD=$(ECO)/dtb_thread)
	$(call layout_run,dtb_thread,flow/abstract.tcl,eco_views_tt,CORNER=tt LAYOUT_BUILD=$(ECO)/dtb_thread)
	$(call layout_run,dtb_thread,flow/abstract.tcl,eco_views_ff,CORNER=ff LAYOUT_BUILD=$(ECO)/dtb_thread)

# the top's GDS with the eight changed partitions; its database and netlist are the frozen ones
$(ECO)/dtb_top/6_final.gds: $(BUILD)/dtb_top/6_final.odb $(ECO)/dtb_thread/6_final.gds $(ECO_THREAD_VIEWS) flow/stream_gds.py
	@mkdir -p $(@D)/logs
	$(KLAYOUT) -zz -r flow/stream_gds.py -rd def_file=$(BUILD)/dtb_top/6_final.def -rd gds_file=$@ \
		-rd top=dtb_top -rd tech=$(LAYOUT_PLATFORM)/KLayout/asap7.lyt \
		-rd lefs="$(LAYOUT_LEFS) $(ECO)/dtb_thread/views/dtb_thread.lef" \
		-rd cells="$(LAYOUT_CELL_GDS)" -rd blocks=dtb_thread=$(ECO)/dtb_thread/6_final.gds \
		-rd allow_empty="$(LAYOUT_GDS_EMPTY)" > $(@D)/logs/6_final.gds.log 2>&1 || { tail -20 $(@D)/logs/6_final.gds.log; exit 1; }

# the top's views with the changed partitions, from a copy of its frozen database
ECO_TOP_VIEWS := $(ECO)/dtb_top/views/dtb_top.lef $(foreach corner,ss tt ff,$(ECO)/dtb_top/views/dtb_top_$(corner).lib)

$(ECO_TOP_VIEWS) &: $(BUILD)/dtb_top/6_final.odb $(ECO_THREAD_VIEWS) flow/abstract.tcl
	mkdir -p $(ECO)/dtb_top
	cp $(BUILD)/dtb_top/6_final.odb $(ECO)/dtb_top/6_final.odb
	$(call layout_run,dtb_top,flow/abstract.tcl,eco_views_ss,CORNER=ss LAYOUT_BUILD=$(ECO)/dtb_top PARTITION_VIEWS=$(ECO)/dtb_thread/views)
	$(call layout_run,dtb_top,flow/abstract.tcl,eco_views_tt,CORNER=tt LAYOUT_BUILD=$(ECO)/dtb_top PARTITION_VIEWS=$(ECO)/dtb_thread/views)
	$(call layout_run,dtb_top,flow/abstract.tcl,eco_views_ff,CORNER=ff LAYOUT_BUILD=$(ECO)/dtb_top PARTITION_VIEWS=$(ECO)/dtb_thread/views)

eco: eco-src $(ECO)/dtb_thread/synth/dtb_thread.v $(ECO)/dtb_thread/6_final.gds $(ECO_THREAD_VIEWS) \
		$(ECO)/dtb_top/6_final.gds

eco-views: $(ECO_TOP_VIEWS)

# The collision run of the changed bench on the partition's netlists: it must fail on the frozen
# one and pass on the changed one. The top is its changed RTL, which equals the frozen RTL outside
# the partition, and every partition is the netlist under test.
ECO_BENCH_TOP = $(shell jq -r '.bench.top' $(ECO)/designs/dtb_top.json)
ECO_BENCH_FILES = $(filter-out %/rtl/dtb_thread.sv,$(shell jq -r '.files[], .bench.files[]' $(ECO)/designs/dtb_top.json))
ECO_PERIOD = $(shell jq -r '.clocks[0].period_ns' $(ECO)/designs/dtb_top.json)

# run $1 (frozen or changed) on the file list $(ECO)/collision/$1.f; the exit status ends the log
define eco_collision_run
	rm -rf $(ECO)/collision/$1
	mkdir -p $(ECO)/collision/$1
	$(call simulate_netlist_compiled,$(ECO_BENCH_TOP),$(ECO)/collision/$1.f,+test=collision +period_ns=$(ECO_PERIOD),$(ECO)/collision/$1/build) \
		> $(ECO)/collision/$1/run.log 2>&1 && echo "exit 0" >> $(ECO)/collision/$1/run.log || echo "exit $$?" >> $(ECO)/collision/$1/run.log
endef

# A run passes when it prints BENCH PASS and no BENCH FAIL, and exits with 0.
eco_collision_passed = grep -q "^BENCH PASS" $(ECO)/collision/$1/run.log \
	&& ! grep -q "BENCH FAIL" $(ECO)/collision/$1/run.log && tail -1 $(ECO)/collision/$1/run.log | grep -q "^exit 0"

eco-collision: eco-src $(CELL_MODELS) $(ECO)/dtb_thread/6_final.odb
	$(call need_simulator,simulate_netlist_compiled)
	mkdir -p $(ECO)/collision
	printf '%s\n' --timescale 1ns/1ps $(CELL_MODELS) $(CHECK_MACRO_MODELS) $(BUILD)/dtb_thread/6_final.v \
		$(ECO_BENCH_FILES) > $(ECO)/collision/frozen.f
	printf '%s\n' --timescale 1ns/1ps $(CELL_MODELS) $(CHECK_MACRO_MODELS) $(ECO)/dtb_thread/6_final.v \
		$(ECO_BENCH_FILES) > $(ECO)/collision/changed.f
	$(call eco_collision_run,frozen)
	$(call eco_collision_run,changed)
	@grep -h "BENCH FAIL\|rror" $(ECO)/collision/frozen/run.log | head -3
	@if $(call eco_collision_passed,frozen); then echo "collision: passes on the frozen netlist"; exit 1; fi
	@test -x $(ECO)/collision/frozen/build/V$(ECO_BENCH_TOP) && grep -q "BENCH FAIL" $(ECO)/collision/frozen/run.log \
		|| { tail -5 $(ECO)/collision/frozen/run.log; echo "collision: the frozen run stopped without a bench failure"; exit 1; }
	@$(call eco_collision_passed,changed) \
		|| { tail -20 $(ECO)/collision/changed/run.log; echo "collision: fails on the changed netlist"; exit 1; }
	@echo "collision: fails on the frozen netlist and passes on the changed one"
