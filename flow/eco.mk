# Metal-only changes on the routed top: register bank revision 1, and a trial table
# The Makefile no longer includes this file, because revision 1's block is now laid out from its
# sources. Its rules made revision 1 in metal on release 1.2's block up to release 1.6 and run
# at that release's commit, 4a7473b, where the Makefile includes them after the top's rules.

ECO_STAGE_FILES := flow/top/metal_eco.tcl flow/top/eco_wires.py $(TOP_SETUP) flow/top/report.tcl

# The stage takes the base's final database and never starts the base's flow itself when it is
# asked for alone; make signoff builds the base first.
# $(1) folder, $(2) table, $(3) base folder
define metal_eco_stage
	@mkdir -p $(1)
	@for file in final.odb final.def; do \
	  test -f $(3)/$$file || { echo "metal eco: FAIL, $(3)/$$file is missing"; exit 1; }; \
	done
	$(call run_step,$(call metal_eco_env,$(1),$(2)) METAL_ECO_STEP=connect METAL_ECO_START=$(3)/final.odb \
	  $(ROUTER_RUN) flow/top/metal_eco.tcl,$(1)/eco_connect.log,eco connect,$(1))
	python3 flow/top/eco_wires.py trim $(1)/eco.connected.def $(1)/eco.changes $(1)/eco.trimmed.def \
	  --report $(1)/eco.trim.rpt
	$(call run_step,$(call metal_eco_env,$(1),$(2)) METAL_ECO_STEP=route METAL_ECO_TRIMMED=$(1)/eco.trimmed.def \
	  $(ROUTER_RUN) flow/top/metal_eco.tcl,$(1)/eco_route.log,eco branch route,$(1))
	python3 flow/top/eco_wires.py splice $(1)/eco.trimmed.def $(1)/eco.routed.def $(1)/eco.route_nets \
	  $(1)/final.def --report $(1)/eco.splice.rpt --drc $(1)/eco.route_drc.rpt
	@cat $(1)/eco.splice.rpt
	@cmp -s <(sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $(3)/final.def) <(sed -n '/^COMPONENTS/,/^END COMPONENTS/p' $(1)/final.def) \
	  || { echo "metal eco: FAIL, a cell or fill cell differs from $(3)/final.def"; exit 1; }
	$(call run_step,$(call metal_eco_env,$(1),$(2)) METAL_ECO_STEP=finish METAL_ECO_SPLICED=$(1)/final.def \
	  $(ROUTER_RUN) flow/top/metal_eco.tcl,$(1)/eco_finish.log,eco finish,$(1))
	mv $(1)/eco.odb $(1)/final.odb
	mv $(1)/eco.v $(1)/final.v
	mv $(1)/eco.spef $(1)/final.spef
endef
metal_eco_env = TOP_BUILD=$(1) TOP_TILE_BUILD=$(TOP_TILE_DIR) TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) TOP_THREADS=$(THREADS) \
  ROUTER_HOOKS=$(TOP_ROUTER_HOOKS) METAL_ECO_TABLE=$(2) METAL_ECO_RESULT=$(1)/eco

# GDS of a changed block: $(1) folder
define metal_eco_gds
	$(call run_step,klayout -zz -r flow/common/gds_merge.py -rd lyt=$(call platform_setting,klayout_tech) \
	  -rd lefs="$(call platform_setting,tech_lef) $(call platform_setting,cell_lefs) $(abspath $(TOP_TILE_VIEWS)/mpic_tile.lef)" \
	  -rd cells="$(call platform_setting,cell_gds) $(abspath $(TOP_TILE_GDS))" \
	  -rd def=$(1)/final.def -rd out=$(1)/final.gds,$(1)/gds.log,eco gds merge,$(1))
endef

# ------------------------------------------------------------------
# Register bank revision 1
# ------------------------------------------------------------------

REV1_TABLE := eco/revision1.csv
REV1_FILES = $(patsubst rtl/%,$(REV1_SRC)/rtl/%,$(TOP_FILES))

.PHONY: revision1-synth revision1-layout revision1-final
revision1-synth: $(REV1_DIR)/synth.v
revision1-layout: $(REV1_DIR)/final.odb
revision1-final: $(REV1_DIR)/final.gds

