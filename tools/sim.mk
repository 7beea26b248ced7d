SIM_SEED ?= 1
SIM_DIR ?= build/tb
SIM_FILES := tb/files.f

.PHONY: sim-xcheck sim-random-start sim-power-up

# A run passes only when poppy exits 0 and the log ends in BENCH PASS, because the bench reports
# its own failures with $finish.
sim-xcheck:
	mkdir -p $(SIM_DIR)
	poppy sim -f $(SIM_FILES) --top acc_tb --seed $(SIM_SEED) +test=xcheck +seed=$(SIM_SEED) \
		> $(SIM_DIR)/sim-xcheck.log 2>&1; \
	status=$$?; \
	tail -n 1 $(SIM_DIR)/sim-xcheck.log; \
	test $$status -eq 0 && test "$$(tail -n 1 $(SIM_DIR)/sim-xcheck.log)" = "BENCH PASS"

sim-random-start:
	mkdir -p $(SIM_DIR)
	poppy sim -f $(SIM_FILES) --top acc_tb --seed $(SIM_SEED) --two-state=random:$(SIM_SEED) \
		--two-state-module acc_top +test=resets +seed=$(SIM_SEED) \
		> $(SIM_DIR)/sim-random-start.log 2>&1; \
	status=$$?; \
	tail -n 1 $(SIM_DIR)/sim-random-start.log; \
	test $$status -eq 0 && test "$$(tail -n 1 $(SIM_DIR)/sim-random-start.log)" = "BENCH PASS"

# The simulator draws the start state once a run, so each power-up start is a run of its own, seeds SIM_SEED
# onwards. A watch bound into the register file fails a run in which an access starts before csr_req first rises,
# reads included. The target fails when any start fails, and its log lists the failing seeds.
POWER_UP_STARTS ?= 1000
POWER_UP_JOBS ?= 4

sim-power-up:
	rm -rf $(SIM_DIR)/power-up
	mkdir -p $(SIM_DIR)/power-up
	seq $(SIM_SEED) $$(( $(SIM_SEED) + $(POWER_UP_STARTS) - 1 )) | xargs -P $(POWER_UP_JOBS) -I SEED sh -c \
		'poppy sim --threads 1 --build-threads 1 -f $(SIM_FILES) tb/acc_tb_access_watch.sv --top acc_tb --seed SEED \
		--two-state=random:SEED --two-state-module acc_top +test=powerup +seed=SEED \
		> $(SIM_DIR)/power-up/SEED.log 2>&1 && \
		test "$$(tail -n 1 $(SIM_DIR)/power-up/SEED.log)" = "BENCH PASS" || echo "seed SEED failed"' \
		> $(SIM_DIR)/sim-power-up.log
	failed=$$(grep -c failed $(SIM_DIR)/sim-power-up.log); \
	echo "$(POWER_UP_STARTS) power-up starts, $$failed failed" | tee -a $(SIM_DIR)/sim-power-up.log; \
	test $$failed -eq 0

# The reset watch is bound into the RTL, since a netlist keeps none of its names, so it runs here and not in the
# sign-off bench. The second run lets one synchroniser, picked at random, take each change of core_rst_n one edge
# late, as a first stage that resolves to the old level would.
.PHONY: sim-reset-edges

sim-reset-edges:
	mkdir -p $(SIM_DIR)
	status=0; \
	for skew in plain skew; do \
	  log=$(SIM_DIR)/sim-reset-edges-$$skew.log; \
	  poppy sim -f $(SIM_FILES) tb/acc_tb_reset_watch.sv --top acc_tb --seed $(SIM_SEED) +test=resets,resetports \
		+seed=$(SIM_SEED) $$(test $$skew = skew && echo +reset_skew) > $$log 2>&1 || status=1; \
	  grep -x 'BENCH PASS' $$log > /dev/null && grep 'reset watch: .* recorded' $$log > /dev/null || status=1; \
	  echo "$$skew: $$(grep -m 1 '^BENCH' $$log)"; \
	done; \
	test $$status -eq 0

# Each read latency and order of the read data is a run of its own, RATE_JOBS at a time. The target fails when a
# run fails or prints no rate, and its log lists every rate.
RATE_LATENCIES ?= 1 4 8 16 32 64 128
RATE_ORDERS ?= whole beats ordered
RATE_JOBS ?= 3

.PHONY: sim-reload-rate sim-status-swap

sim-reload-rate:
	rm -rf $(SIM_DIR)/reload-rate
	mkdir -p $(SIM_DIR)/reload-rate
	for order in $(RATE_ORDERS); do for latency in $(RATE_LATENCIES); do echo $$order $$latency; done; done | \
		xargs -P $(RATE_JOBS) -L 1 sh -c 'poppy sim --threads 1 --build-threads 1 -f $(SIM_FILES) --top acc_tb \
		--seed $(SIM_SEED) +test=reloadrate +seed=$(SIM_SEED) +rate_orders=$$0 +rate_latencies=$$1 \
		> $(SIM_DIR)/reload-rate/$$0-$$1.log 2>&1; \
		test "$$(tail -n 1 $(SIM_DIR)/reload-rate/$$0-$$1.log)" = "BENCH PASS" || echo "$$0 at $$1 cycles failed"' \
		> $(SIM_DIR)/sim-reload-rate.log
	for order in $(RATE_ORDERS); do for latency in $(RATE_LATENCIES); do \
	  sed -n 's/^.*reloadrate: read latency/latency/p' $(SIM_DIR)/reload-rate/$$order-$$latency.log; \
	done; done >> $(SIM_DIR)/sim-reload-rate.log
	runs=$$(( $(words $(RATE_LATENCIES)) * $(words $(RATE_ORDERS)) )); \
	rates=$$(grep -c '^latency' $(SIM_DIR)/sim-reload-rate.log); \
	failed=$$(grep -c failed $(SIM_DIR)/sim-reload-rate.log); \
	echo "$$runs reload-rate runs, $$rates rates, $$failed failed" >> $(SIM_DIR)/sim-reload-rate.log; \
	cat $(SIM_DIR)/sim-reload-rate.log; \
	test $$failed -eq 0 && test $$rates -eq $$runs

# The STATUS watch is bound into the register file, since a netlist keeps none of its names, so it runs here and
# not in the sign-off bench. It checks STATUS in every cycle in which the last register access was a STATUS read.
STATUS_PASSES ?= 4

sim-status-swap:
	mkdir -p $(SIM_DIR)
	status=0; \
	for test in statuslayers statusswap; do \
	  log=$(SIM_DIR)/sim-status-swap-$$test.log; \
	  poppy sim -f $(SIM_FILES) tb/acc_tb_status_watch.sv --top acc_tb --seed $(SIM_SEED) +test=$$test \
		+seed=$(SIM_SEED) +status_passes=$(STATUS_PASSES) > $$log 2>&1 || status=1; \
	  grep -x 'BENCH PASS' $$log > /dev/null && grep 'status watch: [0-9]* cycles and [1-9][0-9]* swaps' $$log \
		> /dev/null || status=1; \
	  echo "$$test: $$(grep -m 1 '^BENCH' $$log), $$(grep -m 1 -o 'status watch: [0-9]* cycles.*' $$log)"; \
	done; \
	test $$status -eq 0
