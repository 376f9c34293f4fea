CHECK_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECK_BUILD = $(CHECK_ROOT)/build/checks
CHECK_SCRIPTS = $(CHECK_ROOT)/scripts/checks
CHECK_THREADS ?= 2
check_results = $(CHECK_ROOT)/build/flow/$(1)/results/asap7/$(1)/$(2)

# each level's final database by default, of the flow variant named (eco for
# the partition's hold ECO). another stage (CHECK_PORT_STAGE=3_place) has no
# extracted parasitics, so its checks use the placement estimate.
CHECK_PORT_VARIANT ?= base
CHECK_TOP_VARIANT ?= base
CHECK_PORT_STAGE ?= 6_final
CHECK_TOP_STAGE ?= 6_final
CHECK_PORT_ODB ?= $(call check_results,wps_port,$(CHECK_PORT_VARIANT))/$(CHECK_PORT_STAGE).odb
CHECK_TOP_ODB ?= $(call check_results,wps_top,$(CHECK_TOP_VARIANT))/$(CHECK_TOP_STAGE).odb
CHECK_PORT_SPEF ?= $(if $(filter 6_final,$(CHECK_PORT_STAGE)),$(call check_results,wps_port,$(CHECK_PORT_VARIANT))/6_final.spef)
CHECK_TOP_SPEF ?= $(if $(filter 6_final,$(CHECK_TOP_STAGE)),$(call check_results,wps_top,$(CHECK_TOP_VARIANT))/6_final.spef)
CHECK_CORNERS = slow fast
CHECK_MODES = func shift

# a session that ends without a verdict of its own (a crash, a time-out)
# leaves one in its log
CHECK_SECONDS ?= 3600
check_openroad = timeout $(CHECK_SECONDS) openroad -exit -no_init -no_splash -threads $(CHECK_THREADS)
check_sta = timeout $(CHECK_SECONDS) sta -exit -no_init -no_splash -threads $(CHECK_THREADS)
check_run = $(1) > $(2) 2>&1 || { code=$$?; grep -q '^FAIL' $(2) || echo "FAIL  session  exit $$code, see $(2)" >> $(2); status=1; };
check_summary = grep -hE '^(FAIL|pass|note|session)' $(1)

# netlists written from the databases
check_stem = $(notdir $(patsubst %/,%,$(dir $(1)))).$(notdir $(basename $(1)))
CHECK_PORT_NETLIST = $(CHECK_BUILD)/netlists/wps_port.$(call check_stem,$(CHECK_PORT_ODB)).v
CHECK_TOP_NETLIST = $(CHECK_BUILD)/netlists/wps_top.$(call check_stem,$(CHECK_TOP_ODB)).v

$(CHECK_PORT_NETLIST): $(CHECK_PORT_ODB)
	@mkdir -p $(@D)
	CHECK_ODB=$< CHECK_NETLIST_OUT=$@.new $(check_openroad) $(CHECK_SCRIPTS)/write_views.tcl > $@.log 2>&1
	mv $@.new $@

$(CHECK_TOP_NETLIST): $(CHECK_TOP_ODB)
	@mkdir -p $(@D)
	CHECK_ODB=$< CHECK_NETLIST_OUT=$@.new $(check_openroad) $(CHECK_SCRIPTS)/write_views.tcl > $@.log 2>&1
	mv $@.new $@

# the flat sessions (the top's clock tree and flat timing) read these
# netlists and the flow's SPEF of each level, or with CHECK_FLAT_FROM=signoff
# the netlist and each corner's parasitics that signoff's whole run of each
# level extracted
CHECK_FLAT_FROM ?= flow
CHECK_SIGNOFF_OUT ?= $(CHECK_ROOT)/build/signoff
check_tag = $(if $(filter slow,$(1)),SS,FF)
ifeq ($(CHECK_FLAT_FROM),signoff)
check_flat_inputs =
check_flat_netlist = $(CHECK_SIGNOFF_OUT)/$(1)/layout/final.v
check_flat_spef = $(CHECK_SIGNOFF_OUT)/$(1)/parasitics/$(call check_tag,$(2)).spef
else ifeq ($(CHECK_FLAT_FROM),flow)
check_flat_inputs = $(CHECK_PORT_NETLIST) $(CHECK_TOP_NETLIST)
check_flat_netlist = $(if $(filter wps_port,$(1)),$(CHECK_PORT_NETLIST),$(CHECK_TOP_NETLIST))
check_flat_spef = $(if $(filter wps_port,$(1)),$(CHECK_PORT_SPEF),$(CHECK_TOP_SPEF))
else
$(error CHECK_FLAT_FROM is flow or signoff)
endif