# The patched RTL through the block's own synthesis, as the sign-off's reference for equivalence
$(REV1_DIR)/synth.v: $(REV1_DESIGN) $(call signature,revision1-synth,$(TOP_FUNC_SDC) $(SYNTH_SCRIPT) \
                     flow/common/platform.tcl tools/tools.mk) $(TOP_TILE_SS_LIB)
	$(call run_step,SYNTH_TOP=$(TOP) SYNTH_FILES="$(REV1_FILES)" SYNTH_SDC=$(TOP_FUNC_SDC) \
	  SYNTH_BLACKBOXES=mpic_tile SYNTH_EXTRA_LIBS=$(TOP_TILE_EARLY_VIEWS)/mpic_tile_ss.lib \
	  SYNTH_OUT=$@ SYNTH_STAGES=$(REV1_DIR)/synth_stages SYNTH_STAT=$(REV1_DIR)/synth.stat \
	  SYNTH_EFFORT="$(TOP_SYNTH_EFFORT)" THREADS=$(THREADS) $(SYNTH_RUN),$(REV1_DIR)/synth.log,revision 1 synthesis,$(REV1_DIR))

# The change on 1.2's routed block: the table's connections, its new branches routed on M2 to M4
# with every other wire held, and the result read back, extracted and timed
$(REV1_DIR)/final.odb: $(TOP_DIR)/final.odb $(TOP_DIR)/final.def $(TOP_TILE_TIMING) \
                       $(call signature,revision1-layout,$(REV1_TABLE) $(ECO_STAGE_FILES))
	$(call metal_eco_stage,$(REV1_DIR),$(REV1_TABLE),$(TOP_DIR))
	@cat $(REV1_DIR)/eco.timing.rpt

$(REV1_DIR)/final.def $(REV1_DIR)/final.v $(REV1_DIR)/final.spef: $(REV1_DIR)/final.odb

$(REV1_DIR)/final.gds: $(REV1_DIR)/final.odb $(TOP_TILE_GDS) $(TOP_TILE_VIEWS)/mpic_tile.lef \
                       $(call signature,revision1-gds,flow/common/gds_merge.py flow/common/platform.tcl)
	$(call metal_eco_gds,$(REV1_DIR))

# Masks that the change needs: the layers on which revision 1's GDS differs from 1.2's. The
# change may touch VIA12 to M4 alone; the check fails on any other layer or on a cell below the top.
REV1_MASK_LAYERS := V1 M2 V2 M3 V3 M4
KIT_LAYER_PROPERTIES = $(dir $(call platform_setting,klayout_tech))asap7.lyp

.PHONY: revision1-masks
revision1-masks: $(REV1_DIR)/masks.rpt
$(REV1_DIR)/masks.rpt: $(REV1_DIR)/final.gds $(TOP_DIR)/final.gds scripts/mask_diff.py
	python3 scripts/mask_diff.py $(TOP_DIR)/final.gds $(REV1_DIR)/final.gds --layers $(KIT_LAYER_PROPERTIES) \
	  --allowed "$(REV1_MASK_LAYERS)" --out $@.new --picture $(REV1_DIR)/change.png
	mv $@.new $@
	@grep -E '^(changed|unchanged):' $@

# The README's picture of the change, doc/revision1_change.png: the shapes that differ from 1.2's
# GDS, M2 blue, M3 green, M4 red and vias black, over the outlines of the logic cells around them
.PHONY: revision1-picture
revision1-picture: $(REV1_DIR)/masks.rpt
	cp $(REV1_DIR)/change.png doc/revision1_change.png

# ------------------------------------------------------------------
# Trial table on a scratch copy, no part of the sign-off
# ------------------------------------------------------------------

# An inverter pair into one net and a spare flop's clock joined to a clock leaf, judged by the
# frozen check with M5 to M7 held
METAL_TRIAL_DIR := $(BUILD)/metal_trial
METAL_TRIAL_TABLE ?= eco/metal_trial.csv
METAL_TRIAL_SIGNOFF ?= $(METAL_TRIAL_DIR)/signoff

