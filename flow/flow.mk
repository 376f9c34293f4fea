FLOW_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD = $(FLOW_ROOT)/build/flow
# each level runs on a thread count of its own, pinned, since a run repeats
# exactly only at a fixed count; the count keys each stage, so a top run
# with another count leaves the partition's stages alone. the top's detailed
# routes (76 min for the top in r60 at 8 threads, about as long for its ECO)
# set the length of a release run, so the top takes 12 of the 15 cores
PORT_THREADS ?= 8
TOP_THREADS ?= 12
flow_threads = $(if $(filter wps_top,$(1)),$(TOP_THREADS),$(PORT_THREADS))
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
FLOW_RESULTS = $(FLOW_BUILD)/$(1)/results/asap7/$(1)/base

# yosys's abc hangs on a long TMPDIR, and the platform sets DONT_USE_CELLS
# itself, so the list goes on the command line
flow_orfs = env TMPDIR=/tmp $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(FLOW_ROOT)/flow/$(1)/config.mk WORK_HOME=$(FLOW_BUILD)/$(1) \
	NUM_CORES=$(call flow_threads,$(1)) DONT_USE_CELLS='$(FLOW_DONT_USE)'

# a stage runs again when the content of its inputs changes: its key is a
# hash of the input files, the previous stage's outputs and the settings,
# rewritten only when it differs, and its done file hashes its outputs.
# $(1) level, $(2) stage, $(3) previous stage, $(4) ORFS targets,
# $(5) input files, $(6) output files
define flow_stage
$(FLOW_BUILD)/$(1)/keys/$(2): FORCE $(5) $(if $(3),$(FLOW_BUILD)/$(1)/done/$(3))
	@mkdir -p $$(@D)
	@{ cat $(5) $(if $(3),$(FLOW_BUILD)/$(1)/done/$(3)); echo '$(call flow_threads,$(1)) $(FLOW_DONT_USE)'; } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new

$(FLOW_BUILD)/$(1)/done/$(2): $(FLOW_BUILD)/$(1)/keys/$(2)
	$(call flow_orfs,$(1)) $(4)
	@mkdir -p $$(@D)
	$(call flow_sum,$(6)) > $$@
endef

FLOW_SCRIPTS = $(FLOW_ROOT)/flow/scripts

# a done file lists its outputs' hashes with paths from the checkout's root,
# so that a build folder keeps its stages in another checkout (a worktree
# under another path); with whole paths, every later key changed there
flow_sum = cd $(FLOW_ROOT) && sha256sum $(patsubst $(FLOW_ROOT)/%,%,$(1))

# the settings that a stage reads are its level's config up to the next
# stage's section, so that later settings leave earlier stages alone. ORFS
# itself reads the whole file at every stage, so a later setting that an
# earlier stage also reads (SLEW_MARGIN, for one) is set for its own stage
# alone
flow_settings = $(FLOW_BUILD)/$(1)/keys/config.$(2)
define flow_config
$(FLOW_BUILD)/$(1)/keys/config.$(2): FORCE
	@mkdir -p $$(@D)
	@sed '/^# $(3)/,$$$$d' $(FLOW_ROOT)/flow/$(1)/config.mk > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new
endef
$(foreach level,wps_port wps_top,\
	$(eval $(call flow_config,$(level),synth,floorplan))\
	$(eval $(call flow_config,$(level),floorplan,placement))\
	$(eval $(call flow_config,$(level),place,clock tree))\
	$(eval $(call flow_config,$(level),cts,routing)))

PORT_CONFIG = $(FLOW_ROOT)/flow/wps_port/config.mk
PORT_RESULTS = $(call FLOW_RESULTS,wps_port)
PORT_RTL = $(or $(WPS_PORT_RTL),$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))
PORT_SDC = $(FLOW_ROOT)/constraints/wps_port.func.sdc

$(eval $(call flow_stage,wps_port,synth,,do-yosys-canonicalize do-yosys do-1_synth,\
	$(call flow_settings,wps_port,synth) $(PORT_RTL) $(PORT_SDC),\
	$(PORT_RESULTS)/1_2_yosys.v $(PORT_RESULTS)/1_synth.sdc))