# one SPEF of the whole block for each corner: the top's with the
# partition's in each of its instances. The timer takes the parasitics of a
# net that crosses into a partition from one file only, so the two levels'
# files are joined beforehand at every partition pin.
CHECK_STITCH = $(CHECK_BUILD)/stitch
CHECK_PORT_INSTANCES = u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7
check_flat_stitched = $(CHECK_STITCH)/$(CHECK_FLAT_FROM).$(call check_stem,$(call check_flat_spef,wps_top,$(1))).$(call check_stem,$(call check_flat_spef,wps_port,$(1))).spef
define check_stitch_rule
$(call check_flat_stitched,$(1)): $(call check_flat_spef,wps_top,$(1)) $(call check_flat_spef,wps_port,$(1))
	@mkdir -p $$(@D)
	$(CHECK_SCRIPTS)/spef_stitch.py --top '$(call check_flat_spef,wps_top,$(1))' \
		--partition '$(call check_flat_spef,wps_port,$(1))' $(CHECK_PORT_INSTANCES:%=--instance %) --out $$@ \
		> $$@.log 2>&1 || { cat $$@.log; exit 1; }
endef
$(eval $(call check_stitch_rule,slow))
ifneq ($(call check_flat_stitched,slow),$(call check_flat_stitched,fast))
$(eval $(call check_stitch_rule,fast))
endif
check_flat_stitched_all = $(sort $(foreach corner,$(CHECK_CORNERS),$(call check_flat_stitched,$(corner))))

check_flat_session = CHECK_LEVEL=wps_top CHECK_CORNER=$(1) CHECK_MODE=$(2) \
	CHECK_NETLIST=$(call check_flat_netlist,wps_top) CHECK_PORT_NETLIST=$(call check_flat_netlist,wps_port) \
	CHECK_SPEF=$(call check_flat_stitched,$(1))

.PHONY: checks check-selftests check-scan check-scan-port check-scan-top check-scan-selftest \
	check-reset check-reset-selftest check-clock-tree check-clock-tree-port check-clock-tree-top \
	check-clock-tree-selftest check-clock-tree-credit-selftest check-targets check-targets-port check-targets-top \
	check-targets-selftest check-flat check-flat-selftest check-hold check-hold-selftest check-ctx-tables check-ctx-tables-selftest \
	check-liberty-selftest check-spef-stitch-selftest

checks: check-scan check-reset check-snapshot check-clock-tree check-targets check-flat check-hold check-ctx-tables
check-selftests: check-scan-selftest check-reset-selftest check-snapshot-selftest check-clock-tree-selftest \
	check-clock-tree-credit-selftest check-targets-selftest check-flat-selftest check-hold-selftest check-ctx-tables-selftest \
	check-liberty-selftest check-spef-stitch-selftest

# scan shift: the partition alone, then the top with the partition's netlist
# in each of its eight instances
check-scan: check-scan-port check-scan-top

check-scan-port: $(CHECK_PORT_NETLIST)
	$(CHECK_SCRIPTS)/scan_shift.py --netlist $< --clock clk_core --clock clk_eng \
		--work $(CHECK_BUILD)/scan/$(basename $(notdir $<))

check-scan-top: $(CHECK_TOP_NETLIST) $(CHECK_PORT_NETLIST)
	$(CHECK_SCRIPTS)/scan_shift.py --netlist $< --partition $(CHECK_PORT_NETLIST) --clock scan_clk \
		--work $(CHECK_BUILD)/scan/$(basename $(notdir $<))

# one scan flop of the partition takes its D input in shift: the chain still
# traces, and only the simulation can see the fault
CHECK_SCAN_SELFTEST = $(CHECK_BUILD)/scan_selftest
check-scan-selftest: $(CHECK_PORT_NETLIST)
	rm -rf $(CHECK_SCAN_SELFTEST) && mkdir -p $(CHECK_SCAN_SELFTEST)
	$(CHECK_SCRIPTS)/selftest_scan.py $< $(CHECK_SCAN_SELFTEST)/wps_port.v 500
	! $(CHECK_SCRIPTS)/scan_shift.py --netlist $(CHECK_SCAN_SELFTEST)/wps_port.v --clock clk_core --clock clk_eng \
		--work $(CHECK_SCAN_SELFTEST)/run > $(CHECK_SCAN_SELFTEST)/check.log 2>&1
	grep -E '^FAIL  scan_shift  chain [0-9]+: [0-9]+ of [0-9]+ bits wrong' $(CHECK_SCAN_SELFTEST)/check.log
	grep -E '^pass  scan_flops' $(CHECK_SCAN_SELFTEST)/check.log

# four-state reset simulation of the rtl
check-reset:
	$(CHECK_SCRIPTS)/reset_x.sh $(CHECK_BUILD)/reset_x

