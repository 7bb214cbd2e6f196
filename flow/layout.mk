# Layout of both levels from the synthesized netlist to the routed, filled database and its GDS,
# and the partition's views for the top.
# The router is $(PNR) from tools/tools.mk; pictures and the floorplan check run in $(OPENROAD),
# and the GDS is streamed in $(KLAYOUT).

BUILD ?= build
STAMP ?= scripts/stamp
OPENROAD ?= openroad
KLAYOUT ?= klayout
LAYOUT_THREADS ?= 4
LAYOUT_LEVELS := dtb_thread dtb_top
LAYOUT_TOOL_VERSION := $(PNR_VERSION)

.PHONY: layout-always
layout-always:

# stages of each level in order, and the script of each
LAYOUT_STAGES_dtb_thread := 2_floorplan 3_1_scan 3_2_gpl 3_2_spare 3_3_stitch 3_4_place \
	4_cts 5_1_grt 5_route 6_final
LAYOUT_STAGES_dtb_top := 2_floorplan 3_1_scan 3_2_gpl 3_2_spare 3_3_stitch 3_4_place \
	4_cts 5_1_grt 5_route 5_hold 6_final
layout_script_2_floorplan = flow/floorplan_$(patsubst dtb_%,%,$1).tcl flow/pins.tcl
layout_script_3_1_scan = flow/scan_swap.tcl
layout_script_3_2_gpl = flow/global_place.tcl
layout_script_3_2_spare = flow/spares.tcl
layout_script_3_3_stitch = flow/scan_stitch.tcl
layout_script_3_4_place = flow/detail_place.tcl
layout_script_4_cts = flow/clock_tree.tcl flow/corners.tcl
layout_script_5_1_grt = flow/global_route.tcl flow/corners.tcl
layout_script_5_route = flow/detail_route.tcl flow/corners.tcl
layout_script_5_hold = flow/route_hold.tcl flow/corners.tcl flow/clock_trims.tcl flow/extract.tcl
layout_script_6_final = flow/final.tcl

# What every stage of a level reads besides its script and the stage before it. The top reads
# the partition's views.
layout_common = flow/open.tcl flow/settings/$1.tcl $(SDC_$1) /opt/signoff/sdc.tcl
layout_views := $(BUILD)/dtb_thread/views/dtb_thread.lef $(BUILD)/dtb_thread/views/dtb_thread_ss.lib \
	$(BUILD)/dtb_thread/views/dtb_thread_budgets.sdc constraints/dtb_thread.func.sdc
layout_other_views := $(BUILD)/dtb_thread/views/dtb_thread_tt.lib $(BUILD)/dtb_thread/views/dtb_thread_ff.lib
layout_extra_dtb_thread :=
layout_extra_dtb_top := $(layout_views)

# Stages that time the fast corner read the partition's fast view too.
layout_fast_views_dtb_thread :=
layout_fast_views_dtb_top := $(BUILD)/dtb_thread/views/dtb_thread_ff.lib
layout_corner_inputs = $(if $(filter flow/corners.tcl,$(call layout_script_$2,$1)),$(layout_fast_views_$1))

# the stage before a stage, or the netlist for the floorplan
layout_upto = $(if $(filter $1,$(firstword $2)),x,x $(call layout_upto,$1,$(wordlist 2,$(words $2),$2)))
layout_before = $(word $(words $(call layout_upto,$1,$2)),x $2)
layout_input = $(if $(filter 2_floorplan,$2),$(BUILD)/$1/synth/$1.v,$(BUILD)/$1/$(call layout_before,$2,$(LAYOUT_STAGES_$1)).odb)

# One run of the router: level, script, log name, and any more variables for the script. Run
# times go to logs/times.txt.
define layout_run
	@mkdir -p $(BUILD)/$1/logs
	@echo "layout: $1 $3"
	@start=$$(date +%s); \
	$4 LEVEL=$1 NUM_CORES=$(LAYOUT_THREADS) $(call route_script,$2) > $(BUILD)/$1/logs/$3.log 2>&1 \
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
$(foreach stage,$(LAYOUT_STAGES_$1),$(eval $(call layout_stage,$1,$(stage),$(call layout_script_$(stage),$1) $(call layout_common,$1) $(layout_extra_$1) $(call layout_corner_inputs,$1,$(stage)) $(call layout_input,$1,$(stage)))))

