# Own checks on the final layouts

# Inputs, the finished layouts by default
CHECK_SLICE_DB ?= build/fcm_slice/final.odb
CHECK_SLICE_NETLIST ?= build/fcm_slice/final.v
CHECK_SLICE_SPEF ?= build/fcm_slice/final.spef
CHECK_SLICE_VIEWS ?= build/fcm_slice/views
CHECK_ENGINE_VIEWS ?= build/fcm_engine/views
CHECK_TOP_DB ?= build/fcm_engine/final.odb
CHECK_TOP_NETLIST ?= build/fcm_engine/final.v
CHECK_TOP_SPEF ?= build/fcm_engine/final.spef

# With CHECK_TOP_SPEF empty, a value of 1 lets the engine's clock check
# estimate parasitics, for a layout that is not routed yet.
CHECK_ESTIMATE_PARASITICS ?= 0

# Cells, taps and macros: 54% at the floorplan, plus about 15 points of
# repair, hold buffers and clock tree
CHECK_UTILIZATION_LIMIT ?= 70

CHECK_LOGS := build/checks/logs
CHECK_OPENROAD := openroad -no_init -no_splash -exit
CHECK_TARGETS := check-scan-slice check-scan-engine check-fourstate-slice check-fourstate-engine \
	check-clock-slice check-clock-engine check-utilization check-slvt check-flat-timing \
	check-ir-engine check-ir-engine-selftest

.PHONY: checks $(CHECK_TARGETS)

# Run every check, one after the other, and fail if any failed
checks:
	@failed=""; \
	for target in $(CHECK_TARGETS); do \
		echo "checks: $$target"; \
		$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL$$failed, logs in $(CHECK_LOGS)"; exit 1; fi; \
	echo "checks: PASS, logs in $(CHECK_LOGS)"

# Scan shift through every chain
check-scan-slice:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; bash checks/scan/run.sh slice $(CHECK_SLICE_NETLIST) 2>&1 | tee $(CHECK_LOGS)/$@.log

check-scan-engine:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; bash checks/scan/run.sh engine $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) 2>&1 \
		| tee $(CHECK_LOGS)/$@.log

# Four-state reset simulation
check-fourstate-slice:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; bash checks/fourstate/run.sh slice netlist $(CHECK_SLICE_NETLIST) 2>&1 \
		| tee $(CHECK_LOGS)/$@.log

check-fourstate-engine:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; bash checks/fourstate/run.sh engine netlist $(CHECK_TOP_NETLIST) $(CHECK_SLICE_NETLIST) 2>&1 \
		| tee $(CHECK_LOGS)/$@.log

# Clock insertion, skew and slew
check-clock-slice:
	@mkdir -p $(CHECK_LOGS)
	DESIGN_DB=$(CHECK_SLICE_DB) SPEF=$(CHECK_SLICE_SPEF) $(CHECK_OPENROAD) -threads 4 checks/clock_tree.tcl \
		> $(CHECK_LOGS)/$@.log 2>&1; status=$$?; grep -E '^clock: |rror' $(CHECK_LOGS)/$@.log; exit $$status

check-clock-engine:
	@mkdir -p $(CHECK_LOGS)
	DESIGN_DB=$(CHECK_TOP_DB) SPEF=$(CHECK_TOP_SPEF) ESTIMATE_PARASITICS=$(CHECK_ESTIMATE_PARASITICS) \
		SLICE_VIEWS=$(CHECK_SLICE_VIEWS) $(CHECK_OPENROAD) -threads 4 checks/clock_tree.tcl \
		> $(CHECK_LOGS)/$@.log 2>&1; status=$$?; grep -E '^clock: |rror' $(CHECK_LOGS)/$@.log; exit $$status

# Utilization and SLVT share of both levels
check-utilization:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; $(CHECK_OPENROAD) -threads 1 -python checks/utilization.py --slice $(CHECK_SLICE_DB) \
		--top $(CHECK_TOP_DB) --max-percent $(CHECK_UTILIZATION_LIMIT) 2>&1 | tee $(CHECK_LOGS)/$@.log

check-slvt:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; $(CHECK_OPENROAD) -threads 1 -python checks/slvt_share.py --slice $(CHECK_SLICE_DB) \
		--top $(CHECK_TOP_DB) 2>&1 | tee $(CHECK_LOGS)/$@.log

# Flat timing of both levels in all eight contexts, in functional and shift
# mode, on the hand-off views
check-flat-timing:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; SLICE_VIEWS=$(CHECK_SLICE_VIEWS) ENGINE_VIEWS=$(CHECK_ENGINE_VIEWS) bash checks/flat_timing.sh 2>&1 \
		| tee $(CHECK_LOGS)/$@.log