# a copy of the rtl whose sticky port error flag has lost its reset
CHECK_RESET_SELFTEST = $(CHECK_BUILD)/reset_selftest
check-reset-selftest:
	rm -rf $(CHECK_RESET_SELFTEST) && mkdir -p $(CHECK_RESET_SELFTEST)
	cp -r $(CHECK_ROOT)/rtl $(CHECK_RESET_SELFTEST)/rtl
	sed -i '0,/^ *stat_error *<= 1.b0;/{//d}' $(CHECK_RESET_SELFTEST)/rtl/wps_port_link.sv
	! cmp -s $(CHECK_ROOT)/rtl/wps_port_link.sv $(CHECK_RESET_SELFTEST)/rtl/wps_port_link.sv
	! $(CHECK_SCRIPTS)/reset_x.sh $(CHECK_RESET_SELFTEST)/run $(CHECK_RESET_SELFTEST)/rtl \
		> $(CHECK_RESET_SELFTEST)/check.log 2>&1
	grep -E '^FAIL  reset_x  u_port[0-9].stat_error unknown' $(CHECK_RESET_SELFTEST)/check.log

# context init tables of the rtl against the initValues typed in from the
# standards
check-ctx-tables:
	$(CHECK_SCRIPTS)/ctx_tables.py --work $(CHECK_BUILD)/ctx_tables

# a copy of the rtl with one HEVC initValue changed, a copy of the table with
# one context left out, and an rtl folder without the tables
CHECK_CTX_SELFTEST = $(CHECK_BUILD)/ctx_tables_selftest
check-ctx-tables-selftest:
	rm -rf $(CHECK_CTX_SELFTEST) && mkdir -p $(CHECK_CTX_SELFTEST)/rtl $(CHECK_CTX_SELFTEST)/empty
	cp $(CHECK_ROOT)/rtl/wps_ctx_table_hevc.sv $(CHECK_ROOT)/rtl/wps_ctx_table_vvc.sv $(CHECK_CTX_SELFTEST)/rtl
	sed -i 's/d139\(, 8.d141, 8.d157,\)/d140\1/' $(CHECK_CTX_SELFTEST)/rtl/wps_ctx_table_hevc.sv
	! cmp -s $(CHECK_ROOT)/rtl/wps_ctx_table_hevc.sv $(CHECK_CTX_SELFTEST)/rtl/wps_ctx_table_hevc.sv
	! $(CHECK_SCRIPTS)/ctx_tables.py --rtl $(CHECK_CTX_SELFTEST)/rtl --work $(CHECK_CTX_SELFTEST)/changed \
		> $(CHECK_CTX_SELFTEST)/changed.log 2>&1
	grep -E '^FAIL  ctx_tables  hevc split_cu_flag initType 0 ctxInc 0: RTL 140, standard 139 \(slot 2\)$$' \
		$(CHECK_CTX_SELFTEST)/changed.log
	grep -E '^pass  ctx_tables  hevc cu_transquant_bypass_flag: 3 contexts$$' $(CHECK_CTX_SELFTEST)/changed.log
	sed 's/^\(hevc split_cu_flag 1 107 139\) 126$$/\1/' $(CHECK_ROOT)/tests/cases/context_init_values.txt \
		> $(CHECK_CTX_SELFTEST)/short.txt
	! $(CHECK_SCRIPTS)/ctx_tables.py --table $(CHECK_CTX_SELFTEST)/short.txt --work $(CHECK_CTX_SELFTEST)/short \
		> $(CHECK_CTX_SELFTEST)/short.log 2>&1
	grep -E '^FAIL  ctx_tables  run: short.txt line [0-9]+ gives 2 contexts of split_cu_flag' \
		$(CHECK_CTX_SELFTEST)/short.log
	! $(CHECK_SCRIPTS)/ctx_tables.py --rtl $(CHECK_CTX_SELFTEST)/empty --work $(CHECK_CTX_SELFTEST)/empty \
		> $(CHECK_CTX_SELFTEST)/empty.log 2>&1
	grep -E '^FAIL  ctx_tables  run: iverilog exit' $(CHECK_CTX_SELFTEST)/empty.log

# snapshot load interval inside the top, over every bench run
check-snapshot:
	CHECK_THREADS=$(CHECK_THREADS) $(CHECK_SCRIPTS)/snapshot_load.sh $(CHECK_BUILD)/snapshot_load

