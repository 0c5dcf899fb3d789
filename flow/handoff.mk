# Hand-off views of the tile and the block, from the final runs
# Included by the Makefile after flow/checks.mk.

# Like the checks, the hand-off takes what the flows wrote last and never starts
# a flow: a view that is missing, or older than its level's final database,
# fails it.
# A grade other than the default hands off into folders named with its suffix.
HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(HANDOFF)/logs$(patsubst $(TOP)%,%,$(TOP_NAME))
HANDOFF_TILE := $(HANDOFF)/mpic_tile$(GRADE_SUFFIX)
HANDOFF_TOP := $(HANDOFF)/$(TOP_NAME)
HANDOFF_CORNERS := ss tt ff
HANDOFF_SHIFT_CORNERS := ss ff
STANDALONE_SDC ?= scripts/standalone_sdc.tcl

.PHONY: handoff handoff-tile handoff-top handoff-tile-views handoff-top-views handoff-tile-sdc handoff-top-sdc \
  handoff-tile-arcs handoff-top-arcs

handoff: handoff-tile handoff-top

# The grade's constraints of a level and mode; $(1) level, $(2) mode
level_sdc = $(if $(filter mpic_top,$(1)),$(if $(filter func,$(2)),$(TOP_FUNC_SDC),$(TOP_SHIFT_SDC)),$(if $(filter func,$(2)),$(TILE_FUNC_SDC),$(TILE_SHIFT_SDC)))

# A build other than the default gives its name (from its settings file), its clk_core period,
# the delay depth of its sources and the command of its level's hand-off in the MANIFEST and
# README of both levels, and the top its register bank.
ifneq ($(GRADE_SUFFIX),)
HANDOFF_PERIOD_PS := $(call grade_setting,grade_period_ps)
HANDOFF_DELAY_DEPTH = $(shell sed -n 's/^ *localparam int DELAY_DEPTH = \([0-9]*\);.*/\1/p' $(filter %/mpic_pkg.sv,$(TILE_FILES)))
handoff_grade_options = --note "build: $(call grade_setting,grade_name), clk_core period $(HANDOFF_PERIOD_PS) ps in functional mode" \
  --note "delay depth: D = $(HANDOFF_DELAY_DEPTH), a latency of $$(( $(HANDOFF_DELAY_DEPTH) + 2 )) cycles from the FFE's samples to the MLSE's" \
  --make "make GRADE=$(GRADE) $(1)"
endif
ifeq ($(TOP_SOURCES),revision1)
HANDOFF_BANK_NOTE = --note "register bank: revision 1 with the crossings' reset mend, synthesized and laid out with the block from the patched RTL ($(REV1_RTL_PATCH) and $(CROSSING_RTL_PATCH))"
else ifneq ($(GRADE_SUFFIX),)
HANDOFF_BANK_NOTE := --note "register bank: release 1.2's"
endif

# Hand-off SDC of a level from the grade's constraints, one run a mode and corner
# $(1) level, $(2) its own settings, $(3) functional and $(4) shift constraints
handoff_sdc = @for mode in func shift; do for corner in $(HANDOFF_CORNERS); do \
  log=$(HANDOFF_LOGS)/$(1).$$mode.$$corner.sdc.log; echo "$(1) $$mode $$corner sdc: $$log"; \
  constraints=$(3); [ $$mode = func ] || constraints=$(4); \
  SDC_LEVEL=$(1) $(2) SDC_MODE=$$mode SDC_CORNER=$$corner SDC_CONSTRAINTS=$$constraints SDC_OUT_DIR=$(if $(filter mpic_top,$(1)),$(HANDOFF_TOP),$(HANDOFF_TILE)) \
  GRADE_SETTINGS=$(GRADE_SETTINGS) ROUTER_HOOKS=$(ROUTER_HOOKS) \
  $(ROUTER_RUN) $(STANDALONE_SDC) > $$log 2>&1 || { tail -n 5 $$log; echo "$@: FAIL, $(1) $$mode $$corner"; exit 1; }; \
  done; done

# A level's Liberty model against flat timing, 5 ps an arc, one session a corner; $(1) level,
# $(2) mode, $(3) corners, $(4) its own settings
handoff_arcs = @for corner in $(3); do \
  log=$(HANDOFF_LOGS)/arcs_$(if $(filter mpic_top,$(1)),,$(1)_)$(if $(filter func,$(2)),,$(2)_)$$corner.log; \
  echo "$(1) $(2) model against flat timing at $$corner: $$log"; \
  ARCS_LEVEL=$(1) ARCS_MODE=$(2) ARCS_CORNER=$$corner $(4) ARCS_OUT=$(HANDOFF_LOGS) ROUTER_HOOKS=$(ROUTER_HOOKS) \
  ARCS_SDC=$(call level_sdc,$(1),$(2)) GRADE_SETTINGS=$(GRADE_SETTINGS) \
  $(ROUTER_RUN) scripts/compare_arcs.tcl > $$log 2>&1 || { tail -n 60 $$log; echo "$@: FAIL, $(1) $(2) at $$corner"; exit 1; }; \
  grep '^ARCS ' $$log || exit 1; \
  done