.PHONY: floorplan-$1 place-$1 cts-$1 route-$1 final-$1 picture-$1 check-floorplan-$1 congestion-$1

floorplan-$1: $(BUILD)/$1/2_floorplan.odb $(BUILD)/$1/reports/2_floorplan.png

place-$1: $(BUILD)/$1/3_4_place.odb $(BUILD)/$1/reports/3_4_place.timing.txt $(BUILD)/$1/reports/3_4_place.png
	@cat $(BUILD)/$1/logs/times.txt

# placed timing, congestion and area
$(BUILD)/$1/stamps/3_4_report: flow/report_place.tcl $(call layout_common,$1) $(layout_extra_$1) $(BUILD)/$1/3_4_place.odb layout-always
	@$(STAMP) $$@ flow/report_place.tcl $(call layout_common,$1) $(layout_extra_$1) $(BUILD)/$1/3_4_place.odb -- $(LAYOUT_TOOL_VERSION)

$(BUILD)/$1/reports/3_4_place.timing.txt: $(BUILD)/$1/stamps/3_4_report
	$$(call layout_run,$1,flow/report_place.tcl,3_4_report)
	@grep -h "^timing:" $(BUILD)/$1/logs/3_4_report.log

# clock tree, routes and the final layout with its GDS
cts-$1: $(BUILD)/$1/4_cts.odb
	@grep -h "^timing: 4_cts \|^clock:\|^ports:" $(BUILD)/$1/logs/4_cts.log

route-$1: $(BUILD)/$1/5_route.odb
	@grep -h "^timing: 5_1_grt \|^timing: 5_route " $(BUILD)/$1/logs/5_1_grt.log $(BUILD)/$1/logs/5_route.log

final-$1: $(BUILD)/$1/6_final.odb $(BUILD)/$1/6_final.gds $(BUILD)/$1/reports/6_final.png $(layout_final_extra_$1)
	@grep -h "^timing: 5_route " $(BUILD)/$1/logs/5_route.log
	@cat $(BUILD)/$1/logs/times.txt

# GDS streamed from the final DEF with the kit's cell layouts, and the partitions' own GDS at the
# top
$(BUILD)/$1/stamps/6_final.gds: flow/stream_gds.py $(BUILD)/$1/6_final.odb $(layout_gds_block_files_$1) layout-always
	@$(STAMP) $$@ flow/stream_gds.py $(BUILD)/$1/6_final.def $(layout_gds_block_files_$1) \
		-- $(LAYOUT_GDS_EMPTY) $(layout_gds_blocks_$1) $(KLAYOUT_VERSION)

$(BUILD)/$1/6_final.gds: $(BUILD)/$1/stamps/6_final.gds
	@echo "layout: $1 GDS"
	@$(KLAYOUT) -zz -r flow/stream_gds.py -rd def_file=$(BUILD)/$1/6_final.def -rd gds_file=$$@ \
		-rd top=$1 -rd tech=$(LAYOUT_PLATFORM)/KLayout/asap7.lyt -rd lefs="$(LAYOUT_LEFS) $(layout_gds_lefs_$1)" \
		-rd cells="$(LAYOUT_CELL_GDS)" -rd blocks="$(layout_gds_blocks_$1)" -rd allow_empty="$(LAYOUT_GDS_EMPTY)" \
		> $(BUILD)/$1/logs/6_final.gds.log 2>&1 || { tail -20 $(BUILD)/$1/logs/6_final.gds.log; exit 1; }
	@grep -h "^stream:" $(BUILD)/$1/logs/6_final.gds.log

# pictures from the DEF of a stage
picture-$1: $(BUILD)/$1/reports/2_floorplan.png $(BUILD)/$1/reports/3_4_place.png $(BUILD)/$1/reports/6_final.png