.PHONY: top-metal-trial
top-metal-trial:
	$(call metal_eco_stage,$(METAL_TRIAL_DIR),$(METAL_TRIAL_TABLE),$(TOP_DIR))
	$(call metal_eco_gds,$(METAL_TRIAL_DIR))
	$(SIGNOFF) run signoff/mpic_top.metal_trial.toml --only frozen --out $(METAL_TRIAL_SIGNOFF) \
	  -D trial=$(METAL_TRIAL_DIR) -D base=$(TOP_DIR) -D tile=$(TOP_TILE_DIR)

# ------------------------------------------------------------------
# Revision 1's views and hand-off
# ------------------------------------------------------------------

REV1_ROUTER_ENV = TOP_BUILD=$(REV1_DIR) TOP_TILE_BUILD=$(TOP_TILE_DIR) TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) TOP_THREADS=$(THREADS) \
  ROUTER_HOOKS=$(TOP_ROUTER_HOOKS)
REV1_VIEW_LIBS := $(foreach corner,ss ff tt,$(REV1_DIR)/views/mpic_top_$(corner).lib) \
  $(foreach corner,ss ff,$(REV1_DIR)/views/mpic_top_shift_$(corner).lib)

.PHONY: revision1-views
revision1-views: $(REV1_VIEW_LIBS) $(REV1_DIR)/views/mpic_top.lef

$(REV1_DIR)/views/mpic_top_ss.lib $(REV1_DIR)/views/mpic_top.lef &: $(REV1_DIR)/final.odb $(TOP_TILE_VIEWS)/mpic_tile_ss.lib \
    $(TOP_VIEWS_SIGNATURE)
	$(call run_step,VIEW_CORNER=SS $(REV1_ROUTER_ENV) $(ROUTER_RUN) flow/top/views.tcl,$(REV1_DIR)/views_ss.log,revision 1 ss view,$(REV1_DIR))

$(REV1_DIR)/views/mpic_top_ff.lib $(REV1_DIR)/views/mpic_top_tt.lib: $(REV1_DIR)/views/mpic_top_%.lib: $(REV1_DIR)/final.odb \
    $(TOP_TILE_VIEWS)/mpic_tile_%.lib $(TOP_VIEWS_SIGNATURE)
	$(call run_step,VIEW_CORNER=$(shell echo $* | tr a-z A-Z) $(REV1_ROUTER_ENV) $(ROUTER_RUN) flow/top/views.tcl,$(REV1_DIR)/views_$*.log,revision 1 $* view,$(REV1_DIR))

$(REV1_DIR)/views/mpic_top_shift_%.lib: $(REV1_DIR)/final.odb $(TOP_TILE_VIEWS)/mpic_tile_%.lib $(TOP_VIEWS_SHIFT_SIGNATURE)
	$(call run_step,VIEW_MODE=shift VIEW_CORNER=$* $(REV1_ROUTER_ENV) $(ROUTER_RUN) flow/top/views.tcl,$(REV1_DIR)/views_shift_$*.log,revision 1 shift $* view,$(REV1_DIR))

# The spare list of revision 1 marks the spares that the table uses, with their function.
$(REV1_DIR)/spares.csv: $(TOP_DIR)/spares.csv $(REV1_TABLE) scripts/mark_spares.py
	python3 scripts/mark_spares.py $(TOP_DIR)/spares.csv $(REV1_TABLE) -o $@

HANDOFF_REV1 := $(HANDOFF)/mpic_top_rev1
HANDOFF_REV1_VIEWS := mpic_top.masks.rpt=$(REV1_DIR)/masks.rpt mpic_top.gds=$(REV1_DIR)/final.gds mpic_top.lef=$(REV1_DIR)/views/mpic_top.lef \
  mpic_top.v=$(REV1_DIR)/final.v mpic_top.spares.csv=$(REV1_DIR)/spares.csv \
  $(foreach corner,ss ff tt,mpic_top_$(corner).lib=$(REV1_DIR)/views/mpic_top_$(corner).lib) \
  $(foreach corner,$(HANDOFF_SHIFT_CORNERS),mpic_top_shift_$(corner).lib=$(REV1_DIR)/views/mpic_top_shift_$(corner).lib) \
  $(foreach corner,$(HANDOFF_CORNERS),mpic_top_$(corner).spef=$(REV1_DIR)/final.spef)
