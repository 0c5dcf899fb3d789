# Metal-only ECO trial on the routed top
# Included by the Makefile after the top's rules and the CI section.

# Like the checks, the trial takes the final database that the top's flow wrote last and never
# starts a flow: a missing database fails it. It is no part of the sign-off.
METAL_TRIAL_DIR := $(BUILD)/metal_trial
METAL_TRIAL_SIGNOFF ?= $(METAL_TRIAL_DIR)/signoff
METAL_TRIAL_GROUP ?= s16

# The net is named by its driver, since synthesis numbers the bank's nets. Its loads but the
# scan input go behind the pair (the environment's METAL_ECO_LOADS can name others).
METAL_TRIAL_DRIVER ?= u_apb_regs.prdata\[2\]$$_SDFF_PP0_/QN

.PHONY: top-metal-trial
top-metal-trial:
	@for file in final.odb final.def final.spef; do \
	  test -f $(TOP_DIR)/$$file || { echo "$@: FAIL, $(TOP_DIR)/$$file is missing"; exit 1; }; \
	done
	@mkdir -p $(METAL_TRIAL_DIR)
	cp $(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_DIR)/final.spef $(METAL_TRIAL_DIR)/
	$(call run_step,TOP_BUILD=$(METAL_TRIAL_DIR) TOP_TILE_BUILD=$(TOP_TILE_DIR) TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) \
	  TOP_THREADS=$(THREADS) ROUTER_HOOKS=$(TOP_ROUTER_HOOKS) METAL_ECO_GROUP=$(METAL_TRIAL_GROUP) \
	  METAL_ECO_DRIVER='$(METAL_TRIAL_DRIVER)' $(ROUTER_RUN) flow/top/metal_eco.tcl,$(METAL_TRIAL_DIR)/metal_eco.log,top metal eco,$(METAL_TRIAL_DIR))
	@cat $(METAL_TRIAL_DIR)/metal_eco.rpt
	$(SIGNOFF) run signoff/mpic_top.metal_trial.toml --only frozen --out $(METAL_TRIAL_SIGNOFF) \
	  -D trial=$(METAL_TRIAL_DIR) -D tile=$(TOP_TILE_DIR)