$(eval $(call flow_stage,wps_port,floorplan,synth,do-floorplan,\
	$(call flow_settings,wps_port,floorplan) $(FLOW_SCRIPTS)/port_macros.tcl $(FLOW_SCRIPTS)/port_pdn.tcl $(FLOW_SCRIPTS)/scan_swap.tcl,\
	$(PORT_RESULTS)/2_floorplan.odb))
$(eval $(call flow_stage,wps_port,place,floorplan,do-place,\
	$(call flow_settings,wps_port,place) $(FLOW_SCRIPTS)/port_pins.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/port_groups.tcl $(FLOW_SCRIPTS)/connect_supplies.tcl,\
	$(PORT_RESULTS)/3_place.odb))
$(eval $(call flow_stage,wps_port,cts,place,do-cts,\
	$(call flow_settings,wps_port,cts) $(FLOW_SCRIPTS)/pre_cts.tcl $(FLOW_SCRIPTS)/post_cts.tcl $(FLOW_SCRIPTS)/scan_restitch.tcl $(FLOW_SCRIPTS)/tree_balance.tcl $(FLOW_SCRIPTS)/port_gray_delay.tcl $(PORT_SDC),\
	$(PORT_RESULTS)/4_cts.odb))
# detailed routing starts from the global route that was judged, so
# do-route, which routes globally again, is not used
$(eval $(call flow_stage,wps_port,grt,cts,do-5_1_grt,\
	$(PORT_CONFIG),\
	$(PORT_RESULTS)/5_1_grt.odb))
$(eval $(call flow_stage,wps_port,route,grt,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,\
	$(PORT_CONFIG),\
	$(PORT_RESULTS)/5_route.odb))
$(eval $(call flow_stage,wps_port,final,route,do-finish do-gds,\
	$(PORT_CONFIG) $(FLOW_SCRIPTS)/port_final_rc.tcl $(FLOW_SCRIPTS)/port_final_report.tcl,\
	$(PORT_RESULTS)/6_final.odb $(PORT_RESULTS)/6_final.gds))

# ECO on the routed partition, written to a flow variant of its own with the
# final stage's extraction as parasitics. it keys on its own thread count, so
# the partition's stages keep theirs.
PORT_ECO_THREADS ?= 8
PORT_ECO_RESULTS = $(FLOW_BUILD)/wps_port/results/asap7/wps_port/eco
PORT_ECO_INPUTS = $(PORT_CONFIG) $(FLOW_SCRIPTS)/port_eco.tcl $(FLOW_SCRIPTS)/port_final_rc.tcl \
	$(FLOW_SCRIPTS)/port_final_report.tcl $(FLOW_ROOT)/constraints/wps_port.func.sdc
port_eco = $(call flow_orfs,wps_port) NUM_CORES=$(PORT_ECO_THREADS) FLOW_VARIANT=eco

$(FLOW_BUILD)/wps_port/keys/eco: FORCE $(PORT_ECO_INPUTS) $(FLOW_BUILD)/wps_port/done/final
	@mkdir -p $(@D)
	@{ cat $(PORT_ECO_INPUTS) $(FLOW_BUILD)/wps_port/done/final; echo '$(PORT_ECO_THREADS) $(FLOW_DONT_USE)'; } | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# a session that finds no violation copies the source's final files and
# writes no 6_1_fill.odb, so the final report and the GDS are left out
ECO_FINAL_FILES = 6_1_fill.odb 6_final.odb 6_final.gds 6_final.spef 6_final.def 6_final.v
$(FLOW_BUILD)/wps_port/done/eco: $(FLOW_BUILD)/wps_port/keys/eco
	rm -f $(addprefix $(PORT_ECO_RESULTS)/,$(ECO_FINAL_FILES))
	$(port_eco) WPS_ECO_SOURCE=$(PORT_RESULTS) \
		RUN_SCRIPT=$(FLOW_SCRIPTS)/port_eco.tcl RUN_LOG_NAME_STEM=6_0_eco run
	if [ -f $(PORT_ECO_RESULTS)/6_1_fill.odb ]; then $(port_eco) do-6_report do-gds; fi
	@mkdir -p $(@D)
	$(call flow_sum,$(PORT_ECO_RESULTS)/6_final.odb $(PORT_ECO_RESULTS)/6_final.gds $(PORT_ECO_RESULTS)/6_final.spef) > $@