# a copy of the rtl whose fabric grants a snapshot burst only every second
# cycle, so that a VVC load takes about 330 cycles
CHECK_SNAPSHOT_SELFTEST = $(CHECK_BUILD)/snapshot_selftest
check-snapshot-selftest:
	rm -rf $(CHECK_SNAPSHOT_SELFTEST) && mkdir -p $(CHECK_SNAPSHOT_SELFTEST)
	cp -r $(CHECK_ROOT)/rtl $(CHECK_SNAPSHOT_SELFTEST)/rtl
	sed -i 's/snapshot_burst_eligible\[p\] <= slot_valid/snapshot_burst_eligible[p] <= !snapshot_burst_eligible[p] \&\& slot_valid/' \
		$(CHECK_SNAPSHOT_SELFTEST)/rtl/wps_port_fabric.sv
	! cmp -s $(CHECK_ROOT)/rtl/wps_port_fabric.sv $(CHECK_SNAPSHOT_SELFTEST)/rtl/wps_port_fabric.sv
	! CHECK_THREADS=$(CHECK_THREADS) $(CHECK_SCRIPTS)/snapshot_load.sh $(CHECK_SNAPSHOT_SELFTEST)/run $(CHECK_SNAPSHOT_SELFTEST)/rtl \
		> $(CHECK_SNAPSHOT_SELFTEST)/check.log 2>&1
	grep -E '^FAIL  snapshot_load  port [0-9] row seq [0-9]+: [0-9]+ cycles, over 180' $(CHECK_SNAPSHOT_SELFTEST)/check.log

# clock trees: the partition from its database, the top flat. at each corner
# the func session writes the list of trees that the shift session reads.
CHECK_TREES = $(CHECK_BUILD)/clock_tree
check_tree_port = rm -f $(CHECK_TREES)/wps_port.$(1).trees; \
	$(foreach mode,$(CHECK_MODES),$(call check_run,CHECK_LEVEL=wps_port CHECK_CORNER=$(1) CHECK_MODE=$(mode) \
	CHECK_ODB=$(CHECK_PORT_ODB) CHECK_SPEF=$(CHECK_PORT_SPEF) CHECK_GROUPS=$(CHECK_TREES)/wps_port.$(1).trees \
	$(check_openroad) $(CHECK_SCRIPTS)/clock_tree.tcl,$(CHECK_TREES)/wps_port.$(1).$(mode).log))
check_tree_top = rm -f $(CHECK_TREES)/wps_top.$(1).trees; \
	$(foreach mode,$(CHECK_MODES),$(call check_run,$(call check_flat_session,$(1),$(mode)) \
	CHECK_GROUPS=$(CHECK_TREES)/wps_top.$(1).trees $(check_sta) $(CHECK_SCRIPTS)/clock_tree.tcl,$(CHECK_TREES)/wps_top.$(1).$(mode).log))

check-clock-tree: check-clock-tree-port check-clock-tree-top

check-clock-tree-port: $(CHECK_PORT_ODB)
	@mkdir -p $(CHECK_TREES)
	@status=0; $(foreach corner,$(CHECK_CORNERS),$(call check_tree_port,$(corner))) \
	$(call check_summary,$(CHECK_TREES)/wps_port.*.log); exit $$status

check-clock-tree-top: $(check_flat_inputs) $(check_flat_stitched_all)
	@mkdir -p $(CHECK_TREES)
	@status=0; $(foreach corner,$(CHECK_CORNERS),$(call check_tree_top,$(corner))) \
	$(call check_summary,$(CHECK_TREES)/wps_top.*.log); exit $$status

# the placed partition has no tree yet, so it must miss the engine clock's limits
CHECK_TREE_SELFTEST = $(CHECK_BUILD)/clock_tree_selftest
check-clock-tree-selftest:
	rm -rf $(CHECK_TREE_SELFTEST) && mkdir -p $(CHECK_TREE_SELFTEST)
	! CHECK_LEVEL=wps_port CHECK_CORNER=slow CHECK_MODE=func CHECK_ODB=$(call check_results,wps_port,base)/3_place.odb \
		CHECK_SPEF= CHECK_GROUPS=$(CHECK_TREE_SELFTEST)/trees \
		$(check_openroad) $(CHECK_SCRIPTS)/clock_tree.tcl > $(CHECK_TREE_SELFTEST)/check.log 2>&1
	grep -E '^FAIL  insertion  clk_eng ' $(CHECK_TREE_SELFTEST)/check.log
	grep -E '^FAIL  skew  clk_eng ' $(CHECK_TREE_SELFTEST)/check.log

