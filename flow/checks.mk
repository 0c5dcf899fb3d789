# Scan shift and reset simulations, spare reports, tile places and port-register skew
# Included last by the Makefile, after tools/tools.mk and the flows' rules.

CHECKS_DIR := $(BUILD)/checks$(GRADE_SUFFIX)
CHECK_THREADS := 2
comma := ,

.PHONY: scan-sim-tile scan-sim-top reset-sim

# Cell models in every threshold flavour, made from the kit's single set
CELL_MODEL_KIT = $(shell echo 'source flow/common/platform.tcl; puts $$platform_dir' | tclsh)/verilog/stdcell
CELL_MODELS := $(CHECKS_DIR)/cells/asap7_cells.v

$(CELL_MODELS): scripts/cell_models.py flow/common/platform.tcl
	python3 scripts/cell_models.py --kit $(CELL_MODEL_KIT) -o $@

# ------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------

# The checks take the netlists that the flows wrote last and never start a
# flow themselves, so a missing netlist fails them. Any of the inputs can be
# given on the command line, such as a damaged copy of a netlist.
SCAN_TILE_NETLIST ?= $(TILE_DIR)/final.v
SCAN_TILE_CHAINS ?= $(TILE_DIR)/scan_chains.txt
SCAN_TOP_CHAINS ?= $(TOP_DIR)/scan_chains.txt
SCAN_TOP_SERIES := tests/scan/top_series.txt
SCAN_BENCH := tests/scan/scan_shift.sv
SCAN_TRACE := python3 scripts/scan_trace.py

# No chain may end on the first stage of a synchronizer
SCAN_LAST_NOT := \.u_\w+_sync\.stage1

# The top's netlist: its final netlist, or else the newest stage database,
# which is written out as a netlist here. Chains 16 to 19 exist only from
# placement on.
SCAN_TOP_STAGES := final 5_route 4_cts 3_place
scan_top_sources = $(wildcard $(TOP_DIR)/final.v $(foreach stage,$(SCAN_TOP_STAGES),$(TOP_DIR)/$(stage).odb))
ifeq ($(origin SCAN_TOP_NETLIST),undefined)
SCAN_TOP_NETLIST := $(if $(scan_top_sources),$(firstword $(shell ls -t $(scan_top_sources))))
endif
scan_top_simulated = $(if $(filter %.odb,$(SCAN_TOP_NETLIST)),$(SCAN_TOP_DIR)/netlist.v,$(SCAN_TOP_NETLIST))

SCAN_TILE_DIR := $(CHECKS_DIR)/scan_tile
SCAN_TOP_DIR := $(CHECKS_DIR)/scan_top

# Check that an input of a check exists: $(1) check, $(2) file, $(3) what it is
define need_file
	@test -n "$(2)" -a -f "$(2)" || { echo "$(1): FAIL, $(3) '$(2)' is missing"; exit 1; }
endef

# Trace the chains, then shift through them, and judge both
# $(1) check, $(2) folder, $(3) netlists, $(4) tracer options, $(5) bench top, $(6) bench file
define scan_sim
	@start=$$(date +%s); \
	rm -f $(2)/scan_expect_pkg.sv; \
	$(SCAN_TRACE) $(3) $(4) --report $(2)/trace.rpt --package $(2)/scan_expect_pkg.sv > $(2)/trace.log 2>&1; \
	trace=$$?; \
	grep -v '^ *through ' $(2)/trace.log; \
	shift=1; \
	if [ -f $(2)/scan_expect_pkg.sv ]; then \
	  $(call sim_run,$(5),$(CHECK_THREADS)) $(SIM_NETLIST_FLAGS) $(CELL_MODELS) $(3) $(2)/scan_expect_pkg.sv \
	    $(SCAN_BENCH) $(6) > $(2)/sim.log 2>&1 && grep -q '^SCAN SHIFT PASS' $(2)/sim.log && shift=0; \
	  grep -E '^chain|^ +first wrong|^SCAN SHIFT' $(2)/sim.log || tail -n 20 $(2)/sim.log; \
	fi; \
	verdict=PASS; \
	[ $$trace -eq 0 ] && trace=pass || { trace=FAIL; verdict=FAIL; }; \
	[ $$shift -eq 0 ] && shift=pass || { shift=FAIL; verdict=FAIL; }; \
	echo "$(1): $$verdict (chain trace $$trace, shift simulation $$shift) in $$(( $$(date +%s) - start )) s"; \
	[ $$verdict = PASS ]
endef

