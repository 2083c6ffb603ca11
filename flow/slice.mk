# Slice flow

SLICE_DIR := build/fcm_slice
SLICE_LOGS := $(SLICE_DIR)/logs
SLICE_VIEWS := $(SLICE_DIR)/views
SLICE_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/slice/*.sv)
SLICE_COMMON := flow/common/platform.tcl flow/common/checks.tcl flow/slice/settings.tcl
SLICE_SDC := constraints/fcm_slice/func.sdc constraints/fcm_slice/shift.sdc
OPENROAD_RUN := openroad -no_init -no_splash -exit -threads 4

.PHONY: slice-synth slice-floorplan slice-pdn slice-place slice-views slice-ci slice-check

slice-synth: $(SLICE_DIR)/1_synth.v
slice-floorplan: $(SLICE_DIR)/2_floorplan.odb
slice-pdn: $(SLICE_DIR)/3_pdn.odb
slice-place: $(SLICE_DIR)/4_place.odb $(SLICE_DIR)/reports/4_place.png slice-check
slice-views: $(SLICE_VIEWS)/fcm_slice.lef $(SLICE_VIEWS)/fcm_slice_ss.lib \
	$(SLICE_VIEWS)/fcm_slice_tt.lib $(SLICE_VIEWS)/fcm_slice_ff.lib

# CI stops after global placement and checks the result there
slice-ci: $(SLICE_DIR)/4_1_global.odb checks/floorplan_check.py
	PLACE_STOP=global $(OPENROAD_RUN) flow/slice/4_place.tcl > $(SLICE_LOGS)/4_1_global_check.log 2>&1 \
		|| (tail -30 $(SLICE_LOGS)/4_1_global_check.log; false)
	grep -E '^[a-z]+: ' $(SLICE_LOGS)/4_1_global_check.log
	$(OPENROAD_RUN) -python checks/floorplan_check.py --unlegalized $(SLICE_DIR)/4_1_global.odb \
		> $(SLICE_LOGS)/floorplan_check_global.log 2>&1 || (grep FAIL $(SLICE_LOGS)/floorplan_check_global.log; false)
	tail -1 $(SLICE_LOGS)/floorplan_check_global.log

$(SLICE_DIR)/1_synth.v: $(SLICE_RTL) flow/slice/1_synth.tcl flow/common/platform.tcl flow/slice/settings.tcl
	mkdir -p $(SLICE_LOGS)
	yosys -c flow/slice/1_synth.tcl > $(SLICE_LOGS)/1_synth.log 2>&1 || (tail -20 $(SLICE_LOGS)/1_synth.log; false)
	grep -E '^synth: ' $(SLICE_LOGS)/1_synth.log

$(SLICE_DIR)/2_floorplan.odb: $(SLICE_DIR)/1_synth.v flow/slice/2_floorplan.tcl flow/scan/swap_scan_flops.tcl \
		$(SLICE_COMMON) $(SLICE_SDC)
	$(OPENROAD_RUN) flow/slice/2_floorplan.tcl > $(SLICE_LOGS)/2_floorplan.log 2>&1 || (tail -30 $(SLICE_LOGS)/2_floorplan.log; false)
	grep -E '^[a-z]+: ' $(SLICE_LOGS)/2_floorplan.log

$(SLICE_DIR)/3_pdn.odb: $(SLICE_DIR)/2_floorplan.odb flow/slice/3_pdn.tcl $(SLICE_COMMON)
	$(OPENROAD_RUN) flow/slice/3_pdn.tcl > $(SLICE_LOGS)/3_pdn.log 2>&1 || (tail -30 $(SLICE_LOGS)/3_pdn.log; false)
	grep -E '^[a-z]+: ' $(SLICE_LOGS)/3_pdn.log

$(SLICE_DIR)/4_1_global.odb: $(SLICE_DIR)/3_pdn.odb flow/slice/4_place.tcl flow/scan/stitch_scan_chains.tcl \
		$(SLICE_COMMON) $(SLICE_SDC)
	PLACE_STEP=global $(OPENROAD_RUN) flow/slice/4_place.tcl > $(SLICE_LOGS)/4_1_global.log 2>&1 || (tail -30 $(SLICE_LOGS)/4_1_global.log; false)
	grep -E '^[a-z]+: ' $(SLICE_LOGS)/4_1_global.log

$(SLICE_DIR)/4_place.odb: $(SLICE_DIR)/4_1_global.odb
	$(OPENROAD_RUN) flow/slice/4_place.tcl > $(SLICE_LOGS)/4_place.log 2>&1 || (tail -30 $(SLICE_LOGS)/4_place.log; false)
	grep -E '^[a-z]+: ' $(SLICE_LOGS)/4_place.log

$(SLICE_DIR)/reports/4_place.png: $(SLICE_DIR)/4_place.odb flow/common/save_image.tcl
	DESIGN_DB=$(SLICE_DIR)/4_place.odb IMAGE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD_RUN) flow/common/save_image.tcl \
		> $(SLICE_LOGS)/4_place_image.log 2>&1 || (tail -30 $(SLICE_LOGS)/4_place_image.log; false)
	grep -E '^[a-z]+: ' $(SLICE_LOGS)/4_place_image.log

slice-check: $(SLICE_DIR)/4_place.odb checks/floorplan_check.py
	$(OPENROAD_RUN) -python checks/floorplan_check.py $(SLICE_DIR)/4_place.odb \
		> $(SLICE_LOGS)/floorplan_check.log 2>&1 || (grep FAIL $(SLICE_LOGS)/floorplan_check.log; false)
	tail -1 $(SLICE_LOGS)/floorplan_check.log

# Each timing view is written in a session that has only its own corner
$(SLICE_VIEWS)/fcm_slice_%.lib: $(SLICE_DIR)/4_place.odb flow/slice/5_views.tcl $(SLICE_COMMON) $(SLICE_SDC)
	mkdir -p $(SLICE_VIEWS)
	VIEW=$* $(OPENROAD_RUN) flow/slice/5_views.tcl > $(SLICE_LOGS)/5_views_$*.log 2>&1 || (tail -30 $(SLICE_LOGS)/5_views_$*.log; false)
	grep -E '^[a-z]+: ' $(SLICE_LOGS)/5_views_$*.log

$(SLICE_VIEWS)/fcm_slice.lef: $(SLICE_DIR)/4_place.odb flow/slice/5_views.tcl $(SLICE_COMMON)
	mkdir -p $(SLICE_VIEWS)
	VIEW=lef $(OPENROAD_RUN) flow/slice/5_views.tcl > $(SLICE_LOGS)/5_views_lef.log 2>&1 || (tail -30 $(SLICE_LOGS)/5_views_lef.log; false)
	grep -E '^[a-z]+: ' $(SLICE_LOGS)/5_views_lef.log
