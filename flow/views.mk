# Hand-off views

VIEW_MODES := func shift
VIEW_CORNERS := ss tt ff

# Output folders
# The slice's flow writes its own views into SLICE_VIEWS, and the SDC of each
# mode joins them there. SLICE_SDC_VIEWS, ENGINE_VIEWS and VIEW_LOGS move only
# what this file writes, for example to try the steps on built databases;
# ENGINE_SDC_VIEWS moves the engine's SDC files alone.
SLICE_SDC_VIEWS ?= $(SLICE_VIEWS)
ENGINE_VIEWS ?= $(TOP_DIR)/views
ENGINE_SDC_VIEWS ?= $(ENGINE_VIEWS)
VIEW_LOGS ?= $(TOP_LOGS)

.PHONY: views-slice views-engine

views-slice: slice-final-views $(foreach mode,$(VIEW_MODES),$(SLICE_SDC_VIEWS)/fcm_slice_$(mode).sdc) \
	$(SLICE_SDC_VIEWS)/budget_v2.tcl views-slice-standalone

views-engine: $(ENGINE_VIEWS)/fcm_engine.gds $(ENGINE_VIEWS)/fcm_engine.v \
	$(foreach corner,$(VIEW_CORNERS),$(ENGINE_VIEWS)/fcm_engine_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(ENGINE_SDC_VIEWS)/fcm_engine_$(mode).sdc) views-engine-standalone

# Copy the slice's constraints of one mode
# Each file selects its own port budget version, and the copy keeps that
# choice. The step names the version and fails on a file that selects none.
$(SLICE_SDC_VIEWS)/fcm_slice_%.sdc: constraints/fcm_slice/%.sdc
	@input=$$(sed -n 's/^set input_budget \$$budget_v\([0-9][0-9]*\)_input *$$/\1/p' $<); \
	output=$$(sed -n 's/^set output_budget \$$budget_v\([0-9][0-9]*\)_output *$$/\1/p' $<); \
	if [ $$(echo "$$input" | grep -c .) -ne 1 ] || [ $$(echo "$$output" | grep -c .) -ne 1 ]; then \
		echo "views: FAIL $< selects no single input and output budget version"; exit 1; \
	fi; \
	mkdir -p $(@D) && cp $< $@ && \
	echo "views: wrote $@, input budgets version $$input, output budgets version $$output"

# Copy version 2 of the port budgets
# Each mode's file reads it from its own folder.
$(SLICE_SDC_VIEWS)/budget_v2.tcl: constraints/fcm_slice/budget_v2.tcl
	mkdir -p $(@D)
	cp $< $@

# Copy the engine's constraints of one mode
$(ENGINE_SDC_VIEWS)/fcm_engine_%.sdc: constraints/fcm_engine/%.sdc
	mkdir -p $(@D)
	cp $< $@

# Copy the assembled layout
# Every GDS that the stream merges besides the kit's is the slice's, and it
# must be the one handed off.
MERGED_SLICE_GDS = $(filter-out $(TOP_PLATFORM)/%,$(TOP_GDS))
$(ENGINE_VIEWS)/fcm_engine.gds: $(TOP_DIR)/final.gds $(SLICE_VIEWS)/fcm_slice.gds
	@[ $(words $(MERGED_SLICE_GDS)) -eq 1 ] && cmp -s $(MERGED_SLICE_GDS) $(SLICE_VIEWS)/fcm_slice.gds || \
		(echo "views: FAIL the slice layout merged into $< ($(MERGED_SLICE_GDS)) is not $(SLICE_VIEWS)/fcm_slice.gds"; false)
	mkdir -p $(@D)
	cp $< $@

# Copy the gate netlist
$(ENGINE_VIEWS)/fcm_engine.v: $(TOP_DIR)/final.odb
	mkdir -p $(@D)
	cp $(TOP_DIR)/final.v $@

# Extract each corner in a session of its own
$(ENGINE_VIEWS)/fcm_engine_%.spef: $(TOP_DIR)/final.odb flow/top/8_views.tcl $(TOP_COMMON)
	mkdir -p $(@D) $(VIEW_LOGS)
	VIEW=$* VIEW_DIR=$(ENGINE_VIEWS) $(TOP_OPENROAD) flow/top/8_views.tcl > $(VIEW_LOGS)/8_views_$*.log 2>&1 \
		|| (tail -30 $(VIEW_LOGS)/8_views_$*.log; false)
	grep -E '^views: ' $(VIEW_LOGS)/8_views_$*.log