scan-sim-tile: $(CELL_MODELS)
	@mkdir -p $(SCAN_TILE_DIR)
	$(call need_file,$@,$(SCAN_TILE_NETLIST),tile netlist)
	$(call need_file,$@,$(SCAN_TILE_CHAINS),tile chain list)
	$(call scan_sim,$@,$(SCAN_TILE_DIR),$(SCAN_TILE_NETLIST),--top mpic_tile --clocks clk_core \
	  --chains mpic_tile=$(SCAN_TILE_CHAINS) --last-not '$(SCAN_LAST_NOT)',mpic_tile_scan_tb,tests/scan/mpic_tile_scan_tb.sv)

scan-sim-top: $(CELL_MODELS)
	@mkdir -p $(SCAN_TOP_DIR)
	$(call need_file,$@,$(SCAN_TOP_NETLIST),top netlist or stage database)
	$(call need_file,$@,$(SCAN_TOP_CHAINS),top chain list)
	$(call need_file,$@,$(SCAN_TILE_NETLIST),tile netlist)
	$(call need_file,$@,$(SCAN_TILE_CHAINS),tile chain list)
	@echo "$@: top netlist from $(SCAN_TOP_NETLIST), tiles from $(SCAN_TILE_NETLIST)"
	@case "$(SCAN_TOP_NETLIST)" in *.odb) \
	  NETLIST_DB=$(SCAN_TOP_NETLIST) NETLIST_OUT=$(SCAN_TOP_DIR)/netlist.v \
	    $(ROUTER) $(call router_flags,$(CHECK_THREADS)) scripts/write_netlist.tcl > $(SCAN_TOP_DIR)/netlist.log 2>&1 \
	  || { tail -n 20 $(SCAN_TOP_DIR)/netlist.log; echo "$@: FAIL, no netlist from $(SCAN_TOP_NETLIST)"; exit 1; } ;; \
	esac
	$(call scan_sim,$@,$(SCAN_TOP_DIR),$(scan_top_simulated) $(SCAN_TILE_NETLIST),--top mpic_top --clocks clk_core$(comma)pclk \
	  --chains mpic_top=$(SCAN_TOP_CHAINS) --chains mpic_tile=$(SCAN_TILE_CHAINS) --series $(SCAN_TOP_SERIES) \
	  --last-not '$(SCAN_LAST_NOT)',mpic_top_scan_tb,tests/scan/mpic_top_scan_tb.sv)

# ------------------------------------------------------------------
# Four-state reset simulation of the RTL
# ------------------------------------------------------------------

RESET_DIR := $(CHECKS_DIR)/reset

# The RTL folder. A scratch copy with a fault can stand in for rtl/.
RESET_RTL ?= rtl
reset_files = $(patsubst rtl/%,$(RESET_RTL)/%,$(1))

# $(1) level, $(2) RTL files, $(3) bench top, $(4) bench file
define reset_run
	( start=$$(date +%s); \
	  $(call sim_run,$(3),$(CHECK_THREADS)) $(CELL_MODELS) $(2) $(4) > $(RESET_DIR)/$(1).log 2>&1; \
	  status=$$?; \
	  grep -E ' ns: |^clk_core cycles|^RESET X' $(RESET_DIR)/$(1).log || tail -n 20 $(RESET_DIR)/$(1).log; \
	  verdict=FAIL; \
	  [ $$status -eq 0 ] && grep -q '^RESET X PASS' $(RESET_DIR)/$(1).log && verdict=PASS; \
	  echo "reset-sim $(1): $$verdict in $$(( $$(date +%s) - start )) s"; \
	  [ $$verdict = PASS ] )
endef

reset-sim: $(CELL_MODELS)
	@mkdir -p $(RESET_DIR)
	@status=0; \
	$(call reset_run,mpic_tile,$(call reset_files,$(TILE_FILES)),mpic_tile_reset_tb,tests/reset/mpic_tile_reset_tb.sv) || status=1; \
	$(call reset_run,mpic_top,$(call reset_files,$(TOP_FILES)),mpic_top_reset_tb,tests/reset/mpic_top_reset_tb.sv) || status=1; \
	[ $$status -eq 0 ] && echo "reset-sim: PASS" || echo "reset-sim: FAIL"; \
	exit $$status

# ------------------------------------------------------------------
# Spare cells of each level's final database
# ------------------------------------------------------------------

# Like the simulations, the reports read what the flows wrote last and never
# start a flow. A damaged copy of a database can be given on the command line.
SPARE_DIR := $(CHECKS_DIR)/spares
SPARE_TILE_DB ?= $(TILE_DIR)/final.odb
SPARE_TOP_DB ?= $(TOP_DIR)/final.odb

.PHONY: spare-report-tile spare-report-top