.PHONY: port-eco
port-eco: $(FLOW_BUILD)/wps_port/done/eco

# abstract views from the final database, or an earlier one while the
# partition is still being closed; one session for each corner, so that each
# view keeps its own clock-to-output times
PORT_ABSTRACT_FROM ?= final
PORT_ABSTRACT_STEM = $(patsubst $(PORT_ABSTRACT_FROM)=%,%,$(filter $(PORT_ABSTRACT_FROM)=%,place=3_place cts=4_cts final=6_final))
# the ECO's database is the final one of its own variant
ifeq ($(PORT_ABSTRACT_FROM),eco)
PORT_ABSTRACT_STEM = 6_final
$(FLOW_BUILD)/wps_port/done/abstract: private export FLOW_VARIANT = eco
endif

# the scripts are in the key, since a date alone does not rerun a stage in a
# build folder that a later session gets back
PORT_ABSTRACT_INPUTS = $(FLOW_SCRIPTS)/abstract.tcl $(FLOW_SCRIPTS)/view_checks.py
$(FLOW_BUILD)/wps_port/keys/abstract: FORCE $(FLOW_BUILD)/wps_port/done/$(PORT_ABSTRACT_FROM) $(PORT_ABSTRACT_INPUTS)
	@mkdir -p $(@D)
	@{ cat $(PORT_ABSTRACT_INPUTS) $(FLOW_BUILD)/wps_port/done/$(PORT_ABSTRACT_FROM); echo $(PORT_ABSTRACT_FROM); } | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

PORT_VIEWS = $(FLOW_BUILD)/wps_port/views
port_abstract = $(call flow_orfs,wps_port) CORNERS=$(1) ABSTRACT_SOURCE=$(PORT_ABSTRACT_STEM) \
	WPS_VIEWS=$(PORT_VIEWS) RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract.tcl RUN_LOG_NAME_STEM=abstract_$(1) run

$(FLOW_BUILD)/wps_port/done/abstract: $(FLOW_BUILD)/wps_port/keys/abstract
	$(call port_abstract,slow)
	$(call port_abstract,typical)
	$(call port_abstract,fast)
	$(call flow_sum,$(PORT_VIEWS)/wps_port.lef $(foreach corner,fast slow typical,$(PORT_VIEWS)/wps_port_$(corner).lib)) > $@

# timing, clock latency and skew of a stage's database at each corner
PORT_REPORT_STAGE ?= cts
PORT_REPORT_STEM = $(patsubst $(PORT_REPORT_STAGE)=%,%,$(filter $(PORT_REPORT_STAGE)=%,place=3_place cts=4_cts grt=5_1_grt route=5_route final=6_final))

.PHONY: port-report
port-report:
	$(call flow_orfs,wps_port) WPS_REPORT_STAGE=$(PORT_REPORT_STEM) RUN_SCRIPT=$(FLOW_SCRIPTS)/port_timing_report.tcl \
		RUN_LOG_NAME_STEM=report_$(PORT_REPORT_STAGE) run

.PHONY: port-synth port-floorplan port-place port-cts port-grt port-route port-final port-abstract
port-synth: $(FLOW_BUILD)/wps_port/done/synth
port-floorplan: $(FLOW_BUILD)/wps_port/done/floorplan
port-place: $(FLOW_BUILD)/wps_port/done/place
port-cts: $(FLOW_BUILD)/wps_port/done/cts
port-grt: $(FLOW_BUILD)/wps_port/done/grt
port-route: $(FLOW_BUILD)/wps_port/done/route
port-final: $(FLOW_BUILD)/wps_port/done/final
port-abstract: $(FLOW_BUILD)/wps_port/done/abstract

