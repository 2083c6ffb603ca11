# Engine flow

TOP_DIR := build/fcm_engine
TOP_LOGS := $(TOP_DIR)/logs
TOP_VIEWS := build/fcm_slice/views
TOP_RTL := $(wildcard rtl/common/*.sv) $(wildcard rtl/top/*.sv)
TOP_COMMON := flow/common/platform.tcl flow/top/setup.tcl
TOP_SDC := constraints/fcm_engine/func.sdc constraints/fcm_engine/shift.sdc
TOP_OPENROAD := openroad -no_init -no_splash -exit -threads 4

.PHONY: top-synth top-floorplan top-pdn top-place top-ci top-check

top-synth: $(TOP_DIR)/1_synth.v
top-floorplan: $(TOP_DIR)/2_floorplan.odb
top-pdn: $(TOP_DIR)/3_pdn.odb
top-place: $(TOP_DIR)/4_place.odb $(TOP_DIR)/reports/4_place.png top-check

# CI stops after global placement and stitching
top-ci: $(TOP_DIR)/4_1_global.odb

$(TOP_DIR)/1_synth.v: $(TOP_RTL) flow/top/1_synth.tcl flow/common/platform.tcl $(TOP_VIEWS)/fcm_slice_ss.lib
	mkdir -p $(TOP_LOGS)
	yosys -c flow/top/1_synth.tcl > $(TOP_LOGS)/1_synth.log 2>&1 || (tail -20 $(TOP_LOGS)/1_synth.log; false)
	grep -E '^synth: ' $(TOP_LOGS)/1_synth.log

$(TOP_DIR)/2_floorplan.odb: $(TOP_DIR)/1_synth.v flow/top/2_floorplan.tcl flow/scan/swap_scan_flops.tcl \
		$(TOP_COMMON) $(TOP_SDC) $(TOP_VIEWS)/fcm_slice.lef
	$(TOP_OPENROAD) flow/top/2_floorplan.tcl > $(TOP_LOGS)/2_floorplan.log 2>&1 || (tail -30 $(TOP_LOGS)/2_floorplan.log; false)
	grep -E '^[a-z]+: ' $(TOP_LOGS)/2_floorplan.log

$(TOP_DIR)/3_pdn.odb: $(TOP_DIR)/2_floorplan.odb flow/top/3_pdn.tcl $(TOP_COMMON)
	$(TOP_OPENROAD) flow/top/3_pdn.tcl > $(TOP_LOGS)/3_pdn.log 2>&1 || (tail -30 $(TOP_LOGS)/3_pdn.log; false)
	grep -E '^[a-z]+: ' $(TOP_LOGS)/3_pdn.log

$(TOP_DIR)/4_1_global.odb: $(TOP_DIR)/3_pdn.odb flow/top/4_place.tcl flow/top/stitch_scan.tcl $(TOP_COMMON) $(TOP_SDC)
	PLACE_STEP=global $(TOP_OPENROAD) flow/top/4_place.tcl > $(TOP_LOGS)/4_1_global.log 2>&1 || (tail -30 $(TOP_LOGS)/4_1_global.log; false)
	grep -E '^[a-z]+: ' $(TOP_LOGS)/4_1_global.log

$(TOP_DIR)/4_place.odb: $(TOP_DIR)/4_1_global.odb
	$(TOP_OPENROAD) flow/top/4_place.tcl > $(TOP_LOGS)/4_place.log 2>&1 || (tail -30 $(TOP_LOGS)/4_place.log; false)
	grep -E '^[a-z]+: ' $(TOP_LOGS)/4_place.log

$(TOP_DIR)/reports/4_place.png: $(TOP_DIR)/4_place.odb flow/common/save_image.tcl
	DESIGN_DB=$(TOP_DIR)/4_place.odb IMAGE=$@ QT_QPA_PLATFORM=offscreen $(TOP_OPENROAD) flow/common/save_image.tcl \
		> $(TOP_LOGS)/4_place_image.log 2>&1 || (tail -30 $(TOP_LOGS)/4_place_image.log; false)
	grep -E '^[a-z]+: ' $(TOP_LOGS)/4_place_image.log

top-check: $(TOP_DIR)/4_place.odb checks/top_floorplan_check.py
	python3 checks/top_floorplan_check.py --def $(TOP_DIR)/4_place.def --lef $(TOP_VIEWS)/fcm_slice.lef \
		> $(TOP_LOGS)/top_floorplan_check.log 2>&1 || (cat $(TOP_LOGS)/top_floorplan_check.log; false)
	cat $(TOP_LOGS)/top_floorplan_check.log