$(BUILD)/$1/stamps/%.png: scripts/picture.tcl $(BUILD)/$1/%.odb layout-always
	@$(STAMP) $$@ scripts/picture.tcl $(BUILD)/$1/$$*.def -- $(LAYOUT_PICTURE_LAYERS_$1) $(LAYOUT_PICTURE_WIDTH_$1) \
		$$(call layout_picture_routes,$$*)

$(BUILD)/$1/reports/%.png: $(BUILD)/$1/stamps/%.png
	@mkdir -p $$(@D)
	QT_QPA_PLATFORM=offscreen LEVEL=$1 DEF=$(BUILD)/$1/$$*.def PICTURE=$$@ LAYERS="$(LAYOUT_PICTURE_LAYERS_$1)" \
		WIDTH=$(LAYOUT_PICTURE_WIDTH_$1) ROUTES=$$(call layout_picture_routes,$$*) \
		$(OPENROAD) -exit -no_splash scripts/picture.tcl > $(BUILD)/$1/logs/$$*.picture.log 2>&1

# capacity and usage of every gcell after global route, and the over-full ones by layer
congestion-$1: $(BUILD)/$1/5_1_grt.odb
	$$(call layout_run,$1,scripts/gcell_usage.tcl,5_1_grt.gcells,STAGE=5_1_grt OUT=$(BUILD)/$1/reports/5_1_grt.gcells.txt)
	@python3 scripts/band_usage.py $(BUILD)/$1/reports/5_1_grt.gcells.txt

check-floorplan-$1: $(BUILD)/$1/3_4_place.odb
	LEVEL=$1 DEF=$(BUILD)/$1/3_4_place.def $(OPENROAD) -exit -no_splash scripts/check_floorplan.tcl \
		> $(BUILD)/$1/reports/check_floorplan.txt 2>&1 || { grep -v "^\[\|^read" $(BUILD)/$1/reports/check_floorplan.txt; exit 1; }
	@grep -v "^\[\|^read" $(BUILD)/$1/reports/check_floorplan.txt
endef

# Pictures show the partition's straps over its cells; the top's cells are too small for its
# straps to be drawn over them at a readable size. The final layout is shown by its wires.
layout_picture_routes = $(if $(filter 6_final,$1),1,0)
LAYOUT_PICTURE_LAYERS_dtb_thread := M5 M6
LAYOUT_PICTURE_LAYERS_dtb_top := Pad
LAYOUT_PICTURE_WIDTH_dtb_thread := 1200
LAYOUT_PICTURE_WIDTH_dtb_top := 3000

# The SRAM has no layout in the kit and stays an empty cell. The partition's GDS holds the kit's
# cells too, which the top shares.
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/asap7
LAYOUT_LEFS := $(LAYOUT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
	$(foreach flavour,R L SL,$(LAYOUT_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	$(LAYOUT_PLATFORM)/lef/fakeregfile_64x64.lef
LAYOUT_CELL_GDS := $(foreach flavour,R L SL,$(LAYOUT_PLATFORM)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)
LAYOUT_GDS_EMPTY := fakeregfile_64x64
KLAYOUT_VERSION := $(shell $(KLAYOUT) -v 2>/dev/null)
layout_final_extra_dtb_thread := $(layout_views) $(layout_other_views)
layout_final_extra_dtb_top :=
layout_gds_blocks_dtb_thread :=
layout_gds_blocks_dtb_top := dtb_thread=$(BUILD)/dtb_thread/6_final.gds
layout_gds_block_files_dtb_thread :=
layout_gds_block_files_dtb_top := $(BUILD)/dtb_thread/6_final.gds
layout_gds_lefs_dtb_thread :=
layout_gds_lefs_dtb_top := $(BUILD)/dtb_thread/views/dtb_thread.lef

$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_level,$(level))))

# Views of each routed level, one session for each corner: the partition's for the top, and the
# top's for the chip
layout_view_files = $(BUILD)/$1/views/$1.lef $(foreach corner,ss tt ff,$(BUILD)/$1/views/$1_$(corner).lib) \
	$(BUILD)/$1/views/$1_budgets.sdc