TOP_CONFIG = $(FLOW_ROOT)/flow/wps_top/config.mk
TOP_RESULTS = $(call FLOW_RESULTS,wps_top)
TOP_RTL = $(or $(WPS_TOP_RTL),$(sort $(wildcard $(FLOW_ROOT)/rtl/*.sv)))
TOP_SDC = $(FLOW_ROOT)/constraints/wps_top.func.sdc

# the top's netlist needs no partition views; its database does, and every
# later stage times it on their Liberty, so the views key each stage from
# the floorplan on (a floorplan that the new views leave unchanged would
# otherwise keep the old placement). its SDC enters the database with the
# floorplan (do-1_synth), so it keys that stage.
$(eval $(call flow_stage,wps_top,synth,,do-yosys-canonicalize do-yosys,\
	$(call flow_settings,wps_top,synth) $(TOP_RTL) $(TOP_SDC) $(FLOW_SCRIPTS)/top_canonicalize.tcl,\
	$(TOP_RESULTS)/1_2_yosys.v))
$(FLOW_BUILD)/wps_top/keys/floorplan: $(FLOW_BUILD)/wps_port/done/abstract
$(eval $(call flow_stage,wps_top,floorplan,synth,do-1_synth do-floorplan,\
	$(call flow_settings,wps_top,floorplan) $(TOP_SDC) $(FLOW_BUILD)/wps_port/done/abstract $(FLOW_SCRIPTS)/top_macros.tcl $(FLOW_SCRIPTS)/top_pdn.tcl $(FLOW_SCRIPTS)/scan_swap.tcl,\
	$(TOP_RESULTS)/2_floorplan.odb))
$(eval $(call flow_stage,wps_top,place,floorplan,do-place,\
	$(call flow_settings,wps_top,place) $(FLOW_BUILD)/wps_port/done/abstract $(FLOW_SCRIPTS)/top_pins.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/connect_supplies.tcl,\
	$(TOP_RESULTS)/3_place.odb))

$(eval $(call flow_stage,wps_top,cts,place,do-cts,\
	$(call flow_settings,wps_top,cts) $(FLOW_BUILD)/wps_port/done/abstract $(FLOW_SCRIPTS)/top_pre_cts.tcl $(FLOW_SCRIPTS)/top_post_cts.tcl $(FLOW_SCRIPTS)/top_tree_balance.tcl $(FLOW_SCRIPTS)/top_test_clocks.tcl $(TOP_SDC) $(FLOW_ROOT)/constraints/wps_top.flow.sdc,\
	$(TOP_RESULTS)/4_cts.odb $(TOP_RESULTS)/4_cts.trunk.segments))
# detailed routing starts from the global route that was judged
$(eval $(call flow_stage,wps_top,grt,cts,do-5_1_grt,\
	$(TOP_CONFIG) $(FLOW_BUILD)/wps_port/done/abstract $(FLOW_SCRIPTS)/top_global_route.tcl $(FLOW_SCRIPTS)/top_global_route_spef.tcl $(FLOW_SCRIPTS)/top_tree_balance.tcl $(FLOW_SCRIPTS)/top_test_clocks.tcl,\
	$(TOP_RESULTS)/5_1_grt.odb))
$(eval $(call flow_stage,wps_top,route,grt,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,\
	$(TOP_CONFIG) $(FLOW_BUILD)/wps_port/done/abstract,\
	$(TOP_RESULTS)/5_route.odb))
# the partitions' layout comes from the routed partition's GDS, the ECO's
# where the top is built on the ECO's views
PORT_GDS = $(if $(filter eco,$(PORT_ABSTRACT_FROM)),$(PORT_ECO_RESULTS),$(PORT_RESULTS))/6_final.gds
$(PORT_RESULTS)/6_final.gds: $(FLOW_BUILD)/wps_port/done/final
$(PORT_ECO_RESULTS)/6_final.gds: $(FLOW_BUILD)/wps_port/done/eco
$(eval $(call flow_stage,wps_top,final,route,ADDITIONAL_GDS=$(PORT_GDS) do-finish do-gds,\
	$(TOP_CONFIG) $(FLOW_BUILD)/wps_port/done/abstract $(FLOW_SCRIPTS)/top_final_rc.tcl $(FLOW_SCRIPTS)/top_final_report.tcl $(PORT_GDS),\
	$(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.gds))

# ECO on the routed top, as the partition's: its own flow variant, the final
# stage's extraction at each corner and the partition views that the final
# stage read
TOP_ECO_THREADS ?= 12
TOP_ECO_RESULTS = $(FLOW_BUILD)/wps_top/results/asap7/wps_top/eco
TOP_ECO_INPUTS = $(TOP_CONFIG) $(FLOW_SCRIPTS)/top_eco.tcl $(FLOW_SCRIPTS)/threshold_swaps.tcl $(FLOW_SCRIPTS)/top_final_rc.tcl \
	$(FLOW_SCRIPTS)/top_final_report.tcl $(TOP_SDC) $(FLOW_ROOT)/constraints/wps_top.flow.sdc \
	$(FLOW_ROOT)/constraints/wps_top.shift.sdc $(FLOW_BUILD)/wps_port/done/abstract $(PORT_GDS)
TOP_ECO2_RESULTS = $(FLOW_BUILD)/wps_top/results/asap7/wps_top/eco2

# $(1) variant, $(2) its results, $(3) the source's results, $(4) the
# source's done file, $(5) the script of its passes
define top_eco_stage
$(FLOW_BUILD)/wps_top/keys/$(1): FORCE $(TOP_ECO_INPUTS) $(4) $(5)
	@mkdir -p $$(@D)
	@{ cat $(TOP_ECO_INPUTS) $(4) $(filter-out $(FLOW_SCRIPTS)/top_eco.tcl,$(5)); echo '$(TOP_ECO_THREADS) $(FLOW_DONT_USE)'; } | sha256sum > $$@.new
	@cmp -s $$@.new $$@ || mv $$@.new $$@
	@rm -f $$@.new

$(FLOW_BUILD)/wps_top/done/$(1): $(FLOW_BUILD)/wps_top/keys/$(1)
	rm -f $$(addprefix $(2)/,$(ECO_FINAL_FILES) 6_0_eco_leaves.odb 6_0_eco_leaves.spef 6_0_eco_func.odb 6_0_eco_func.nets)
	$$(call top_eco,$(1)) WPS_ECO_SOURCE=$(3) WPS_ECO_MODE=leaves \
		RUN_SCRIPT=$(5) RUN_LOG_NAME_STEM=6_0_eco_leaves run
	$$(call top_eco,$(1)) WPS_ECO_SOURCE=$(3) WPS_ECO_MODE=func \
		RUN_SCRIPT=$(5) RUN_LOG_NAME_STEM=6_0_eco_func run
	$$(call top_eco,$(1)) WPS_ECO_SOURCE=$(3) WPS_ECO_MODE=shift \
		RUN_SCRIPT=$(5) RUN_LOG_NAME_STEM=6_0_eco_shift run
	if [ -f $(2)/6_1_fill.odb ]; then \
		$$(call top_eco,$(1)) ADDITIONAL_GDS=$(PORT_GDS) do-6_report do-gds; fi
	@mkdir -p $$(@D)
	$(call flow_sum,$(2)/6_final.odb $(2)/6_final.gds $(2)/6_final.spef) > $$@
endef
top_eco = $(call flow_orfs,wps_top) NUM_CORES=$(TOP_ECO_THREADS) FLOW_VARIANT=$(1)

$(eval $(call top_eco_stage,eco,$(TOP_ECO_RESULTS),$(TOP_RESULTS),$(FLOW_BUILD)/wps_top/done/final,$(FLOW_SCRIPTS)/top_eco.tcl))
# a second round on the first round's routed and extracted result, where
# the nets that the first round changed have their parasitics. The first
# round times the nets that it creates as ideal wires until they are
# routed, so a new hold buffer's wire is first seen after routing (r68:
# hold15115, an HB4xp67 on 17.1 fF, 427 ps of slew at SS). A round with no
# violation copies its source, and one with threshold swaps alone routes
# nothing.
$(eval $(call top_eco_stage,eco2,$(TOP_ECO2_RESULTS),$(TOP_ECO_RESULTS),$(FLOW_BUILD)/wps_top/done/eco,$(FLOW_SCRIPTS)/top_eco_round2.tcl))

# threshold swaps on the ECO's routed result: the drivers of nets over
# their slew limit and the failing setup paths' cells go to their SLVT
# twins, which keep the footprint and pin shapes, so nothing is routed
# again and the GDS is written anew
TOP_VT_RESULTS = $(FLOW_BUILD)/wps_top/results/asap7/wps_top/vt
TOP_VT_INPUTS = $(TOP_CONFIG) $(FLOW_SCRIPTS)/top_vt.tcl $(FLOW_SCRIPTS)/threshold_swaps.tcl $(FLOW_SCRIPTS)/top_final_rc.tcl \
	$(FLOW_SCRIPTS)/top_final_report.tcl $(FLOW_ROOT)/constraints/wps_top.func.sdc \
	$(FLOW_ROOT)/constraints/wps_top.shift.sdc $(FLOW_BUILD)/wps_port/done/abstract $(PORT_GDS)
TOP_VT_FROM ?= eco2
top_vt = $(call flow_orfs,wps_top) NUM_CORES=$(TOP_ECO_THREADS) FLOW_VARIANT=vt \
	WPS_VT_SOURCE=$(FLOW_BUILD)/wps_top/results/asap7/wps_top/$(TOP_VT_FROM) \
	WPS_VT_LIBERTY=$(FLOW_BUILD)/wps_top/objects/asap7/wps_top/$(TOP_VT_FROM)/eco_liberty

$(FLOW_BUILD)/wps_top/keys/vt: FORCE $(TOP_VT_INPUTS) $(FLOW_BUILD)/wps_top/done/$(TOP_VT_FROM)
	@mkdir -p $(@D)
	@{ cat $(TOP_VT_INPUTS) $(FLOW_BUILD)/wps_top/done/$(TOP_VT_FROM); echo '$(TOP_VT_FROM) $(TOP_ECO_THREADS) $(FLOW_DONT_USE)'; } | sha256sum > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

$(FLOW_BUILD)/wps_top/done/vt: $(FLOW_BUILD)/wps_top/keys/vt
	rm -f $(addprefix $(TOP_VT_RESULTS)/,$(ECO_FINAL_FILES) 6_0_vt_func.odb 6_0_vt_func.swaps)
	$(top_vt) WPS_VT_MODE=func RUN_SCRIPT=$(FLOW_SCRIPTS)/top_vt.tcl RUN_LOG_NAME_STEM=6_0_vt_func run
	$(top_vt) WPS_VT_MODE=shift RUN_SCRIPT=$(FLOW_SCRIPTS)/top_vt.tcl RUN_LOG_NAME_STEM=6_0_vt_shift run
	$(top_vt) ADDITIONAL_GDS=$(PORT_GDS) do-6_report do-gds
	@mkdir -p $(@D)
	$(call flow_sum,$(TOP_VT_RESULTS)/6_final.odb $(TOP_VT_RESULTS)/6_final.gds $(TOP_VT_RESULTS)/6_final.spef) > $@

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-eco2 top-vt
top-synth: $(FLOW_BUILD)/wps_top/done/synth
top-floorplan: $(FLOW_BUILD)/wps_top/done/floorplan
top-place: $(FLOW_BUILD)/wps_top/done/place
top-cts: $(FLOW_BUILD)/wps_top/done/cts
top-grt: $(FLOW_BUILD)/wps_top/done/grt
top-route: $(FLOW_BUILD)/wps_top/done/route
top-final: $(FLOW_BUILD)/wps_top/done/final
top-eco: $(FLOW_BUILD)/wps_top/done/eco
top-eco2: $(FLOW_BUILD)/wps_top/done/eco2
top-vt: $(FLOW_BUILD)/wps_top/done/vt

# timing, clocks and size of a stage's database of the top
TOP_REPORT_STAGE ?= place
TOP_REPORT_STEM = $(patsubst $(TOP_REPORT_STAGE)=%,%,$(filter $(TOP_REPORT_STAGE)=%,place=3_place cts=4_cts grt=5_1_grt route=5_route final=6_final))

.PHONY: top-report
top-report:
	$(call flow_orfs,wps_top) WPS_REPORT_STAGE=$(TOP_REPORT_STEM) RUN_SCRIPT=$(FLOW_SCRIPTS)/top_timing_report.tcl \
		RUN_LOG_NAME_STEM=report_$(TOP_REPORT_STAGE) run

# floorplan and scan plan on a placed database
check_floorplan = $(call flow_orfs,$(1)) RUN_SCRIPT=$(FLOW_ROOT)/scripts/check_floorplan.tcl \
	RUN_LOG_NAME_STEM=check_floorplan WPS_CHECK_ODB=$(2) run

.PHONY: port-check-floorplan top-check-floorplan check-floorplan-selftest top-vt-selftest ci-flow
port-check-floorplan: port-place
	$(call check_floorplan,wps_port,$(PORT_RESULTS)/3_place.odb)
top-check-floorplan: top-place
	$(call check_floorplan,wps_top,$(TOP_RESULTS)/3_place.odb)

# the check must fail on a copy of the placed partition with one FIFO macro
# mirrored the wrong way
FLOW_SELFTEST = $(FLOW_BUILD)/selftest
check-floorplan-selftest: port-place
	rm -rf $(FLOW_SELFTEST) && mkdir -p $(FLOW_SELFTEST)
	cp $(PORT_RESULTS)/3_place.sdc $(PORT_RESULTS)/2_floorplan.odb $(FLOW_SELFTEST)/
	WPS_SOURCE_ODB=$(PORT_RESULTS)/3_place.odb WPS_FLIPPED_ODB=$(FLOW_SELFTEST)/3_place.odb \
		openroad -exit -no_init -no_splash -threads 1 $(FLOW_SCRIPTS)/selftest_flip_macro.tcl
	! $(call check_floorplan,wps_port,$(FLOW_SELFTEST)/3_place.odb) > $(FLOW_SELFTEST)/check.log 2>&1
	grep -q "^FAIL  macro_orientation  .*fifo_down.* MY" $(FLOW_SELFTEST)/check.log

# the threshold swaps' shift session must stop the stage when shift hold
# is lost: 200 ps of hold uncertainty on r67's swapped database
top-vt-selftest: $(FLOW_BUILD)/wps_top/done/vt
	rm -rf $(FLOW_SELFTEST)/vt && mkdir -p $(FLOW_SELFTEST)/vt
	echo 'set_clock_uncertainty -hold 200 [all_clocks]' > $(FLOW_SELFTEST)/vt/hold.tcl
	! $(call flow_orfs,wps_top) NUM_CORES=2 FLOW_VARIANT=vt_selftest WPS_VT_SOURCE=$(FLOW_BUILD)/wps_top/results/asap7/wps_top/$(TOP_VT_FROM) \
		WPS_VT_LIBERTY=$(FLOW_BUILD)/wps_top/objects/asap7/wps_top/$(TOP_VT_FROM)/eco_liberty WPS_VT_MODE=shift \
		WPS_VT_FUNC_DB=$(TOP_VT_RESULTS)/6_0_vt_func.odb WPS_VT_INJECT=$(FLOW_SELFTEST)/vt/hold.tcl \
		RUN_SCRIPT=$(FLOW_SCRIPTS)/top_vt.tcl RUN_LOG_NAME_STEM=6_0_vt_shift run > $(FLOW_SELFTEST)/vt/shift.log 2>&1
	grep -E 'FLW-0048\] shift hold at SS is -' $(FLOW_SELFTEST)/vt/shift.log
	test ! -e $(FLOW_BUILD)/wps_top/results/asap7/wps_top/vt_selftest/6_1_fill.odb

ci-flow:
	$(FLOW_ROOT)/scripts/ci_flow.sh

# placement pictures for the run records (Debian's xvfb and pngquant)
layout_image = WPS_IMAGE_ODB=$(1) WPS_IMAGE=$(abspath $(2)) \
	xvfb-run -a openroad -gui -exit -no_splash -threads 1 $(FLOW_SCRIPTS)/layout_image.tcl && \
	pngquant --force --ext .png 32 $(2)

.PHONY: port-image top-image
PORT_IMAGE_FROM ?= place
PORT_IMAGE_STEM = $(patsubst $(PORT_IMAGE_FROM)=%,%,$(filter $(PORT_IMAGE_FROM)=%,place=3_place cts=4_cts route=5_route final=6_final))
port-image: $(FLOW_BUILD)/wps_port/done/$(PORT_IMAGE_FROM)
	$(call layout_image,$(PORT_RESULTS)/$(PORT_IMAGE_STEM).odb,$(IMAGE))
TOP_IMAGE_FROM ?= place
TOP_IMAGE_STEM = $(patsubst $(TOP_IMAGE_FROM)=%,%,$(filter $(TOP_IMAGE_FROM)=%,place=3_place cts=4_cts route=5_route final=6_final))
top-image: $(FLOW_BUILD)/wps_top/done/$(TOP_IMAGE_FROM)
	$(call layout_image,$(TOP_RESULTS)/$(TOP_IMAGE_STEM).odb,$(IMAGE))

.PHONY: FORCE
FORCE:
