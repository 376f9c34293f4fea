VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS = $(VIEWS_ROOT)/build/views
VIEWS_THREADS ?= 2
VIEWS_LEVELS = wps_port wps_top
VIEWS_CORNERS = slow typical fast
VIEWS_MODES = func shift
views_results = $(VIEWS_ROOT)/build/flow/$(1)/results/asap7/$(1)/$(2)

# each level's final database: the top's threshold swaps or its ECO, the
# partition's ECO, where one exists
VIEWS_PORT_VARIANT ?= $(if $(wildcard $(call views_results,wps_port,eco)/6_final.odb),eco,base)
VIEWS_TOP_VARIANT ?= $(if $(wildcard $(call views_results,wps_top,vt)/6_final.odb),vt,$(if $(wildcard $(call views_results,wps_top,eco)/6_final.odb),eco,base))
views_variant = $(if $(filter wps_top,$(1)),$(VIEWS_TOP_VARIANT),$(VIEWS_PORT_VARIANT))
views_source = $(call views_results,$(1),$(call views_variant,$(1)))
views_inputs = $(addprefix $(call views_source,$(1))/6_final,.odb .spef .gds .v)
views_outputs = $(addprefix $(VIEWS)/$(1)/$(1),.gds .lef .v .spef $(VIEWS_CORNERS:%=_%.lib) $(VIEWS_MODES:%=.%.sdc))

# a level's views are written again when its variant, a database, a script or
# a constraint changes in content
$(VIEWS_LEVELS:%=$(VIEWS)/%.key): $(VIEWS)/%.key: FORCE
	@mkdir -p $(@D)
	@{ echo $(call views_variant,$*); cd $(VIEWS_ROOT) && sha256sum $(patsubst $(VIEWS_ROOT)/%,%,$(call views_inputs,$*) $(FLOW_SCRIPTS)/abstract.tcl $(FLOW_SCRIPTS)/view_checks.py \
	  $(VIEWS_ROOT)/constraints/$*.func.sdc $(VIEWS_ROOT)/constraints/$*.shift.sdc) 2>&1 || true; } > $@.new
	@cmp -s $@.new $@ || mv $@.new $@
	@rm -f $@.new

# liberty and LEF one corner a session, with the abstract script of the
# flow; the top's session reads the partition's views that it was built on
views_abstract = $(call flow_orfs,$(1)) NUM_CORES=$(VIEWS_THREADS) FLOW_VARIANT=$(call views_variant,$(1)) \
	CORNERS=$(2) ABSTRACT_SOURCE=6_final WPS_VIEWS=$(VIEWS)/$(1) RUN_SCRIPT=$(FLOW_SCRIPTS)/abstract.tcl \
	RUN_LOG_NAME_STEM=views_$(2) run > $(VIEWS)/logs/$(1)_$(2).log 2>&1 \
	|| { tail -n 20 $(VIEWS)/logs/$(1)_$(2).log; echo "FAIL  views  $(1) $(2) session, see $(VIEWS)/logs/$(1)_$(2).log"; exit 1; }

# the top's timing views hold the partition's views that the top was built
# on, which must be the ones just written from the partition's database
views_same_port = for file in wps_port.lef $(VIEWS_CORNERS:%=wps_port_%.lib); do \
	  cmp -s $(PORT_VIEWS)/$$file $(VIEWS)/wps_port/$$file || { \
	    echo "FAIL  views  the top was built on a $$file other than the one of $(call views_source,wps_port)"; exit 1; }; \
	done
$(VIEWS)/wps_top.done: $(VIEWS)/wps_port.done $(wildcard $(PORT_VIEWS)/*)

$(VIEWS_LEVELS:%=$(VIEWS)/%.done): $(VIEWS)/%.done: $(VIEWS)/%.key $(FLOW_SCRIPTS)/abstract.tcl $(FLOW_SCRIPTS)/view_checks.py \
		$(VIEWS_ROOT)/constraints/%.func.sdc $(VIEWS_ROOT)/constraints/%.shift.sdc
	@for file in $(call views_inputs,$*); do \
	  test -s $$file || { echo "FAIL  views  $*: no database file $$file"; exit 1; }; \
	done
	$(if $(filter wps_top,$*),@$(views_same_port))
	rm -rf $(VIEWS)/$* $@ && mkdir -p $(VIEWS)/$* $(VIEWS)/logs
	$(call views_abstract,$*,slow)
	$(call views_abstract,$*,typical)
	$(call views_abstract,$*,fast)
	cp $(call views_source,$*)/6_final.gds $(VIEWS)/$*/$*.gds
	cp $(call views_source,$*)/6_final.v $(VIEWS)/$*/$*.v
	cp $(call views_source,$*)/6_final.spef $(VIEWS)/$*/$*.spef
	$(foreach mode,$(VIEWS_MODES),{ echo '# sign-off reading of the mode: the test inputs held by case analysis'; \
	  echo 'set ::env(SIGNOFF_MODE) $(mode)'; cat $(VIEWS_ROOT)/constraints/$*.$(mode).sdc; } > $(VIEWS)/$*/$*.$(mode).sdc;)
	@for file in $(call views_outputs,$*); do \
	  test -s $$file || { echo "FAIL  views  $*: $$file missing or empty"; exit 1; }; \
	done
	@echo "pass  views  $* from $(call views_source,$*): $(notdir $(call views_outputs,$*))"
	touch $@

# read-back of the top's views, one corner and one mode a session
VIEWS_READBACK = $(VIEWS)/readback
readback = VIEWS_DIR=$(VIEWS) READBACK_CORNER=$(1) READBACK_MODE=$(2) READBACK_THREADS=$(VIEWS_THREADS) \
	$(VIEWS_ROOT)/scripts/views/readback.sh $(3)

.PHONY: views views-readback views-readback-selftest
views: views-readback

views-readback: $(VIEWS)/wps_port.done $(VIEWS)/wps_top.done
	@mkdir -p $(VIEWS_READBACK)
	@status=0; $(foreach corner,$(VIEWS_CORNERS),$(foreach mode,$(VIEWS_MODES),\
	$(call readback,$(corner),$(mode),$(VIEWS_READBACK)/$(corner).$(mode).log) || status=1;)) \
	exit $$status

# the read-back must fail on the top's SPEF cut off halfway, inside a net
# and after the last whole net before it, and on one with a net renamed to a
# name that the netlist lacks
VIEWS_SELFTEST = $(VIEWS)/readback_selftest
views-readback-selftest: $(VIEWS)/wps_port.done $(VIEWS)/wps_top.done
	rm -rf $(VIEWS_SELFTEST) && mkdir -p $(VIEWS_SELFTEST)
	head -c $$(( $$(stat -c %s $(VIEWS)/wps_top/wps_top.spef) / 2 )) $(VIEWS)/wps_top/wps_top.spef > $(VIEWS_SELFTEST)/cut.spef
	! READBACK_SPEF=$(VIEWS_SELFTEST)/cut.spef $(call readback,slow,func,$(VIEWS_SELFTEST)/cut.log) > $(VIEWS_SELFTEST)/cut.out
	grep -E '^FAIL  log  .*syntax error' $(VIEWS_SELFTEST)/cut.out
	tac $(VIEWS_SELFTEST)/cut.spef | sed -n '/^\*END/,$$p' | tac > $(VIEWS_SELFTEST)/whole_nets.spef
	! READBACK_SPEF=$(VIEWS_SELFTEST)/whole_nets.spef $(call readback,slow,func,$(VIEWS_SELFTEST)/whole_nets.log) \
		> $(VIEWS_SELFTEST)/whole_nets.out
	grep -E '^FAIL  parasitics  [1-9][0-9]* loaded drivers without full parasitics' $(VIEWS_SELFTEST)/whole_nets.out
	sed '0,/^\*D_NET \*[0-9]\+/s//*D_NET selftest_missing_net/' $(VIEWS)/wps_top/wps_top.spef > $(VIEWS_SELFTEST)/renamed.spef
	! cmp -s $(VIEWS)/wps_top/wps_top.spef $(VIEWS_SELFTEST)/renamed.spef
	! READBACK_SPEF=$(VIEWS_SELFTEST)/renamed.spef $(call readback,slow,func,$(VIEWS_SELFTEST)/renamed.log) > $(VIEWS_SELFTEST)/renamed.out
	grep -E '^FAIL  log  .*selftest_missing_net.*not found' $(VIEWS_SELFTEST)/renamed.out

# the check-margin merge of the abstract script must fail on margins that
# miss a check arc, fall below the model's, name a pin that the model lacks
# or hold an unread line, and on a model in another time unit. It must also
# fail on input slew limits at or below zero, an input whose cells have no
# limit, a data input without a limit, an unread input with a limit, check
# tables that stop short of the limit, and margins without their corner or
# of another corner.
VIEWS_CHECKS_CASES = $(VIEWS_ROOT)/tests/cases/view_checks
VIEWS_CHECKS_SELFTEST = $(VIEWS_ROOT)/build/views_checks_selftest
view_checks = python3 $(VIEWS_ROOT)/flow/scripts/view_checks.py
# $(1) case name, $(2) sed script on the margins, $(3) expected failure
define view_checks_bad_margins
	cd $(VIEWS_CHECKS_SELFTEST) && sed $(2) $(VIEWS_CHECKS_CASES)/margins.checks > $(1).checks \
	  && ! cmp -s $(VIEWS_CHECKS_CASES)/margins.checks $(1).checks \
	  && ! $(view_checks) $(VIEWS_CHECKS_CASES)/model.lib $(1).checks $(1).lib > $(1).out \
	  && grep -E $(3) $(1).out

endef
.PHONY: views-checks-selftest
views-checks-selftest:
	rm -rf $(VIEWS_CHECKS_SELFTEST) && mkdir -p $(VIEWS_CHECKS_SELFTEST)
	cd $(VIEWS_CHECKS_SELFTEST) && $(view_checks) $(VIEWS_CHECKS_CASES)/model.lib $(VIEWS_CHECKS_CASES)/margins.checks good.lib > good.out
	grep -E '^view_checks: 6 check arcs derated, 2 under a set_max_delay bound kept' $(VIEWS_CHECKS_SELFTEST)/good.out
	grep -E '^view_checks: max_transition on 2 data inputs, 250.0 to 300.0 ps' $(VIEWS_CHECKS_SELFTEST)/good.out
	grep -E '^view_checks: no max_transition on 1 inputs that no cell reads: spare$$' $(VIEWS_CHECKS_SELFTEST)/good.out
	test "$$(grep -c '_constraint(check_slew_4)' $(VIEWS_CHECKS_SELFTEST)/good.lib)" = 6
	test "$$(grep -c '_constraint(scalar)' $(VIEWS_CHECKS_SELFTEST)/good.lib)" = 2
	grep -A2 'pin("data\[0\]")' $(VIEWS_CHECKS_SELFTEST)/good.lib | grep -q 'max_transition : 250.0;'
	! grep -A4 'pin("VSS")' $(VIEWS_CHECKS_SELFTEST)/good.lib | grep -q max_transition
	! grep -A4 'pin("spare")' $(VIEWS_CHECKS_SELFTEST)/good.lib | grep -q max_transition
	! grep -A4 'pin("clk_a")' $(VIEWS_CHECKS_SELFTEST)/good.lib | grep -q max_transition
	$(call view_checks_bad_margins,missing,'/data\[1\] clk_a setup_rising fall/d',\
	  '^FAIL  view_checks  data\[1\] clk_a setup_rising fall: no derated margin')
	$(call view_checks_bad_margins,lower,'s/ 0 45\.50000$$/ 0 20.00000/',\
	  '^FAIL  view_checks  data\[0\] clk_a hold_rising rise: derated margin 20.000 below')
	cd $(VIEWS_CHECKS_SELFTEST) && { cat $(VIEWS_CHECKS_CASES)/margins.checks; echo 'check data[5] clk_a hold_rising rise 0 1.0'; } > extra.checks \
	  && ! $(view_checks) $(VIEWS_CHECKS_CASES)/model.lib extra.checks extra.lib > extra.out \
	  && grep -E '^FAIL  view_checks  1 margins without a check arc in the model' extra.out
	cd $(VIEWS_CHECKS_SELFTEST) && { cat $(VIEWS_CHECKS_CASES)/margins.checks; echo 'check data[1] clk_a'; } > unread.checks \
	  && ! $(view_checks) $(VIEWS_CHECKS_CASES)/model.lib unread.checks unread.lib > unread.out \
	  && grep -E '^FAIL  view_checks  .*unread line' unread.out
	cd $(VIEWS_CHECKS_SELFTEST) && sed 's/"1ps"/"1ns"/' $(VIEWS_CHECKS_CASES)/model.lib > unit.lib \
	  && ! $(view_checks) unit.lib $(VIEWS_CHECKS_CASES)/margins.checks unit_out.lib > unit.out \
	  && grep -E "^FAIL  view_checks  .*time unit '1ns'" unit.out
	$(call view_checks_bad_margins,zero_limit,'s/^limit data\[0\] 250 /limit data[0] 0 /',\
	  '^FAIL  view_checks  .*data\[0\] has a slew limit of 0 ps. at or below zero')
	$(call view_checks_bad_margins,unlimited_cells,'s/^limit data\[1\] .*/limit data[1] none/',\
	  '^FAIL  view_checks  .*data\[1\] reaches no cell with a slew limit')
	$(call view_checks_bad_margins,unread_limit,'s/^unread spare$$/unread data[1]/',\
	  '^FAIL  view_checks  .*data\[1\] is read by no cell but has a slew limit')
	$(call view_checks_bad_margins,no_limit,'/^limit data\[0\] /d',\
	  '^FAIL  view_checks  1 data inputs of the model without a slew limit. such as data\[0\]')
	$(call view_checks_bad_margins,short_table,'s/^limit data\[1\] 300 /limit data[1] 320 /',\
	  '^FAIL  view_checks  data\[1\] clk_a hold_rising rise: margins end at 300 ps of input slew. the limit is 320 ps')
	$(call view_checks_bad_margins,no_corner,'/^corner /d',\
	  '^FAIL  view_checks  .*: no corner$$')
	$(call view_checks_bad_margins,other_corner,'s/^corner fast$$/corner slow/',\
	  '^FAIL  view_checks  .*library block_fast. the margins are of the slow corner')
	@echo "pass  views  check-margin merge failed on each of 12 bad inputs and passed on the good one"