HANDOFF_REV1_ARCS_ENV := ARCS_VIEWS=$(REV1_DIR)/views ARCS_TOP_BUILD=$(REV1_DIR) ARCS_TILE_BUILD=$(TILE_DIR) \
  ARCS_TILE_SPEF=$(HANDOFF_TILE_SPEF)
REV1_RELEASE_NOTE := base: release 1.2 (commit 3167a8b), whose routed block make rebuilds bit for bit; revision: register bank revision 1, changed in metal alone by $(REV1_TABLE)

# Revision 1 is the 1.0625 GHz grade's block; another grade's hand-off leaves it out.
.PHONY: handoff-revision1
ifeq ($(GRADE_SUFFIX),)
handoff: handoff-revision1
endif
handoff-revision1: revision1-spare-report revision1-masks $(REV1_VIEW_LIBS) $(REV1_DIR)/views/mpic_top.lef $(REV1_DIR)/spares.csv
	@mkdir -p $(HANDOFF_LOGS)
	python3 scripts/handoff.py gather --level mpic_top --out $(HANDOFF_REV1) --database $(REV1_DIR)/final.odb \
	  --built-on $(TOP_DIR)/final.odb $(HANDOFF_REV1_VIEWS)
	python3 scripts/supply_pins.py --lef $(HANDOFF_REV1)/mpic_top.lef --macro mpic_top --def $(REV1_DIR)/final.def --layer M7 \
	  --rail-overhang $(TOP_RAIL_OVERHANG)
	cp $(HANDOFF_PIN_ORDER) $(HANDOFF_REV1)/mpic_top.pin_order.csv
	@mkdir -p $(HANDOFF_LOGS)/revision1
	@for mode in func shift; do for corner in $(HANDOFF_CORNERS); do \
	  log=$(HANDOFF_LOGS)/revision1/mpic_top.$$mode.$$corner.sdc.log; echo "revision 1 $$mode $$corner sdc: $$log"; \
	  SDC_LEVEL=mpic_top SDC_BUILD=$(REV1_DIR) SDC_TILE_VIEWS=$(TOP_TILE_VIEWS) SDC_MODE=$$mode SDC_CORNER=$$corner \
	  SDC_OUT_DIR=$(HANDOFF_REV1) ROUTER_HOOKS=$(ROUTER_HOOKS) $(ROUTER_RUN) $(STANDALONE_SDC) > $$log 2>&1 \
	  || { tail -n 5 $$log; echo "$@: FAIL, $$mode $$corner"; exit 1; }; \
	done; done
	@for arcs in func:ss func:ff shift:ss shift:ff; do mode=$${arcs%:*}; corner=$${arcs#*:}; \
	  log=$(HANDOFF_LOGS)/revision1/arcs_$${mode}_$$corner.log; echo "revision 1 $$mode model against flat timing at $$corner: $$log"; \
	  ARCS_LEVEL=mpic_top ARCS_MODE=$$mode ARCS_CORNER=$$corner $(HANDOFF_REV1_ARCS_ENV) ARCS_OUT=$(HANDOFF_LOGS)/revision1 \
	  ROUTER_HOOKS=$(ROUTER_HOOKS) $(ROUTER_RUN) scripts/compare_arcs.tcl > $$log 2>&1 \
	  || { tail -n 60 $$log; echo "$@: FAIL, $$mode at $$corner"; exit 1; }; \
	  grep '^ARCS ' $$log | sed 's/^ARCS /ARCS revision 1 /'; grep -q '^ARCS ' $$log || exit 1; \
	done
	python3 scripts/handoff.py manifest --level mpic_top --out $(HANDOFF_REV1) --database $(REV1_DIR)/final.odb \
	  --note "$(REV1_RELEASE_NOTE)" $(HANDOFF_REV1_VIEWS) mpic_top.pin_order.csv=$(HANDOFF_PIN_ORDER) \
	  'mpic_top*.sdc=$(STANDALONE_SDC)'