# ------------------------------------------------------------------
# mpic_tile
# ------------------------------------------------------------------

# One extraction serves every corner. The tile's is the one made for the
# block's flat timing.
HANDOFF_TILE_SPEF := $(TOP_FLAT_DIR)/mpic_tile.spef
HANDOFF_TILE_VIEWS := mpic_tile.gds=$(TILE_DIR)/final.gds mpic_tile.lef=$(TILE_DIR)/views/mpic_tile.lef \
  mpic_tile.v=$(TILE_DIR)/final.v mpic_tile.spares.csv=$(TILE_DIR)/spares.csv \
  $(foreach corner,$(HANDOFF_CORNERS),mpic_tile_$(corner).lib=$(TILE_DIR)/views/mpic_tile_$(corner).lib) \
  $(foreach corner,$(HANDOFF_SHIFT_CORNERS),mpic_tile_shift_$(corner).lib=$(TILE_DIR)/views/mpic_tile_shift_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),mpic_tile_$(corner).spef=$(HANDOFF_TILE_SPEF))

# A level's spare list goes out only once its spare report passes
handoff-tile-views: spare-report-tile
	@mkdir -p $(HANDOFF_LOGS)
	$(call need_file,$@,$(HANDOFF_TILE_SPEF),tile parasitics of the flat timing)
	python3 scripts/handoff.py gather --level mpic_tile --out $(HANDOFF_TILE) --database $(TILE_DIR)/final.odb \
	  --stage-input mpic_tile.spares.csv=$(TILE_DIR)/6_route.odb $(HANDOFF_TILE_VIEWS)
	python3 scripts/supply_pins.py --lef $(HANDOFF_TILE)/mpic_tile.lef --macro mpic_tile --def $(TILE_DIR)/final.def --layer M5
	$(call run_step,READ_LEFS=$(HANDOFF_TILE)/mpic_tile.lef openroad -no_splash -exit scripts/read_abstracts.tcl,$(HANDOFF_LOGS)/mpic_tile_lef.log,tile abstract read,$(HANDOFF_LOGS))
	@grep '^read_abstracts:' $(HANDOFF_LOGS)/mpic_tile_lef.log

handoff-tile-sdc: handoff-tile-views
	$(call need_file,$@,$(STANDALONE_SDC),stand-alone SDC script)
	$(call handoff_sdc,mpic_tile,SDC_BUILD=$(TILE_DIR) SDC_SPEF=$(HANDOFF_TILE_SPEF),$(TILE_FUNC_SDC),$(TILE_SHIFT_SDC))

# The tile's shift views against the routed tile with the parasitics handed off
handoff-tile-arcs: handoff-tile-views
	$(call handoff_arcs,mpic_tile,shift,$(HANDOFF_SHIFT_CORNERS),ARCS_VIEWS=$(TILE_DIR)/views \
	  ARCS_TILE_BUILD=$(TILE_DIR) ARCS_TILE_SPEF=$(HANDOFF_TILE_SPEF))

handoff-tile: handoff-tile-sdc handoff-tile-arcs
	python3 scripts/handoff.py manifest --level mpic_tile --out $(HANDOFF_TILE) --database $(TILE_DIR)/final.odb \
	  $(call handoff_grade_options,handoff-tile) $(HANDOFF_TILE_VIEWS) 'mpic_tile.*.sdc=$(STANDALONE_SDC)'

# ------------------------------------------------------------------
# mpic_top
# ------------------------------------------------------------------

# The block's Liberty comes at SS and FF, and at TT where the flow wrote one, and in shift at SS
# and FF.
HANDOFF_TOP_LIB_CORNERS := ss ff $(if $(wildcard $(TOP_DIR)/views/mpic_top_tt.lib),tt)
HANDOFF_TOP_VIEWS := mpic_top.gds=$(TOP_DIR)/final.gds mpic_top.lef=$(TOP_DIR)/views/mpic_top.lef \
  mpic_top.v=$(TOP_DIR)/final.v mpic_top.spares.csv=$(TOP_DIR)/spares.csv \
  $(foreach corner,$(HANDOFF_TOP_LIB_CORNERS),mpic_top_$(corner).lib=$(TOP_DIR)/views/mpic_top_$(corner).lib) \
  $(foreach corner,$(HANDOFF_SHIFT_CORNERS),mpic_top_shift_$(corner).lib=$(TOP_DIR)/views/mpic_top_shift_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),mpic_top_$(corner).spef=$(TOP_DIR)/final.spef)
HANDOFF_PIN_ORDER := $(TOP_DIR)/pin_order.csv
HANDOFF_DEFAULT_PIN_ORDER := $(BUILD)/mpic_top/pin_order.csv
HANDOFF_DEFAULT_SOUTH_PINS := $(shell echo 'source flow/grades/1062.tcl; puts $$top_south_pins' | tclsh)

