SIM_SEED ?= 1
SIM_DIR ?= build/tb
SIM_FILES := tb/files.f

.PHONY: sim-xcheck sim-random-start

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