# Standalone SDC of each mode and corner
# The SDC files above source the sign-off command's sdc.tcl for
# at_mean_arrival, and the slice's read budget_v2.tcl beside them.
# flow/standalone_sdc.tcl reads each into a session like the sign-off
# command's timing (final database, the corner's Liberty and extraction) and
# writes what the timer then holds: every value resolved, the budgets as
# numbers and each at_mean_arrival as the reference pin that it chose, so a
# timer reads the file with nothing installed. That register is the one
# nearest the mean clock arrival at the corner, so each corner has its own
# file. checks/standalone_sdc.tcl then reads the new file into sta on the
# final netlist and fails unless it gives the original's worst setup and
# hold slack, unconstrained endpoints and every endpoint's and port's slack
# (to 0.01 ps); only a file that passes joins the views.
STANDALONE_WORK ?= $(VIEW_LOGS)/standalone
STANDALONE_SCRIPTS := flow/standalone_sdc.tcl flow/common/standalone_sdc_common.tcl checks/standalone_sdc.tcl \
	flow/common/platform.tcl
SLICE_STANDALONE := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(SLICE_SDC_VIEWS)/standalone/fcm_slice_$(mode)_$(corner).sdc))
ENGINE_STANDALONE := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	$(ENGINE_SDC_VIEWS)/standalone/fcm_engine_$(mode)_$(corner).sdc))

.PHONY: views-slice-standalone views-engine-standalone
views-slice-standalone: $(SLICE_STANDALONE)
views-engine-standalone: $(ENGINE_STANDALONE)

# One file: $(1) level, $(2) mode, $(3) corner, $(4) views folder, $(5) hand-off
# SDC, $(6) database, $(7) netlist, $(8) SPEF, $(9) the slice's timing model
# (engine only), $(10) what else the SDC reads
define standalone_sdc_rule
$(4)/standalone/$(1)_$(2)_$(3).sdc: $(5) $(6) $(7) $(8) $(9) $(10) $(STANDALONE_SCRIPTS)
	mkdir -p $$(@D) $(STANDALONE_WORK)
	LEVEL=$(1) MODE=$(2) CORNER=$(3) SDC=$(5) DATABASE=$(6) SPEF=$(8) SLICE_LIB=$(9) OUT=$$@.new \
		FIGURES=$(STANDALONE_WORK)/$(1)_$(2)_$(3).original GATE_LIBERTY_DIR=$(STANDALONE_WORK)/liberty \
		openroad -no_init -no_splash -exit -threads 4 flow/standalone_sdc.tcl \
		> $(STANDALONE_WORK)/$(1)_$(2)_$(3).log 2>&1 || (tail -20 $(STANDALONE_WORK)/$(1)_$(2)_$(3).log; false)
	grep -E '^standalone: ' $(STANDALONE_WORK)/$(1)_$(2)_$(3).log
	LEVEL=$(1) CORNER=$(3) NETLIST=$(7) SPEF=$(8) SLICE_LIB=$(9) SDC=$$@.new \
		FIGURES=$(STANDALONE_WORK)/$(1)_$(2)_$(3).original RESULT=$(STANDALONE_WORK)/$(1)_$(2)_$(3).standalone \
		GATE_LIBERTY_DIR=$(STANDALONE_WORK)/liberty sta -no_init -no_splash -exit -threads 4 checks/standalone_sdc.tcl \
		> $(STANDALONE_WORK)/$(1)_$(2)_$(3).check.log 2>&1; status=$$$$?; \
		grep -E '^standalone check: ' $(STANDALONE_WORK)/$(1)_$(2)_$(3).check.log; exit $$$$status
	mv $$@.new $$@
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call standalone_sdc_rule,fcm_slice,$(mode),$(corner),$(SLICE_SDC_VIEWS),$(SLICE_SDC_VIEWS)/fcm_slice_$(mode).sdc,$(SLICE_DIR)/final.odb,$(SLICE_VIEWS)/fcm_slice.v,$(SLICE_VIEWS)/fcm_slice_$(corner).spef,,$(SLICE_SDC_VIEWS)/budget_v2.tcl))))
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call standalone_sdc_rule,fcm_engine,$(mode),$(corner),$(ENGINE_SDC_VIEWS),$(ENGINE_SDC_VIEWS)/fcm_engine_$(mode).sdc,$(TOP_DIR)/final.odb,$(ENGINE_VIEWS)/fcm_engine.v,$(ENGINE_VIEWS)/fcm_engine_$(corner).spef,$(SLICE_VIEWS)/fcm_slice_$(corner).lib,))))
