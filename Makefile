SHELL := /bin/bash
JOBS ?= 8
SIGNOFF ?= signoff
LEVELS := wps_port wps_top

.PHONY: all test ci model signoff views lint clean

all: views

include flow/flow.mk
include checks.mk
include flow/views.mk

# rtl lint
lint:
	verilator --lint-only -Wno-fatal -Wall --top-module wps_top \
	  $(shell python3 -c 'import json;print(" ".join(json.load(open("design.json"))["files"]))') \
	  models/fakeram_256x64.sv models/fakeregfile_128x64.sv

# ordering models, outside ci
model:
	$(MAKE) -C model

# ci entry point
test ci:
	bash scripts/ci.sh

# function checks
function-%:
	$(SIGNOFF) run signoff/$*.toml -j $(JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/$*.function

# constraints and taps before routing
early-port: port-place
	$(SIGNOFF) run signoff/wps_port.toml -j $(JOBS) --early $(PORT_RESULTS)/3_place.odb --out build/signoff/wps_port.early

early-top: top-synth
	$(SIGNOFF) run signoff/wps_top.toml -j $(JOBS) --early $(TOP_RESULTS)/1_2_yosys.v --out build/signoff/wps_top.early

# whole sign-off from a clean checkout: both levels to GDS with their ECOs,
# the sign-off command on each level, then every own check. a build step
# runs only after the ones before it passed, and the sign-off runs and own
# checks run whatever the build gave, so that the summary shows every miss.
SIGNOFF_OUT = build/signoff
SIGNOFF_STATUS = $(SIGNOFF_OUT)/status
SIGNOFF_LOGS = $(SIGNOFF_OUT)/logs
SIGNOFF_RECORD ?=
# the top is signed off after its ECO stage (top-eco), which repairs the
# misses of both modes on the routed database and routes clean since r63,
# and the threshold swaps on its result (top-vt). SIGNOFF_TOP_VARIANT=eco
# judges the ECO's result, and base the routed database itself.
SIGNOFF_TOP_VARIANT ?= vt
SIGNOFF_BUILD = port-final port-eco port-abstract top-final $(if $(filter eco vt,$(SIGNOFF_TOP_VARIANT)),top-eco) \
	$(if $(filter vt,$(SIGNOFF_TOP_VARIANT)),top-vt)
SIGNOFF_CHECKS = check-scan check-reset check-snapshot check-ctx-tables check-clock-tree check-targets check-flat check-hold
SIGNOFF_STEPS = $(SIGNOFF_BUILD:%=build.%) $(LEVELS:%=signoff.%) $(SIGNOFF_CHECKS:%=check.%)
# the steps' own makes are left out of a dry run (make -n signoff), which
# lists the steps alone. An own check runs with -k, so that a level's miss
# does not keep the other level's part from running (in r62 the partition's
# clock-tree miss kept the top's from running inside make signoff).
signoff_make = $(MAKE) --no-print-directory
signoff_flow = $(signoff_make) -f flow/flow.mk PORT_ABSTRACT_FROM=eco
signoff_vars = $(if $(filter wps_top,$(1)),-D variant=$(SIGNOFF_TOP_VARIANT) -D port_variant=eco,-D variant=eco)

# $(1) step, $(2) command; the step's exit status goes to a file of its own
signoff_step = set -o pipefail; mkdir -p $(SIGNOFF_STATUS) $(SIGNOFF_LOGS); echo "== $(1)"; \
	$(2) 2>&1 | tee $(SIGNOFF_LOGS)/$(1).log; echo $$? > $(SIGNOFF_STATUS)/$(1)
signoff_build = if cat $(SIGNOFF_STATUS)/build.* 2>/dev/null | grep -qvx 0; then \
	echo "not run, an earlier build step failed" > $(SIGNOFF_STATUS)/build.$(1); \
	else $(call signoff_step,build.$(1),$(signoff_flow) $(1)); fi

# the partition's sign-off runs beside the top's build, on SIGNOFF_PORT_JOBS
# of the cores that the top's 12 threads leave. The top's sign-off waits
# for it: its levels check needs the partition's GDS judged by a run of its
# own first, and failed when the two ran side by side.
SIGNOFF_PORT_JOBS ?= 3
signoff_quiet = ( set -o pipefail; $(2) > $(SIGNOFF_LOGS)/$(1).log 2>&1; echo $$? > $(SIGNOFF_STATUS)/$(1) )

signoff:
	@rm -rf $(SIGNOFF_STATUS) $(SIGNOFF_LOGS)
	@$(call signoff_build,port-final)
	@$(call signoff_build,port-eco)
	@$(call signoff_build,port-abstract)
	@echo "== signoff.wps_port, beside the top's build"; \
	$(call signoff_quiet,signoff.wps_port,$(SIGNOFF) run signoff/wps_port.toml -j $(SIGNOFF_PORT_JOBS) $(call signoff_vars,wps_port) \
		--out $(SIGNOFF_OUT)/wps_port$(if $(SIGNOFF_RECORD), --record)) & \
	$(call signoff_build,top-final); \
	$(if $(filter eco vt,$(SIGNOFF_TOP_VARIANT)),$(call signoff_build,top-eco);) \
	$(if $(filter vt,$(SIGNOFF_TOP_VARIANT)),$(call signoff_build,top-vt);) \
	wait; tail -n 3 $(SIGNOFF_LOGS)/signoff.wps_port.log
	@$(call signoff_step,signoff.wps_top,$(SIGNOFF) run signoff/wps_top.toml -j $(JOBS) $(call signoff_vars,wps_top) \
		--out $(SIGNOFF_OUT)/wps_top$(if $(SIGNOFF_RECORD), --record))
	@$(foreach check,$(SIGNOFF_CHECKS),$(call signoff_step,check.$(check),$(signoff_make) -k $(check) \
		CHECK_PORT_VARIANT=eco CHECK_TOP_VARIANT=$(SIGNOFF_TOP_VARIANT) CHECK_THREADS=$(JOBS));)
	@set -o pipefail; scripts/signoff_summary.sh $(SIGNOFF_STATUS) $(SIGNOFF_LOGS) $(SIGNOFF_STEPS) | tee $(SIGNOFF_OUT)/summary.txt

clean:
	rm -rf build/*
