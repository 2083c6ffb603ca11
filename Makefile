# Flow counter and meter engine

SHELL := /bin/bash
export TMPDIR := /tmp
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT ?= /opt/pdk
SIGNOFF := signoff run -j 4

include flow/slice.mk
include flow/top.mk
include checks/checks.mk
-include model/model.mk

.PHONY: all place ci ci-function ci-flow unit bench

all: place

# Both levels through placement, the top on the slice's placed views
place: slice-place slice-placed-views
	$(MAKE) top-place TOP_VIEWS=build/fcm_slice/views_4_place

# Unit tests of the pipelines and the top plumbing
unit:
	bash tests/unit/meter/run.sh
	bash tests/unit/counter/run.sh
	bash tests/unit/top/run.sh
	cd model && python3 -m unittest -q test_fcm_model

# Both benches outside sign-off
bench:
	bash tb/run.sh

# Sign-off of sources, benches, coverage and mutants at both levels
.PHONY: ci-slice-function ci-engine-function
ci-function: ci-slice-function ci-engine-function
ci-slice-function:
	$(SIGNOFF) signoff/fcm_slice.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_slice_function
ci-engine-function:
	$(SIGNOFF) signoff/fcm_engine.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_engine_function

# Slice through global placement, top through global placement on the
# slice's placed views, early sign-off on both levels
CI_VIEWS := build/fcm_slice/views_4_place
ci-flow: slice-ci
	$(SIGNOFF) signoff/fcm_slice.toml --early build/fcm_slice/4_1_global.odb --out build/signoff/ci_slice_early
	$(MAKE) slice-placed-views
	$(MAKE) top-ci TOP_VIEWS=$(CI_VIEWS)
	$(SIGNOFF) signoff/fcm_engine.toml -D slice_views=$(CI_VIEWS) --early build/fcm_engine/4_1_global.odb \
		--out build/signoff/ci_engine_early

# The three parts run side by side, four cores each
ci: unit
	$(MAKE) -j 3 --output-sync=target ci-slice-function ci-engine-function ci-flow
