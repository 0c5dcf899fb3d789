# Own checks of the top's revision 1, the metal-only change on release 1.2's routed block
# The Makefile no longer includes this file, because revision 1's block is now laid out from its
# sources and takes the block's own checks. These rules run at release 1.6's commit, 4a7473b.

# Like the checks of 1.2, the simulations and the database checks read what the change's stage
# wrote and never start a flow. The tile is release 1.2's, and so are the places of the spares
# and the pins.
REVISION1_DIR ?= $(BUILD)/mpic_top_rev1
REVISION1_TABLE ?= eco/revision1.csv
REVISION1_NETLIST ?= $(REVISION1_DIR)/final.v
REVISION1_DB ?= $(REVISION1_DIR)/final.odb
REVISION1_RTL ?= $(REVISION1_DIR)/src/rtl
REVISION1_BASE_NETLIST ?= $(TOP_DIR)/final.v
REVISION1_CHECKS := $(CHECKS_DIR)/revision1

.PHONY: revision1-own-checks revision1-scan-sim revision1-reset-sim revision1-flat-timing revision1-floorplan \
  revision1-slvt revision1-spare-report revision1-top-ir

# As in own-checks, the drop check is left out, because it reads the power of revision 1's sign-off run.
revision1-own-checks: revision1-scan-sim revision1-reset-sim revision1-flat-timing revision1-floorplan \
  revision1-slvt revision1-spare-report

# ------------------------------------------------------------------
# Scan chains and shift
# ------------------------------------------------------------------

# 1.2's chain list with each spare flop of the table after the flop that feeds its scan input.
# It is written anew at every use and replaces the file only when it differs.
$(REVISION1_DIR)/scan_chains.txt: FORCE
	$(call need_file,revision 1 chains,$(SCAN_TOP_CHAINS),chain list of release 1.2)
	$(call need_file,revision 1 chains,$(REVISION1_BASE_NETLIST),netlist of release 1.2)
	$(call need_file,revision 1 chains,$(REVISION1_TABLE),ECO table)
	@mkdir -p $(@D)
	python3 scripts/eco_chains.py $(SCAN_TOP_CHAINS) --netlist $(REVISION1_BASE_NETLIST) --table $(REVISION1_TABLE) -o $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

REVISION1_SCAN_DIR := $(REVISION1_CHECKS)/scan_top
REVISION1_TRACE_OPTIONS = --top mpic_top --clocks clk_core$(comma)pclk --chains mpic_tile=$(SCAN_TILE_CHAINS) \
  --series $(SCAN_TOP_SERIES) --last-not '$(SCAN_LAST_NOT)'

# The bench takes each chain's length and inversion from the trace, so the spliced chain needs
# no change of its own. The trace of 1.2's netlist gives the base against which every spliced
# chain must be exactly one flop and one inversion longer for each spare flop.
revision1-scan-sim: $(CELL_MODELS) $(REVISION1_DIR)/scan_chains.txt
	@mkdir -p $(REVISION1_SCAN_DIR)
	$(call need_file,$@,$(REVISION1_NETLIST),revision 1 netlist)
	$(call need_file,$@,$(SCAN_TILE_NETLIST),tile netlist)
	$(call need_file,$@,$(SCAN_TILE_CHAINS),tile chain list)
	@echo "$@: top netlist from $(REVISION1_NETLIST), tiles from $(SCAN_TILE_NETLIST), table $(REVISION1_TABLE)"
	@$(SCAN_TRACE) $(REVISION1_BASE_NETLIST) $(SCAN_TILE_NETLIST) $(REVISION1_TRACE_OPTIONS) --chains mpic_top=$(SCAN_TOP_CHAINS) \
	  --report $(REVISION1_SCAN_DIR)/base_trace.rpt --package $(REVISION1_SCAN_DIR)/base_pkg.sv > $(REVISION1_SCAN_DIR)/base_trace.log 2>&1 \
	  || { tail -n 5 $(REVISION1_SCAN_DIR)/base_trace.log; echo "$@: FAIL, no trace of release 1.2's chains"; exit 1; }
	$(call scan_sim,$@,$(REVISION1_SCAN_DIR),$(REVISION1_NETLIST) $(SCAN_TILE_NETLIST),$(REVISION1_TRACE_OPTIONS) \
	  --chains mpic_top=$(REVISION1_DIR)/scan_chains.txt --eco-table $(REVISION1_TABLE) \
	  --base-package $(REVISION1_SCAN_DIR)/base_pkg.sv,mpic_top_scan_tb,tests/scan/mpic_top_scan_tb.sv)

# ------------------------------------------------------------------
# Four-state reset simulation of the patched RTL
# ------------------------------------------------------------------

revision1-reset-sim: RESET_RTL = $(REVISION1_RTL)
revision1-reset-sim: RESET_DIR = $(REVISION1_CHECKS)/reset
revision1-reset-sim: $(CELL_MODELS)
	@mkdir -p $(RESET_DIR)
	@for file in $(call reset_files,$(TOP_FILES)); do \
	  test -f $$file || { echo "$@: FAIL, $$file is missing"; exit 1; }; \
	done
	@if cmp -s rtl/mpic_apb_regs.sv $(RESET_RTL)/mpic_apb_regs.sv; then \
	  echo "$@: FAIL, $(RESET_RTL) holds the register bank of release 1.2"; exit 1; \
	fi
	@$(call reset_run,mpic_top,$(call reset_files,$(TOP_FILES)),mpic_top_reset_tb,tests/reset/mpic_top_reset_tb.sv) \
	  && echo "$@: PASS on $(RESET_RTL)" || { echo "$@: FAIL on $(RESET_RTL)"; exit 1; }

