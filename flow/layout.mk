# Layout from the synthesized netlist through detailed placement, for both levels.
# The router is $(PNR) from tools/tools.mk; pictures and the floorplan check run in $(OPENROAD).

BUILD ?= build
STAMP ?= scripts/stamp
OPENROAD ?= openroad
LAYOUT_THREADS ?= 4
LAYOUT_LEVELS := dtb_thread dtb_top
LAYOUT_TOOL_VERSION := $(PNR_VERSION)

.PHONY: layout-always
layout-always:

# stages of each level in order, and the script of each
LAYOUT_STAGES_dtb_thread := 2_floorplan 3_1_scan 3_2_gpl 3_2_spare 3_3_stitch 3_4_place
LAYOUT_STAGES_dtb_top := 2_floorplan 3_1_scan 3_2_gpl 3_3_stitch 3_4_place
layout_script_2_floorplan = flow/floorplan_$(patsubst dtb_%,%,$1).tcl flow/pins.tcl
layout_script_3_1_scan = flow/scan_swap.tcl
layout_script_3_2_gpl = flow/global_place.tcl
layout_script_3_2_spare = flow/spares.tcl
layout_script_3_3_stitch = flow/scan_stitch.tcl
layout_script_3_4_place = flow/detail_place.tcl

# What every stage of a level reads besides its script and the stage before it. The top reads
# the partition's views.
layout_common = flow/open.tcl flow/settings/$1.tcl $(SDC_$1) /opt/signoff/sdc.tcl
layout_views := $(BUILD)/dtb_thread/views/dtb_thread.lef $(BUILD)/dtb_thread/views/dtb_thread_ss.lib
layout_extra_dtb_thread :=
layout_extra_dtb_top := $(layout_views)

# the stage before a stage, or the netlist for the floorplan
layout_upto = $(if $(filter $1,$(firstword $2)),x,x $(call layout_upto,$1,$(wordlist 2,$(words $2),$2)))
layout_before = $(word $(words $(call layout_upto,$1,$2)),x $2)
layout_input = $(if $(filter 2_floorplan,$2),$(BUILD)/$1/synth/$1.v,$(BUILD)/$1/$(call layout_before,$2,$(LAYOUT_STAGES_$1)).odb)

# One run of the router: level, script, log name. Run times go to logs/times.txt.
define layout_run
	@mkdir -p $(BUILD)/$1/logs
	@echo "layout: $1 $3"
	@start=$$(date +%s); \
	LEVEL=$1 NUM_CORES=$(LAYOUT_THREADS) $(call route_script,$2) > $(BUILD)/$1/logs/$3.log 2>&1 \
		|| { tail -20 $(BUILD)/$1/logs/$3.log; exit 1; }; \
	echo "$3 $$(( $$(date +%s) - start )) s" >> $(BUILD)/$1/logs/times.txt
endef

# A stage depends on its stamp, which changes only with the content of its inputs.
define layout_stage
$(BUILD)/$1/stamps/$2: $3 layout-always
	@$(STAMP) $$@ $3 -- $(LAYOUT_TOOL_VERSION) $(LAYOUT_THREADS)

$(BUILD)/$1/$2.odb: $(BUILD)/$1/stamps/$2
	$$(call layout_run,$1,$$(firstword $(call layout_script_$2,$1)),$2)
endef

define layout_level
$(foreach stage,$(LAYOUT_STAGES_$1),$(eval $(call layout_stage,$1,$(stage),$(call layout_script_$(stage),$1) $(call layout_common,$1) $(layout_extra_$1) $(call layout_input,$1,$(stage)))))

.PHONY: floorplan-$1 place-$1 picture-$1 check-floorplan-$1

floorplan-$1: $(BUILD)/$1/2_floorplan.odb $(BUILD)/$1/reports/2_floorplan.png

place-$1: $(BUILD)/$1/3_4_place.odb $(BUILD)/$1/reports/3_4_place.timing.txt $(BUILD)/$1/reports/3_4_place.png
	@cat $(BUILD)/$1/logs/times.txt