define layout_views_rule
$(BUILD)/$1/stamps/views: flow/abstract.tcl flow/corners.tcl $(call layout_common,$1) $(layout_extra_$1) \
		$(layout_other_views_$1) $(BUILD)/$1/6_final.odb layout-always
	@$(STAMP) $$@ flow/abstract.tcl flow/corners.tcl $(call layout_common,$1) $(layout_extra_$1) \
		$(layout_other_views_$1) $(BUILD)/$1/6_final.odb -- $(LAYOUT_TOOL_VERSION)

$(call layout_view_files,$1) &: $(BUILD)/$1/stamps/views
	$$(call layout_run,$1,flow/abstract.tcl,views_ss,CORNER=ss)
	$$(call layout_run,$1,flow/abstract.tcl,views_tt,CORNER=tt)
	$$(call layout_run,$1,flow/abstract.tcl,views_ff,CORNER=ff)

.PHONY: views-$1
views-$1: $(call layout_view_files,$1)
endef

layout_other_views_dtb_thread :=
layout_other_views_dtb_top := $(layout_other_views)
$(foreach level,$(LAYOUT_LEVELS),$(eval $(call layout_views_rule,$(level))))

# The floorplan check must reject a bad floorplan: this case has a turned SRAM, an SRAM off the
# core edge, a cell in a keep-out, pins on the wrong edges and unbalanced chains.
.PHONY: check-floorplan-case
check-floorplan-case:
	@if LEVEL=dtb_thread DEF=tests/cases/floorplan_bad_thread.def $(OPENROAD) -exit -no_splash \
		scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_case.txt 2>&1; then \
		echo "check_floorplan passed the bad case"; exit 1; fi
	@grep "^FAIL" $(BUILD)/check_floorplan_case.txt
	@echo "check_floorplan rejected the bad case, as it must"

# The worst slow-corner path of the top from input port FROM to pin TO after hold repair, on the
# flow's extracted wires, for the records. A $ in a name is written $$ on make's command line.
.PHONY: path-dtb_top
path-dtb_top: $(BUILD)/dtb_top/5_hold.odb
	$(call layout_run,dtb_top,scripts/report_path.tcl,5_hold.path,OUT=$(BUILD)/dtb_top/reports/5_hold.path.txt)
	@tail -1 $(BUILD)/dtb_top/logs/5_hold.path.log
	@cat $(BUILD)/dtb_top/reports/5_hold.path.txt

# What each decode, flush and retirement input of the routed top reaches, for the records
.PHONY: port-fanout-dtb_top
port-fanout-dtb_top: $(BUILD)/dtb_top/6_final.odb
	$(call layout_run,dtb_top,scripts/port_fanout.tcl,6_final.fanout)
	@grep -h "^fanout:" $(BUILD)/dtb_top/logs/6_final.fanout.log

# The top's lockup latches in shift mode after hold repair, on the flow's extracted wires, for the
# records. Its case reads the database before stitching, which has no latch, and must stop.
.PHONY: lockup-report-dtb_top lockup-report-case
lockup-report-dtb_top: $(BUILD)/dtb_top/5_hold.odb
	$(call layout_run,dtb_top,scripts/lockup_report.tcl,5_hold.lockup)
	@grep -h "^lockup:" $(BUILD)/dtb_top/logs/5_hold.lockup.log

lockup-report-case: $(BUILD)/dtb_top/3_1_scan.odb
	@if STAGE=3_1_scan LEVEL=dtb_top NUM_CORES=$(LAYOUT_THREADS) $(call route_script,scripts/lockup_report.tcl) \
		> $(BUILD)/dtb_top/logs/lockup_case.log 2>&1; then \
		echo "lockup-report-case: the report passed a database without latches"; exit 1; fi
	@grep -q "no lockup latch in 3_1_scan" $(BUILD)/dtb_top/logs/lockup_case.log \
		|| { tail -5 $(BUILD)/dtb_top/logs/lockup_case.log; echo "lockup-report-case: the report stopped for another reason"; exit 1; }
	@echo "lockup-report-case: the report stopped on a database without latches, as it must"