# The M1 and M2 rails of the band's bottom row and the strip's top row lie on the outline, as the
# cells' own rails do, and reach half their width past it.
TOP_RAIL_OVERHANG := 0.009

# The pin-order file goes out only once every block pin of the routed
# database matches it, with the block's other floorplan checks. Every build
# keeps the product's pins by name, edge, layer and order. A build that holds
# to the product's south-pin file shares its whole pin order, so its file must
# equal the default's; a build with its own outline has its south pins at the
# x of its own south-pin file.
handoff-top-views: spare-report-top
	@mkdir -p $(HANDOFF_LOGS)
ifneq ($(TOP_NAME),$(TOP))
	$(call need_file,$@,$(HANDOFF_PIN_ORDER),pin-order file)
	$(call need_file,$@,$(HANDOFF_DEFAULT_PIN_ORDER),pin-order file of the 1.0625 GHz grade)
	$(call need_file,$@,$(TOP_SOUTH_PINS),south-pin file)
	python3 scripts/handoff.py pin-order $(HANDOFF_PIN_ORDER) --reference $(HANDOFF_DEFAULT_PIN_ORDER) \
	  --south-pins $(TOP_SOUTH_PINS) $(if $(filter $(HANDOFF_DEFAULT_SOUTH_PINS),$(TOP_SOUTH_PINS)),--identical)
endif
	python3 scripts/handoff.py gather --level mpic_top --out $(HANDOFF_TOP) --database $(TOP_DIR)/final.odb \
	  --built-on $(TILE_DIR)/final.odb --stage-input mpic_top.spares.csv=$(TOP_DIR)/5_2_eco.odb $(HANDOFF_TOP_VIEWS)
	python3 scripts/supply_pins.py --lef $(HANDOFF_TOP)/mpic_top.lef --macro mpic_top --def $(TOP_DIR)/final.def --layer M7 \
	  --rail-overhang $(TOP_RAIL_OVERHANG)
	$(call run_step,READ_LEFS=$(HANDOFF_TOP)/mpic_top.lef openroad -no_splash -exit scripts/read_abstracts.tcl,$(HANDOFF_LOGS)/mpic_top_lef.log,top abstract read,$(HANDOFF_LOGS))
	@grep '^read_abstracts:' $(HANDOFF_LOGS)/mpic_top_lef.log
	$(call need_file,$@,$(HANDOFF_PIN_ORDER),pin-order file)
	$(call need_file,$@,$(TILE_DIR)/pdn_crossings.csv,tile crossing list)
	$(call run_step,CHECK_DB=$(TOP_DIR)/final.odb SCAN_STITCHED=1 CHECK_CROSSINGS=$(TILE_DIR)/pdn_crossings.csv \
	  CHECK_PIN_ORDER=$(HANDOFF_PIN_ORDER) CHECK_SOUTH_PINS=$(TOP_SOUTH_PINS) $(ROUTER_RUN) scripts/check_floorplan.tcl,$(HANDOFF_LOGS)/mpic_top_floorplan.log,top pin order,$(HANDOFF_LOGS))
	@grep -E '^FAIL|^FLOORPLAN|pins/order' $(HANDOFF_LOGS)/mpic_top_floorplan.log
	cp $(HANDOFF_PIN_ORDER) $(HANDOFF_TOP)/mpic_top.pin_order.csv

handoff-top-sdc: handoff-top-views
	$(call need_file,$@,$(STANDALONE_SDC),stand-alone SDC script)
	$(call handoff_sdc,mpic_top,SDC_BUILD=$(TOP_DIR) SDC_TILE_VIEWS=$(TOP_TILE_VIEWS),$(TOP_FUNC_SDC),$(TOP_SHIFT_SDC))

# The block's models against flat timing of the block with its sixteen tiles, in both modes
HANDOFF_TOP_ARCS_ENV := ARCS_VIEWS=$(TOP_DIR)/views ARCS_TOP_BUILD=$(TOP_DIR) ARCS_TILE_BUILD=$(TILE_DIR) \
  ARCS_TILE_SPEF=$(HANDOFF_TILE_SPEF)
handoff-top-arcs: handoff-top-views
	$(call handoff_arcs,mpic_top,func,$(HANDOFF_TOP_LIB_CORNERS),$(HANDOFF_TOP_ARCS_ENV))
	$(call handoff_arcs,mpic_top,shift,$(HANDOFF_SHIFT_CORNERS),$(HANDOFF_TOP_ARCS_ENV))

handoff-top: handoff-top-sdc handoff-top-arcs
	python3 scripts/handoff.py manifest --level mpic_top --out $(HANDOFF_TOP) --database $(TOP_DIR)/final.odb \
	  $(call handoff_grade_options,handoff-top) $(HANDOFF_BANK_NOTE) $(HANDOFF_TOP_VIEWS) mpic_top.pin_order.csv=$(HANDOFF_PIN_ORDER) \
	  'mpic_top.*.sdc=$(STANDALONE_SDC)'