# Version 2 of the slice port budgets from flat timing of the final views
# It is made once and is not part of checks. It writes
# constraints/fcm_slice/budget_v2.tcl and the table in doc/integration.rst.
.PHONY: rebudget
rebudget:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; python3 checks/rebudget.py --slice-views $(CHECK_SLICE_VIEWS) --engine-views $(CHECK_ENGINE_VIEWS) 2>&1 \
		| tee $(CHECK_LOGS)/$@.log

# Static IR drop of the engine with each slice's current over its pins
CHECK_IR_DIR ?= build/checks/ir
CHECK_SLICE_REPORT ?= build/signoff/fcm_slice/report.json
CHECK_IR_SETUP = DESIGN_DB=$(CHECK_TOP_DB) SPEF=$(CHECK_TOP_SPEF) SLICE_VIEWS=$(CHECK_SLICE_VIEWS) \
	SOURCES=signoff/fcm_engine.sources.toml SLICE_REPORT=$(CHECK_SLICE_REPORT)

check-ir-engine:
	@mkdir -p $(CHECK_LOGS) $(CHECK_IR_DIR)
	$(CHECK_IR_SETUP) IR_DIR=$(CHECK_IR_DIR) $(CHECK_OPENROAD) -threads 2 checks/top_ir.tcl > $(CHECK_LOGS)/$@.log 2>&1; \
		status=$$?; grep -E '^ir: |rror' $(CHECK_LOGS)/$@.log; [ $$status -eq 0 ] || exit $$status
	set -o pipefail; python3 checks/top_ir.py --dir $(CHECK_IR_DIR) --limits signoff/fcm_engine.limits.toml 2>&1 \
		| tee -a $(CHECK_LOGS)/$@.log

# Feed the grid from one bump point in ten, which the check must catch
check-ir-engine-selftest:
	@mkdir -p $(CHECK_LOGS) $(CHECK_IR_DIR)/starved
	$(CHECK_IR_SETUP) IR_DIR=$(CHECK_IR_DIR)/starved BUMP_KEEP=10 $(CHECK_OPENROAD) -threads 2 checks/top_ir.tcl \
		> $(CHECK_LOGS)/$@.log 2>&1; status=$$?; grep -E '^ir: |rror' $(CHECK_LOGS)/$@.log; \
		[ $$status -eq 0 ] || exit $$status
	set -o pipefail; python3 checks/top_ir.py --dir $(CHECK_IR_DIR)/starved --limits signoff/fcm_engine.limits.toml \
		--against $(CHECK_IR_DIR)/summary.json 2>&1 | tee -a $(CHECK_LOGS)/$@.log

# Power of both levels' sign-off runs by cell class and by RTL unit
# A report, not a check: it writes reStructuredText tables (record Power
# baseline) and fails only when its totals differ from the runs' report.json.
# POWER_BUILD names another build folder, e.g. a release's.
POWER_BUILD ?= build
POWER_OUT ?= build/power
.PHONY: power-breakdown
power-breakdown:
	@mkdir -p $(POWER_OUT)
	python3 checks/power_breakdown.py $(POWER_BUILD)/signoff/fcm_slice/power --level fcm_slice \
		--netlist $(POWER_BUILD)/fcm_slice/final.v --synth $(POWER_BUILD)/fcm_slice/1_synth.v \
		--macro fakeregfile_128x64 --add fakeregfile_128x64=1.5 > $(POWER_OUT)/fcm_slice.rst
	python3 checks/power_breakdown.py $(POWER_BUILD)/signoff/fcm_engine/power --level fcm_engine \
		--netlist $(POWER_BUILD)/fcm_engine/final.v --synth $(POWER_BUILD)/fcm_engine/1_synth.v \
		--add fcm_slice=$(POWER_BUILD)/signoff/fcm_slice/report.json > $(POWER_OUT)/fcm_engine.rst
	@tail -n 1 $(POWER_OUT)/fcm_slice.rst $(POWER_OUT)/fcm_engine.rst

# M6 tracks that the top's wires use in the band over each slice
# Outside 'checks': the band's budget is at most 60% of its 427 tracks
# (specification, Budgets; review row R10).
.PHONY: check-band-tracks
check-band-tracks:
	@mkdir -p $(CHECK_LOGS)
	set -o pipefail; $(CHECK_OPENROAD) -threads 1 -python checks/band_tracks.py $(CHECK_TOP_DB) 2>&1 \
		| tee $(CHECK_LOGS)/$@.log