# the final partition in shift, with a tree list of two leaf groups. a leaf
# behind a 1 ns wire must pass on its common-path credit, and a leaf with one
# register 100 ps late must still fail, with the credit taken at its buffer.
CHECK_TREE_CREDIT_SELFTEST = $(CHECK_BUILD)/clock_tree_credit_selftest
check-clock-tree-credit-selftest: $(CHECK_PORT_ODB)
	rm -rf $(CHECK_TREE_CREDIT_SELFTEST) && mkdir -p $(CHECK_TREE_CREDIT_SELFTEST)
	! CHECK_LEVEL=wps_port CHECK_CORNER=slow CHECK_MODE=shift CHECK_ODB=$< CHECK_SPEF=$(CHECK_PORT_SPEF) \
		CHECK_GROUPS=$(CHECK_TREE_CREDIT_SELFTEST)/trees CHECK_INJECT=$(CHECK_SCRIPTS)/selftest_clock_tree.tcl \
		$(check_openroad) $(CHECK_SCRIPTS)/clock_tree.tcl > $(CHECK_TREE_CREDIT_SELFTEST)/check.log 2>&1
	grep -E '^pass  skew  shared_delay .*\([0-9]{3}\.[0-9] ps without it' $(CHECK_TREE_CREDIT_SELFTEST)/check.log
	grep -E '^FAIL  skew  unbalanced_leaf .* after [0-9]{3}\.[0-9] ps of common-path credit' $(CHECK_TREE_CREDIT_SELFTEST)/check.log
	log=$(CHECK_TREE_CREDIT_SELFTEST)/check.log; \
	sink=$$(sed -n 's/^note  selftest  late sink \(.*\), leaf pin .*$$/\1/p' $$log); \
	leaf=$$(sed -n 's/^note  selftest  late sink .*, leaf pin \(.*\)$$/\1/p' $$log); \
	test -n "$$sink" && test -n "$$leaf" && \
	grep -F "note  skew  unbalanced_leaf slow shift: late $$sink at" $$log | grep -F "common pin $$leaf"

# hold buffers, SLVT, Gray buses and clock-path slew on each level's database
CHECK_TARGETS = $(CHECK_BUILD)/targets
check_targets = $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),\
	$(call check_run,CHECK_LEVEL=$(1) CHECK_CORNER=$(corner) CHECK_MODE=$(mode) CHECK_ODB=$(2) CHECK_SPEF=$(3) \
	$(check_openroad) $(CHECK_SCRIPTS)/targets.tcl,$(CHECK_TARGETS)/$(1).$(corner).$(mode).log)))

check-targets: check-targets-port check-targets-top

check-targets-port: $(CHECK_PORT_ODB)
	@mkdir -p $(CHECK_TARGETS)
	@status=0; $(call check_targets,wps_port,$(CHECK_PORT_ODB),$(CHECK_PORT_SPEF)) \
	$(call check_summary,$(CHECK_TARGETS)/wps_port.*.log); exit $$status

check-targets-top: $(CHECK_TOP_ODB)
	@mkdir -p $(CHECK_TARGETS)
	@status=0; $(call check_targets,wps_top,$(CHECK_TOP_ODB),$(CHECK_TOP_SPEF)) \
	$(call check_summary,$(CHECK_TARGETS)/wps_top.*.log); exit $$status

# a copy of the partition's database whose CTX buffer registers carry hold
# buffer names and half of whose RVT cells are SLVT, read with one Gray bit
# 1 ns late and a clock-path slew limit of 20 ps. the renamed instances no
# longer match the SPEF, so the session estimates the parasitics. the Gray
# buses need a built tree, so this runs on the final database.
CHECK_TARGETS_SELFTEST = $(CHECK_BUILD)/targets_selftest
check-targets-selftest: $(CHECK_PORT_ODB)
	rm -rf $(CHECK_TARGETS_SELFTEST) && mkdir -p $(CHECK_TARGETS_SELFTEST)
	CHECK_ODB=$< CHECK_ODB_OUT=$(CHECK_TARGETS_SELFTEST)/selftest.odb \
		$(check_openroad) $(CHECK_SCRIPTS)/selftest_targets.tcl > $(CHECK_TARGETS_SELFTEST)/make.log 2>&1
	! CHECK_LEVEL=wps_port CHECK_CORNER=slow CHECK_MODE=func CHECK_ODB=$(CHECK_TARGETS_SELFTEST)/selftest.odb \
		CHECK_SPEF= CHECK_INJECT=$(CHECK_SCRIPTS)/selftest_inject.tcl \
		$(check_openroad) $(CHECK_SCRIPTS)/targets.tcl > $(CHECK_TARGETS_SELFTEST)/check.log 2>&1
	grep -E '^FAIL  hold_buffers' $(CHECK_TARGETS_SELFTEST)/check.log
	grep -E '^FAIL  slvt' $(CHECK_TARGETS_SELFTEST)/check.log
	grep -E '^FAIL  gray_spread  u_fifo_down.u_write_sync:' $(CHECK_TARGETS_SELFTEST)/check.log
	grep -E '^FAIL  gray_delay  u_fifo_down.u_write_sync:' $(CHECK_TARGETS_SELFTEST)/check.log
	grep -E '^pass  gray_spread  u_fifo_down.u_read_sync:' $(CHECK_TARGETS_SELFTEST)/check.log
	grep -E '^FAIL  clock_slew' $(CHECK_TARGETS_SELFTEST)/check.log

