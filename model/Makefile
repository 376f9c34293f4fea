BUILD ?= build
RUN = ./run.sh $(BUILD)

# fixed rules, every run must pass
CHECKS = \
	messages_vvc messages_hevc messages_tiles messages_narrow messages_tall \
	messages_vvc_reset messages_hevc_reset messages_tiles_reset messages_narrow_reset messages_tall_reset \
	pipeline pipeline_reset

# one fix off per run, every run must find its counterexample
COUNTEREXAMPLES = \
	without_r1 without_r2 without_r3 without_r4 without_r7 without_r8 without_r9 \
	without_case1 without_case2 without_case3 without_case4 without_case5 \
	without_flush_pointers without_idle_snap single_step

.PHONY: all counterexamples tools clean $(CHECKS) $(COUNTEREXAMPLES)

all: tools $(CHECKS)

# one thread gives the shortest trace, the same on every run
$(COUNTEREXAMPLES): export RUMUR_FLAGS = --threads 1

counterexamples: tools $(COUNTEREXAMPLES)

tools:
	@command -v rumur > /dev/null || { echo "rumur is not installed (Debian package rumur)"; exit 1; }
	@command -v $(or $(CC),cc) > /dev/null || { echo "no C compiler"; exit 1; }

messages_vvc:
	@$(RUN) wps_messages $@ pass SCENARIO=0
messages_hevc:
	@$(RUN) wps_messages $@ pass SCENARIO=1
messages_tiles:
	@$(RUN) wps_messages $@ pass SCENARIO=2
messages_narrow:
	@$(RUN) wps_messages $@ pass SCENARIO=3
messages_tall:
	@$(RUN) wps_messages $@ pass SCENARIO=4
messages_vvc_reset:
	@$(RUN) wps_messages $@ pass SCENARIO=0 RESETS=true
messages_hevc_reset:
	@$(RUN) wps_messages $@ pass SCENARIO=1 RESETS=true
messages_tiles_reset:
	@$(RUN) wps_messages $@ pass SCENARIO=2 RESETS=true
messages_narrow_reset:
	@$(RUN) wps_messages $@ pass SCENARIO=3 RESETS=true
messages_tall_reset:
	@$(RUN) wps_messages $@ pass SCENARIO=4 RESETS=true
pipeline:
	@$(RUN) wps_pipeline $@ pass RESETS=false
pipeline_reset:
	@$(RUN) wps_pipeline $@ pass RESETS=true

without_r1:
	@$(RUN) wps_pipeline $@ "synchronized grant count runs backwards" FIX_R1=false RESETS=false
without_r2:
	@$(RUN) wps_messages $@ "column written out of row order" FIX_R2=false
without_r3:
	@$(RUN) wps_messages $@ "snapshot of the wrong row loaded" FIX_R3=false
without_r4:
	@$(RUN) wps_messages $@ "column read does not return the upper row's data" FIX_R4=false
without_r7:
	@$(RUN) wps_messages $@ "stale fifo word taken as a downstream message" FIX_R7=false FIX_CASE4=false RESETS=true
without_r8:
	@$(RUN) wps_pipeline $@ "synchronized grant count runs backwards" FIX_R8=false
without_r9:
	@$(RUN) wps_messages $@ "deadlock" FIX_R9=false SCENARIO=3
without_case1:
	@$(RUN) wps_messages $@ "slot captured out of row order" FIX_CASE1=false SCENARIO=2
without_case2:
	@$(RUN) wps_messages $@ "column written out of row order" FIX_CASE2=false
without_case3:
	@$(RUN) wps_messages $@ "stale fifo word taken as a downstream message" FIX_CASE3=false RESETS=true
without_case4:
	@$(RUN) wps_messages $@ "deadlock" FIX_CASE4=false RESETS=true
without_case5:
	@$(RUN) wps_pipeline $@ "credit ahead of the x+1 rule" FIX_CASE5=false
without_flush_pointers:
	@$(RUN) wps_messages $@ "stale fifo word taken as a downstream message" FIX_FLUSH_POINTERS=false RESETS=true
without_idle_snap:
	@$(RUN) wps_messages $@ "slot captured out of row order" FIX_IDLE_SNAP=false SCENARIO=2
single_step:
	@$(RUN) wps_pipeline $@ "synchronized grant count steps by more than one" STRICT_STEP=true RESETS=false

clean:
	rm -rf $(BUILD)
