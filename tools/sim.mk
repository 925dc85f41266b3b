# Project runs in the simulator (Poppy): a four-state run of the testbench, and one from a random start state

SIM_RTL ?= $(shell find rtl -name '*.sv' | sort)
SIM_BENCH = tb/cells/ICGx1_ASAP7_75t_L.sv tb/ref_model.sv tb/link_partner.sv tb/link_tracker_tb.sv
SIM_RUN ?= +test=reset_sweep
SIM_SEED ?= 7
SIM_DIR ?= build/sim
TOP ?= link_tracker

.PHONY: sim-fourstate sim-random-start

$(SIM_DIR):
	mkdir -p $@

# every output starts unknown; the bench fails on a control output that is still unknown after reset.
# The link reset round (module link_round) has no reset by design, so it alone starts in two states, at a
# random value.
sim-fourstate: | $(SIM_DIR)
	poppy sim $(SIM_RTL) $(SIM_BENCH) --top link_tracker_tb --threads 1 \
		--two-state=random:$(SIM_SEED) --two-state-module link_round $(SIM_RUN) +period_ns=1.25 \
		> $(SIM_DIR)/fourstate.log 2>&1
	tail -n 3 $(SIM_DIR)/fourstate.log
	grep -q '^BENCH PASS' $(SIM_DIR)/fourstate.log
	! grep -q '^BENCH \(FAIL\|ERROR\)' $(SIM_DIR)/fourstate.log

# the design's state starts random in two states, the bench stays in four
sim-random-start: | $(SIM_DIR)
	poppy sim $(SIM_RTL) $(SIM_BENCH) --top link_tracker_tb --threads 1 \
		--two-state=random:$(SIM_SEED) --two-state-module $(TOP) $(SIM_RUN) +period_ns=1.25 \
		> $(SIM_DIR)/random_start.log 2>&1
	tail -n 3 $(SIM_DIR)/random_start.log
	grep -q '^BENCH PASS' $(SIM_DIR)/random_start.log
	! grep -q '^BENCH \(FAIL\|ERROR\)' $(SIM_DIR)/random_start.log