# flat timing of both levels, one corner and mode a session
CHECK_FLAT = $(CHECK_BUILD)/flat
check_flat = $(call check_run,$(call check_flat_session,$(1),$(2)) CHECK_REPORT=$(CHECK_FLAT)/$(1).$(2) \
	$(check_sta) $(CHECK_SCRIPTS)/flat_timing.tcl,$(CHECK_FLAT)/$(1).$(2).log)

check-flat: $(check_flat_inputs) $(check_flat_stitched_all)
	@mkdir -p $(CHECK_FLAT)
	@status=0; $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(call check_flat,$(corner),$(mode)))) \
	$(call check_summary,$(CHECK_FLAT)/*.log); exit $$status

# the flat check must fail on the top's SPEF alone, which leaves every net
# inside a partition without parasitics and every net that crosses into one
# partly annotated, and on the real inputs with 2 ns added to a clk_core path
# inside u_port3 and to the buffer of one engine output
CHECK_FLAT_SELFTEST = $(CHECK_BUILD)/flat_selftest
check-flat-selftest: $(check_flat_inputs) $(call check_flat_stitched,slow)
	rm -rf $(CHECK_FLAT_SELFTEST) && mkdir -p $(CHECK_FLAT_SELFTEST)
	! $(call check_flat_session,slow,func) CHECK_SPEF=$(call check_flat_spef,wps_top,slow) \
		CHECK_REPORT=$(CHECK_FLAT_SELFTEST)/top_only $(check_sta) $(CHECK_SCRIPTS)/flat_timing.tcl \
		> $(CHECK_FLAT_SELFTEST)/top_only.log 2>&1
	grep -E '^FAIL  inputs  [0-9]+ loaded nets without parasitics' $(CHECK_FLAT_SELFTEST)/top_only.log
	grep -E '^FAIL  inputs  [0-9]+ loads outside the parasitics of their net' $(CHECK_FLAT_SELFTEST)/top_only.log
	! $(call check_flat_session,slow,func) CHECK_INJECT=$(CHECK_SCRIPTS)/selftest_flat.tcl \
		CHECK_REPORT=$(CHECK_FLAT_SELFTEST)/late $(check_sta) $(CHECK_SCRIPTS)/flat_timing.tcl \
		> $(CHECK_FLAT_SELFTEST)/late.log 2>&1
	grep -E '^FAIL  setup  func slow' $(CHECK_FLAT_SELFTEST)/late.log
	grep -F 'u_port3/u_link.u_progress_sync.q' $(CHECK_FLAT_SELFTEST)/late.setup.rpt
	grep -E '^FAIL  engine_outputs  setup func slow' $(CHECK_FLAT_SELFTEST)/late.log

# functional hold of the top on its own layout and the partitions' views,
# with the engine inputs set aside: sign-off times those from the clock port
# and its pending row for them covers every func hold item, so any other
# endpoint below 0 fails here
CHECK_HOLD = $(CHECK_BUILD)/top_hold
check_hold_session = CHECK_LEVEL=wps_top CHECK_CORNER=$(1) CHECK_MODE=func CHECK_ODB=$(CHECK_TOP_ODB) \
	CHECK_SPEF=$(call check_flat_spef,wps_top,$(1))
check_hold = $(call check_run,$(call check_hold_session,$(1)) CHECK_REPORT=$(CHECK_HOLD)/$(1) \
	$(check_openroad) $(CHECK_SCRIPTS)/top_hold.tcl,$(CHECK_HOLD)/$(1).log)

check-hold: $(CHECK_TOP_ODB)
	@mkdir -p $(CHECK_HOLD)
	@status=0; $(foreach corner,$(CHECK_CORNERS),$(call check_hold,$(corner))) \
	$(call check_summary,$(CHECK_HOLD)/*.log); exit $$status

# the same session at FF with 300 ps more hold uncertainty on clk_core
CHECK_HOLD_SELFTEST = $(CHECK_BUILD)/top_hold_selftest
check-hold-selftest: $(CHECK_TOP_ODB)
	rm -rf $(CHECK_HOLD_SELFTEST) && mkdir -p $(CHECK_HOLD_SELFTEST)
	! $(call check_hold_session,fast) CHECK_INJECT=$(CHECK_SCRIPTS)/selftest_hold.tcl \
		CHECK_REPORT=$(CHECK_HOLD_SELFTEST)/fast $(check_openroad) $(CHECK_SCRIPTS)/top_hold.tcl \
		> $(CHECK_HOLD_SELFTEST)/check.log 2>&1
	grep -E '^FAIL  hold  func fast, engine inputs set aside: worst -[0-9.]+ ps on [0-9]+ endpoints' $(CHECK_HOLD_SELFTEST)/check.log

# the stitcher on the hand-written case of two partition instances, whose
# result the timer must read with every driver annotated and both parts of
# each boundary net, and on broken copies of that case, each of which it
# must refuse
CHECK_STITCH_SELFTEST = $(CHECK_BUILD)/stitch_selftest
CHECK_STITCH_CASE = $(CHECK_ROOT)/tests/cases/spef_stitch
check_stitch_case = $(CHECK_SCRIPTS)/spef_stitch.py --top $(1) --partition $(2) --instance u_port0 --instance u_port1 \
	--out $(CHECK_STITCH_SELFTEST)/$(3).out.spef > $(CHECK_STITCH_SELFTEST)/$(3).log 2>&1
check_comma = ,
check_stitch_refused = ! $(call check_stitch_case,$(1),$(2),$(3)) && \
	grep -E '^FAIL  spef_stitch  $(strip $(4))$$' $(CHECK_STITCH_SELFTEST)/$(3).log
check-spef-stitch-selftest:
	rm -rf $(CHECK_STITCH_SELFTEST) && mkdir -p $(CHECK_STITCH_SELFTEST)
	$(call check_stitch_case,$(CHECK_STITCH_CASE)/top.spef,$(CHECK_STITCH_CASE)/partition.spef,good)
	grep -E '^pass  spef_stitch  7 nets of the top, 4 of them joined to the partition at 6 pins, .* 2 coupling' \
		$(CHECK_STITCH_SELFTEST)/good.log
	CHECK_SPEF=$(CHECK_STITCH_SELFTEST)/good.out.spef $(check_sta) $(CHECK_SCRIPTS)/selftest_stitch.tcl \
		> $(CHECK_STITCH_SELFTEST)/good_read.log 2>&1
	! CHECK_SPEF=$(CHECK_STITCH_CASE)/top.spef $(check_sta) $(CHECK_SCRIPTS)/selftest_stitch.tcl \
		> $(CHECK_STITCH_SELFTEST)/top_read.log 2>&1
	grep -E '^FAIL  stitch_read  [0-9]+ partially unannotated drivers' $(CHECK_STITCH_SELFTEST)/top_read.log
	sed '/^\*D_NET \*2 /,/^\*END/d' $(CHECK_STITCH_CASE)/partition.spef > $(CHECK_STITCH_SELFTEST)/no_inner.spef
	$(call check_stitch_refused,$(CHECK_STITCH_CASE)/top.spef,$(CHECK_STITCH_SELFTEST)/no_inner.spef,no_inner,\
		boundary net w_out0 at u_port0:o is in the top.s SPEF and not in the partition.s)
	sed '/^\*D_NET \*3 /,/^\*END/d' $(CHECK_STITCH_CASE)/top.spef > $(CHECK_STITCH_SELFTEST)/no_outer.spef
	$(call check_stitch_refused,$(CHECK_STITCH_SELFTEST)/no_outer.spef,$(CHECK_STITCH_CASE)/partition.spef,no_outer,\
		boundary net u_port1/o is in the partition.s SPEF and not in the top.s)
	sed '/^\*8 u_out$$/d' $(CHECK_STITCH_CASE)/partition.spef > $(CHECK_STITCH_SELFTEST)/name_map.spef
	$(call check_stitch_refused,$(CHECK_STITCH_CASE)/top.spef,$(CHECK_STITCH_SELFTEST)/name_map.spef,name_map,\
		name_map.spef line [0-9]+: no name map entry \*8)
	sed 's/^\(\*I \*8:a I \*D\) stitch_port$$/\1 other_port/' $(CHECK_STITCH_CASE)/top.spef > $(CHECK_STITCH_SELFTEST)/design.spef
	$(call check_stitch_refused,$(CHECK_STITCH_SELFTEST)/design.spef,$(CHECK_STITCH_CASE)/partition.spef,design,\
		design.spef line [0-9]+: u_port1 is a other_port$(check_comma) not stitch_port)
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 1 FF/' $(CHECK_STITCH_CASE)/partition.spef > $(CHECK_STITCH_SELFTEST)/unit.spef
	$(call check_stitch_refused,$(CHECK_STITCH_CASE)/top.spef,$(CHECK_STITCH_SELFTEST)/unit.spef,unit,\
		\*C_UNIT differs: .1 PF. in the top$(check_comma) .1 FF. in the partition)
	sed 's/^2 \*1:1 \*6:A 50$$/2 *1:1 *6:A/' $(CHECK_STITCH_CASE)/partition.spef > $(CHECK_STITCH_SELFTEST)/unparsed.spef
	$(call check_stitch_refused,$(CHECK_STITCH_CASE)/top.spef,$(CHECK_STITCH_SELFTEST)/unparsed.spef,unparsed,\
		unparsed.spef line [0-9]+: unparsed line .2 \*1:1 \*6:A.)
	$(call check_stitch_refused,$(CHECK_STITCH_CASE)/top.spef,$(CHECK_STITCH_SELFTEST)/missing.spef,missing,\
		cannot read .*missing.spef: No such file or directory)
	! $(CHECK_SCRIPTS)/spef_stitch.py --top $(CHECK_STITCH_CASE)/top.spef --partition $(CHECK_STITCH_CASE)/partition.spef \
		--instance u_port0 --out $(CHECK_STITCH_SELFTEST)/one.out.spef > $(CHECK_STITCH_SELFTEST)/one.log 2>&1
	grep -E '^FAIL  spef_stitch  top.spef line [0-9]+: instance u_port1 of stitch_port is not among the stitched instances$$' \
		$(CHECK_STITCH_SELFTEST)/one.log
	sed 's/^\*I \*6:A I \*D BUFx2_ASAP7_75t_R$$/*P clk I/' $(CHECK_STITCH_CASE)/partition.spef > $(CHECK_STITCH_SELFTEST)/through.spef
	$(call check_stitch_refused,$(CHECK_STITCH_CASE)/top.spef,$(CHECK_STITCH_SELFTEST)/through.spef,through,\
		partition net a reaches 2 ports$(check_comma) and a net through the partition cannot be joined)

# the kit's libraries with the clock gate condition taken out of one
# sequential library, or from one of its gates, must stop a session, and a
# register behind a clock gate must be timed in shift with the checks'
# liberty copies and untimed with the kit's library
CHECK_LIBERTY_SELFTEST = $(CHECK_BUILD)/liberty_selftest
check_kit_liberty = $(FLOW_HOME)/platforms/asap7/lib/NLDM
check-liberty-selftest:
	rm -rf $(CHECK_LIBERTY_SELFTEST) && mkdir -p $(CHECK_LIBERTY_SELFTEST)/kit
	ln -s $(check_kit_liberty)/* $(CHECK_LIBERTY_SELFTEST)/kit
	rm $(CHECK_LIBERTY_SELFTEST)/kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
	sed 's/when : "(ENA) + (!ENA \* SE)";//' $(check_kit_liberty)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
		> $(CHECK_LIBERTY_SELFTEST)/kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
	grep -q 'cell (ICGx1_ASAP7_75t_R)' $(CHECK_LIBERTY_SELFTEST)/kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
	! CHECK_LEVEL=wps_top CHECK_CORNER=slow CHECK_MODE=shift CHECK_LIBERTY=$(CHECK_LIBERTY_SELFTEST)/kit \
		$(check_sta) $(CHECK_SCRIPTS)/flat_timing.tcl > $(CHECK_LIBERTY_SELFTEST)/condition.log 2>&1
	grep -E '^FAIL  inputs  clock gate ICGx1_ASAP7_75t_R without the condition .* in .*/kit/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib$$' \
		$(CHECK_LIBERTY_SELFTEST)/condition.log
	mkdir -p $(CHECK_LIBERTY_SELFTEST)/one
	ln -s $(check_kit_liberty)/* $(CHECK_LIBERTY_SELFTEST)/one
	rm $(CHECK_LIBERTY_SELFTEST)/one/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
	sed '/cell (ICGx3_ASAP7_75t_R)/,/cell (ICGx4DC_ASAP7_75t_R)/s/when : "(ENA) + (!ENA \* SE)";//' \
		$(check_kit_liberty)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib > $(CHECK_LIBERTY_SELFTEST)/one/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
	! CHECK_LEVEL=wps_top CHECK_CORNER=slow CHECK_MODE=shift CHECK_LIBERTY=$(CHECK_LIBERTY_SELFTEST)/one \
		$(check_sta) $(CHECK_SCRIPTS)/flat_timing.tcl > $(CHECK_LIBERTY_SELFTEST)/one_gate.log 2>&1
	grep -E '^FAIL  inputs  clock gate ICGx3_ASAP7_75t_R without the condition .* in .*/one/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib$$' \
		$(CHECK_LIBERTY_SELFTEST)/one_gate.log
	$(check_sta) $(CHECK_SCRIPTS)/selftest_gate.tcl > $(CHECK_LIBERTY_SELFTEST)/copies.log 2>&1
	grep -E '^pass  gate  u_flop/D behind u_gate timed' $(CHECK_LIBERTY_SELFTEST)/copies.log
	! CHECK_GATE_LIBERTY=kit $(check_sta) $(CHECK_SCRIPTS)/selftest_gate.tcl > $(CHECK_LIBERTY_SELFTEST)/kit.log 2>&1
	grep -E '^FAIL  gate  u_flop/D behind u_gate untimed' $(CHECK_LIBERTY_SELFTEST)/kit.log