# placed timing, congestion and area
$(BUILD)/$1/stamps/3_4_report: flow/report_place.tcl $(call layout_common,$1) $(layout_extra_$1) $(BUILD)/$1/3_4_place.odb layout-always
	@$(STAMP) $$@ flow/report_place.tcl $(call layout_common,$1) $(layout_extra_$1) $(BUILD)/$1/3_4_place.odb -- $(LAYOUT_TOOL_VERSION)

$(BUILD)/$1/reports/3_4_place.timing.txt: $(BUILD)/$1/stamps/3_4_report
	$$(call layout_run,$1,flow/report_place.tcl,3_4_report)
	@grep -h "^timing:" $(BUILD)/$1/logs/3_4_report.log

# pictures from the DEF of a stage
picture-$1: $(BUILD)/$1/reports/2_floorplan.png $(BUILD)/$1/reports/3_4_place.png

$(BUILD)/$1/stamps/%.png: scripts/picture.tcl $(BUILD)/$1/%.odb layout-always
	@$(STAMP) $$@ scripts/picture.tcl $(BUILD)/$1/$$*.def -- $(LAYOUT_PICTURE_LAYERS_$1) $(LAYOUT_PICTURE_WIDTH_$1)

$(BUILD)/$1/reports/%.png: $(BUILD)/$1/stamps/%.png
	@mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen LEVEL=$1 DEF=$(BUILD)/$1/$$*.def PICTURE=$$@ LAYERS="$(LAYOUT_PICTURE_LAYERS_$1)" \
		WIDTH=$(LAYOUT_PICTURE_WIDTH_$1) \
		$(OPENROAD) -exit -no_splash scripts/picture.tcl > $(BUILD)/$1/logs/$$*.picture.log 2>&1

check-floorplan-$1: $(BUILD)/$1/3_4_place.odb
	LEVEL=$1 DEF=$(BUILD)/$1/3_4_place.def $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl \
		> $(BUILD)/$1/reports/check_floorplan.txt 2>&1 || { grep -v "^\[\|^read" $(BUILD)/$1/reports/check_floorplan.txt; exit 1; }
	@grep -v "^\[\|^read" $(BUILD)/$1/reports/check_floorplan.txt
endef

# Pictures show the partition's straps over its cells; the top's cells are too small for its
# straps to be drawn over them at a readable size.
LAYOUT_PICTURE_LAYERS_dtb_thread := M5 M6
LAYOUT_PICTURE_LAYERS_dtb_top := Pad
LAYOUT_PICTURE_WIDTH_dtb_thread := 1200
LAYOUT_PICTURE_WIDTH_dtb_top := 3000

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# partition views for the top, from the placed partition
$(BUILD)/dtb_thread/stamps/views: flow/abstract.tcl $(call layout_common,dtb_thread) $(BUILD)/dtb_thread/3_4_place.odb layout-always
	@$(STAMP) $@ flow/abstract.tcl $(call layout_common,dtb_thread) $(BUILD)/dtb_thread/3_4_place.odb -- $(LAYOUT_TOOL_VERSION)

$(layout_views) &: $(BUILD)/dtb_thread/stamps/views
	$(call layout_run,dtb_thread,flow/abstract.tcl,views)

# The floorplan check must reject a bad floorplan: this case has a turned SRAM, an SRAM off the
# core edge, a cell in a keep-out, pins on the wrong edges and unbalanced chains.
.PHONY: check-floorplan-case
check-floorplan-case:
	@if LEVEL=dtb_thread DEF=tests/cases/floorplan_bad_thread.def $(OPENROAD) -exit -no_splash \
		scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_case.txt 2>&1; then \
		echo "check_floorplan passed the bad case"; exit 1; fi
	@grep "^FAIL" $(BUILD)/check_floorplan_case.txt
	@echo "check_floorplan rejected the bad case, as it must"
