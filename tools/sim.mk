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
