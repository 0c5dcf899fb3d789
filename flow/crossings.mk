# Reset sweeps of the clock-domain crossings
# Included by the Makefile after flow/checks.mk and flow/revision1.mk, whose variables it reads.

CROSSING_DIR := $(CHECKS_DIR)/crossings
CROSSING_BENCH := tests/crossings/mpic_cfg_cdc_reset_tb.sv
CROSSING_SEED ?= 1
# The unmended sources. A scratch copy can stand in for rtl/.
CROSSING_FROZEN_RTL ?= rtl
crossing_files = $(addprefix $(1)/,mpic_pkg.sv mpic_clock_gate.sv mpic_sync.sv mpic_reset_sync.sv mpic_cfg_cdc.sv)

.PHONY: crossing-reset-sim crossing-reset-sim-frozen

# Run the bench on one RTL folder and show its figures
# $(1) RTL folder, $(2) log
define crossing_run
	start=$$(date +%s); \
	$(call sim_run,mpic_cfg_cdc_reset_tb,$(CHECK_THREADS)) +seed=$(CROSSING_SEED) $(CELL_MODELS) \
	  $(call crossing_files,$(1)) $(CROSSING_BENCH) > $(2) 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	grep -E '^case [12] pulse|^(case [12]|random):' $(2) || tail -n 20 $(2); \
	summary=$$(grep -m 1 '^CROSSING RESET' $(2) | sed 's/^CROSSING RESET [A-Z]*: //')
endef

crossing-reset-sim: $(CELL_MODELS) $(REV1_DESIGN)
	@mkdir -p $(CROSSING_DIR)
	@$(call crossing_run,$(REV1_SRC)/rtl,$(CROSSING_DIR)/revision1.log); \
	if [ $$status -eq 0 ] && grep -q '^CROSSING RESET PASS' $(CROSSING_DIR)/revision1.log; then \
	  echo "$@: PASS on $(REV1_SRC)/rtl, $$summary, in $$seconds s"; \
	else \
	  echo "$@: FAIL on $(REV1_SRC)/rtl (exit $$status), $${summary:-no summary}, see $(CROSSING_DIR)/revision1.log"; \
	  exit 1; \
	fi

# The frozen rtl/ still loads both buses in a reset, so the bench must find hits there. A run that
# fails without hits, such as one that does not compile, fails this check too.
crossing-reset-sim-frozen: $(CELL_MODELS)
	@mkdir -p $(CROSSING_DIR)
	@$(call crossing_run,$(CROSSING_FROZEN_RTL),$(CROSSING_DIR)/frozen.log); \
	if [ $$status -ne 0 ] && grep -qE '^CROSSING RESET FAIL: [1-9][0-9]* hits' $(CROSSING_DIR)/frozen.log; then \
	  echo "$@: PASS, the bench caught $(CROSSING_FROZEN_RTL): $$summary, in $$seconds s"; \
	else \
	  echo "$@: FAIL, the bench did not catch $(CROSSING_FROZEN_RTL) (exit $$status), $${summary:-no summary}, see $(CROSSING_DIR)/frozen.log"; \
	  exit 1; \
	fi