# $(1) check, $(2) level, $(3) database, $(4) list of places, $(5) limit in um, $(6) groups
define spare_report
	@mkdir -p $(SPARE_DIR)
	$(call need_file,$(1),$(3),$(2) database)
	$(call need_file,$(1),$(4),$(2) spare list)
	@SPARE_DB=$(3) SPARE_PLACES=$(4) SPARE_LEVEL=$(2) SPARE_LIMIT_UM=$(5) SPARE_GROUPS=$(6) \
	  SPARE_OUT=$(SPARE_DIR)/mpic_$(2).rpt $(ROUTER_RUN) scripts/spare_report.tcl > $(SPARE_DIR)/mpic_$(2).log 2>&1; \
	status=$$?; \
	grep -E '^(FAIL|largest|SPARES)' $(SPARE_DIR)/mpic_$(2).log || tail -n 20 $(SPARE_DIR)/mpic_$(2).log; \
	grep -q '^SPARES mpic_$(2) PASS' $(SPARE_DIR)/mpic_$(2).log && [ $$status -eq 0 ] || { echo "$(1): FAIL"; exit 1; }
endef

# The limits of distance are the specification's, 20 um in the tile and 30 um in the strip.
spare-report-tile:
	$(call spare_report,$@,tile,$(SPARE_TILE_DB),$(TILE_DIR)/spares.csv,20,16)

spare-report-top:
	$(call spare_report,$@,top,$(SPARE_TOP_DB),$(TOP_DIR)/spares.csv,30,35)

# Every tile cell but the spares and fill stands where release 1.1's tile (run G05) has it.
# The digest is compare_places.py's over that tile's final DEF, fill left out.
TILE_RELEASE_PLACES := 4f55ddd9d8e522aab5cca26792fcf5c96f0b42622dc7a30e6f4bfd357c55a0e2
TILE_PLACES_DEF ?= $(TILE_DIR)/final.def

.PHONY: tile-places
tile-places:
	$(call need_file,$@,$(TILE_PLACES_DEF),tile DEF)
	python3 scripts/compare_places.py $(TILE_PLACES_DEF) --expect-digest $(TILE_RELEASE_PLACES) \
	  --skip-name 'spare_*' --skip-master 'FILLER*' --label "mpic_tile against release 1.1"

# ------------------------------------------------------------------
# Port-register skew of clk_core, flat with the sixteen tiles
# ------------------------------------------------------------------

# Every register on a path from or to a clk_core port must stand within 5% of the period of
# those registers' mean clock arrival, at SS and at FF. The period is the constraints', checked
# against the grade's. The tile's parasitics are those that flat-timing extracts, and
# PORT_SKEW_LIMIT_PS can stand in for the limit (make port-skew PORT_SKEW_LIMIT_PS=1).
PORT_SKEW_DIR := $(CHECKS_DIR)/port_skew
PORT_SKEW_TOP_DIR ?= $(TOP_DIR)
PORT_SKEW_TILE_DIR ?= $(TOP_TILE_DIR)
PORT_SKEW_TILE_SPEF ?= $(TOP_FLAT_DIR)/mpic_tile.spef
PORT_SKEW_LIMIT_PS ?=
PORT_SKEW_ENV = SKEW_TOP_BUILD=$(PORT_SKEW_TOP_DIR) SKEW_TILE_BUILD=$(PORT_SKEW_TILE_DIR) SKEW_TILE_SPEF=$(PORT_SKEW_TILE_SPEF) \
  SKEW_SDC=$(TOP_FUNC_SDC) SKEW_PERIOD_PS=$(call grade_setting,grade_period_ps) SKEW_LIMIT_PS=$(PORT_SKEW_LIMIT_PS) \
  SKEW_OUT=$(PORT_SKEW_DIR)

# Inputs count by their content, not their dates: first each level's final database writes its
# netlist, its parasitics and the tile's abstract again into sources/, and every corner then holds
# its inputs against them. The script names its own missing inputs, so every corner ends on one
# verdict line.
.PHONY: port-skew
port-skew:
	@rm -rf $(PORT_SKEW_DIR)/sources
	@mkdir -p $(PORT_SKEW_DIR)/sources
	@for level in tile top; do \
	  SKEW_LEVEL=$$level $(PORT_SKEW_ENV) $(ROUTER_RUN) scripts/port_skew.tcl > $(PORT_SKEW_DIR)/sources/$$level.log 2>&1; \
	done; \
	status=0; \
	for corner in ss ff; do \
	  log=$(PORT_SKEW_DIR)/port_skew_$$corner.log; \
	  SKEW_CORNER=$$corner $(PORT_SKEW_ENV) $(ROUTER_RUN) scripts/port_skew.tcl > $$log 2>&1; result=$$?; \
	  grep -h '^PORT SKEW ' $$log || { tail -n 20 $$log; echo "PORT SKEW FAIL $$corner: no verdict (exit $$result), see $$log"; }; \
	  [ $$result -eq 0 ] && grep -q '^PORT SKEW PASS' $$log || status=1; \
	done; \
	[ $$status -eq 0 ] || echo "$@: FAIL, see $(PORT_SKEW_DIR)"; \
	exit $$status