# ------------------------------------------------------------------
# Flat timing with the sixteen tiles
# ------------------------------------------------------------------

REVISION1_FLAT_DIR := $(REVISION1_DIR)/flat
REVISION1_FLAT_ENV = FLAT_DIR=$(REVISION1_FLAT_DIR) FLAT_TOP_BUILD=$(REVISION1_DIR) FLAT_TILE_BUILD=$(TOP_TILE_DIR) \
  FLAT_THREADS=$(THREADS) ROUTER_HOOKS=$(TOP_ROUTER_HOOKS)

revision1-flat-timing: $(REVISION1_FLAT_DIR)/flat_ss.rpt $(REVISION1_FLAT_DIR)/flat_ff.rpt
	@cat $^ $(REVISION1_FLAT_DIR)/estimate_loop_ss.rpt
	@grep -h '^FLAT ' $(REVISION1_FLAT_DIR)/flat_ss.log $(REVISION1_FLAT_DIR)/flat_ff.log

# The tile's parasitics are those of 1.2's flat timing.
$(REVISION1_FLAT_DIR)/mpic_tile.spef: $(TOP_FLAT_DIR)/mpic_tile.spef
	@mkdir -p $(@D)
	cp $< $@

$(REVISION1_FLAT_DIR)/flat_ss.rpt: THREADS = $(TOP_THREADS)
$(REVISION1_FLAT_DIR)/flat_ss.rpt: $(REVISION1_FLAT_DIR)/mpic_tile.spef $(REVISION1_DB) $(TOP_TILE_DIR)/final.v $(TOP_FLAT_TCL)
	$(call run_step,FLAT_CORNER=SS $(REVISION1_FLAT_ENV) $(ROUTER_RUN) flow/top/flat_timing.tcl,$(REVISION1_FLAT_DIR)/flat_ss.log,revision 1 flat timing ss,$(REVISION1_DIR))

$(REVISION1_FLAT_DIR)/flat_ff.rpt: THREADS = $(TOP_THREADS)
$(REVISION1_FLAT_DIR)/flat_ff.rpt: $(REVISION1_FLAT_DIR)/mpic_tile.spef $(REVISION1_DB) $(TOP_TILE_DIR)/final.v $(TOP_FLAT_TCL)
	$(call run_step,FLAT_CORNER=FF $(REVISION1_FLAT_ENV) $(ROUTER_RUN) flow/top/flat_timing.tcl,$(REVISION1_FLAT_DIR)/flat_ff.log,revision 1 flat timing ff,$(REVISION1_DIR))

# ------------------------------------------------------------------
# Floorplan, SLVT share and spares of the database
# ------------------------------------------------------------------

# Revision 1 is the 1.0625 GHz grade's block and keeps that grade's pin order and south pins, which
# another build's settings do not name.
revision1-floorplan:
ifneq ($(GRADE_SUFFIX),)
	@echo "$@: FAIL, revision 1 is the 1.0625 GHz grade's block: check it without GRADE=$(GRADE)"; exit 1
endif
	$(call need_file,$@,$(REVISION1_DB),revision 1 database)
	$(call need_file,$@,$(REVISION1_TABLE),ECO table)
	CHECK_DB=$(REVISION1_DB) CHECK_LEFS=$(TILE_DIR)/views/$(TILE).lef SCAN_STITCHED=1 \
	  CHECK_CROSSINGS=$(TILE_DIR)/pdn_crossings.csv CHECK_PIN_ORDER=$(TOP_DIR)/pin_order.csv \
	  CHECK_SOUTH_PINS=$(TOP_SOUTH_PINS) CHECK_ECO_TABLE=$(REVISION1_TABLE) $(ROUTER_RUN) scripts/check_floorplan.tcl

revision1-slvt:
	$(call need_file,$@,$(REVISION1_DB),revision 1 database)
	$(call need_file,$@,$(REVISION1_TABLE),ECO table)
	CHECK_DB=$(REVISION1_DB) CHECK_LEFS=$(TILE_DIR)/views/$(TILE).lef CHECK_ECO_TABLE=$(REVISION1_TABLE) \
	  $(ROUTER_RUN) scripts/slvt_share.tcl

# The table's spares are excused from the ties and checked against its rows instead.
revision1-spare-report: SPARE_DIR = $(REVISION1_CHECKS)/spares
revision1-spare-report: export SPARE_ECO_TABLE = $(REVISION1_TABLE)
revision1-spare-report:
	$(call need_file,$@,$(REVISION1_TABLE),ECO table)
	$(call spare_report,$@,top,$(REVISION1_DB),$(TOP_DIR)/spares.csv,30,35)
	@grep -h ' spares in use (' $(SPARE_DIR)/mpic_top.log

# ------------------------------------------------------------------
# The block's own drop, with the power of revision 1's sign-off run
# ------------------------------------------------------------------

REVISION1_IR_POWER ?= $(BUILD)/signoff/mpic_top_rev1/power/instances.tsv
REVISION1_IR_TILE_REPORT ?= $(BUILD)/signoff/mpic_tile/report.json

revision1-top-ir:
	IR_DEF=$(REVISION1_DIR)/final.def IR_TILE_LEF=$(TILE_DIR)/views/$(TILE).lef \
	  IR_POWER=$(REVISION1_IR_POWER) IR_TILE_REPORT=$(REVISION1_IR_TILE_REPORT) \
	  IR_SOURCES=signoff/mpic_top.power.toml IR_CROSSINGS=$(TILE_DIR)/pdn_crossings.csv IR_OUT=$(REVISION1_DIR)/ir \
	  IR_LIMIT_PCT=1.0 IR_VOLTS=0.7 openroad -no_splash -threads $(THREADS) -exit scripts/top_ir.tcl
