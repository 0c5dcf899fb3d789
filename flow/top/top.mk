# mpic_top: synthesis with the tile as a black box, pin order, floorplan, power grid and placement
# Included by the Makefile, after tools/tools.mk and the tile's rules.

TOP := mpic_top
# The build's name for the block, its folders and its sign-off configuration. Revision 1's block
# in the 1.0625 GHz grade is built under its own name from the same rules (flow/revision1.mk).
TOP_NAME ?= $(TOP)$(GRADE_SUFFIX)
TOP_DIR ?= $(BUILD)/$(TOP_NAME)
TOP_SIGNATURES ?= $(SIGNATURES)$(if $(filter-out $(TOP)$(GRADE_SUFFIX),$(TOP_NAME)),/$(TOP_NAME))
top_signature = $(eval $(call signature_rule,$(1),$(2),$(TOP_SIGNATURES)))$(TOP_SIGNATURES)/$(1).md5
TOP_FUNC_SDC := $(call grade_setting,top_func_sdc)
TOP_SHIFT_SDC := $(call grade_setting,top_shift_sdc)
TOP_ROUTER_HOOKS ?= $(ROUTER_HOOKS)
TOP_SETUP := flow/top/setup.tcl $(GRADE_SETTINGS) $(COMMON_TCL) $(TOP_FUNC_SDC) $(TOP_ROUTER_HOOKS)

# Sources: the released RTL, or the copy with register bank revision 1 that
# make revision1-source patches (flow/revision1.mk), which synthesis then waits for.
# A build with a patch of its own takes a copy of revision 1 with that patch too
# (flow/sources.mk).
TOP_SOURCES := $(call grade_setting,top_sources)
TOP_RELEASED_FILES := $(call design_files,designs/$(TOP).json)
ifeq ($(TOP_SOURCES),rtl)
TOP_FILES := $(TOP_RELEASED_FILES)
TOP_SOURCE_READY :=
else ifeq ($(TOP_SOURCES)$(SOURCE_PATCH),revision1)
TOP_FILES := $(patsubst rtl/%,$(BUILD)/mpic_top_rev1/src/rtl/%,$(TOP_RELEASED_FILES))
TOP_SOURCE_READY := $(BUILD)/mpic_top_rev1/src/designs/mpic_top.json
else ifeq ($(TOP_SOURCES),revision1)
TOP_SRC := $(TOP_DIR)/src
TOP_FILES := $(patsubst rtl/%,$(TOP_SRC)/rtl/%,$(TOP_RELEASED_FILES))
TOP_SOURCE_READY := $(TOP_SRC)/designs/mpic_top.json
else
$(error top_sources '$(TOP_SOURCES)' in $(GRADE_SETTINGS) is neither rtl nor revision1)
endif
TOP_SYNTH_EFFORT ?= high

# The tile's build gives the pin table, the crossing plan of the supply straps and the views.
TOP_TILE_DIR ?= $(TILE_DIR)
TOP_TILE_VIEWS ?= $(TOP_TILE_DIR)/views
TOP_ROUTER_ENV = TOP_BUILD=$(TOP_DIR) TOP_TILE_BUILD=$(TOP_TILE_DIR) TOP_TILE_VIEWS=$(TOP_TILE_VIEWS) TOP_THREADS=$(THREADS) \
  ROUTER_HOOKS=$(TOP_ROUTER_HOOKS) GRADE_SETTINGS=$(GRADE_SETTINGS)

# Synthesis, floorplan, power grid and placement read the routed tile's slow view from before
# its spare stage (see the tile's rules); the clock tree and every later step the final views.
TOP_TILE_EARLY_VIEWS ?= $(TOP_TILE_DIR)/views_6_route
TOP_TILE_VIEW_FILES := $(TOP_TILE_EARLY_VIEWS)/mpic_tile.lef $(TOP_TILE_EARLY_VIEWS)/mpic_tile_ss.lib
TOP_EARLY_ENV = TOP_BUILD=$(TOP_DIR) TOP_TILE_BUILD=$(TOP_TILE_DIR) TOP_TILE_VIEWS=$(TOP_TILE_EARLY_VIEWS) TOP_THREADS=$(THREADS) \
  ROUTER_HOOKS=$(TOP_ROUTER_HOOKS) GRADE_SETTINGS=$(GRADE_SETTINGS)

# Placement, clock tree, routing and the final steps run on 8 threads, pinned so that runs repeat.
TOP_THREADS ?= $(LONG_THREADS)

.PHONY: top-synth pin-order top-floorplan top-pdn top-place top-cts top-route top-eco top-spares top-final top-views top-clean
top-synth: $(TOP_DIR)/synth.v
pin-order: $(TOP_DIR)/pin_order.csv
top-floorplan: $(TOP_DIR)/1_floorplan.odb
top-pdn: $(TOP_DIR)/2_pdn.odb
top-place: $(TOP_DIR)/3_place.odb
top-cts: $(TOP_DIR)/4_cts.odb
top-route: $(TOP_DIR)/5_route.odb
top-eco: $(TOP_DIR)/5_2_eco.odb
top-spares: $(TOP_DIR)/5_3_spares.odb
top-final: $(TOP_DIR)/final.gds
TOP_SHIFT_VIEW_LIBS := $(TOP_DIR)/views/mpic_top_shift_ss.lib $(TOP_DIR)/views/mpic_top_shift_ff.lib
top-views: $(TOP_DIR)/views/mpic_top.lef $(TOP_DIR)/views/mpic_top_ss.lib $(TOP_DIR)/views/mpic_top_ff.lib \
  $(TOP_DIR)/views/mpic_top_tt.lib $(TOP_SHIFT_VIEW_LIBS)

# Built files of the tile count by their content too, so that a tile rebuilt the same, or
# changed only inside its outline, leaves the top's stages standing.
# $(call built_signature,NAME,FILES) makes the files first.
define built_signature_rule
$(TOP_SIGNATURES)/$(1).md5: $(2) FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; md5sum $(2) > $$$$new && if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef
built_signature = $(eval $(call built_signature_rule,$(1),$(2)))$(TOP_SIGNATURES)/$(1).md5

TOP_TILE_SS_LIB := $(call built_signature,top-tile-ss-lib,$(TOP_TILE_EARLY_VIEWS)/mpic_tile_ss.lib)
TOP_TILE_VIEWS_USED := $(call built_signature,top-tile-views,$(TOP_TILE_VIEW_FILES))
TOP_TILE_CROSSINGS := $(call built_signature,top-tile-crossings,$(TOP_TILE_DIR)/pdn_crossings.csv)
TOP_TILE_TIMING := $(call built_signature,top-tile-timing,$(TOP_TILE_VIEWS)/mpic_tile_ss.lib $(TOP_TILE_VIEWS)/mpic_tile_ff.lib)

# The tile stays in the design as a black box with its slow view; only the top level is built.
$(if $(TOP_SOURCE_READY),$(TOP_SIGNATURES)/top-synth.md5: $(TOP_SOURCE_READY))
$(TOP_DIR)/synth.v: $(TOP_SOURCE_READY) $(call top_signature,top-synth,$(TOP_FILES) $(TOP_FUNC_SDC) designs/$(TOP).json $(SYNTH_SCRIPT) \
                      flow/common/platform.tcl tools/tools.mk) $(TOP_TILE_SS_LIB)
	$(call run_step,SYNTH_TOP=$(TOP) SYNTH_FILES="$(TOP_FILES)" SYNTH_SDC=$(TOP_FUNC_SDC) \
	  SYNTH_BLACKBOXES=mpic_tile SYNTH_EXTRA_LIBS=$(TOP_TILE_EARLY_VIEWS)/mpic_tile_ss.lib \
	  SYNTH_OUT=$@ SYNTH_STAGES=$(TOP_DIR)/synth_stages SYNTH_STAT=$(TOP_DIR)/synth.stat \
	  SYNTH_EFFORT="$(TOP_SYNTH_EFFORT)" THREADS=$(THREADS) $(SYNTH_RUN),$(TOP_DIR)/synth.log,top synthesis,$(TOP_DIR))
	@cat $(TOP_DIR)/synth.stat

# South pins from the tile's own pin table, in the neighbours' order, with the tile's width from
# the abstract that the floorplan places. The file is replaced only when its content changes, so
# that a new generator which writes the same pins leaves the floorplan and later stages standing.
TOP_TILE_WIDTH_STEPS := $(call grade_setting,tile_width_steps)
$(TOP_DIR)/pin_order.csv: $(call top_signature,top-pin-order,scripts/pin_order.py $(GRADE_SETTINGS)) \
                          $(call built_signature,top-tile-abstract,$(TOP_TILE_EARLY_VIEWS)/mpic_tile.lef) \
                          $(call built_signature,top-tile-pins,$(TOP_TILE_DIR)/pins.csv)
	@mkdir -p $(TOP_DIR)
	python3 scripts/pin_order.py --tile-pins $(TOP_TILE_DIR)/pins.csv --tile-lef $(TOP_TILE_EARLY_VIEWS)/mpic_tile.lef \
	  --tile-width-steps $(TOP_TILE_WIDTH_STEPS) -o $@.new
	@if cmp -s $@.new $@; then rm $@.new; echo "pin-order: $@ unchanged"; else mv $@.new $@; fi

$(TOP_DIR)/1_floorplan.odb: $(TOP_DIR)/synth.v $(TOP_DIR)/pin_order.csv $(TOP_TILE_VIEWS_USED) \
                            $(call top_signature,top-floorplan,flow/top/floorplan.tcl $(TOP_SETUP))
	$(call run_step,$(TOP_EARLY_ENV) $(ROUTER_RUN) flow/top/floorplan.tcl,$(TOP_DIR)/floorplan.log,top floorplan,$(TOP_DIR))
	@grep '^floorplan:' $(TOP_DIR)/floorplan.log

$(TOP_DIR)/2_pdn.odb: $(TOP_DIR)/1_floorplan.odb $(TOP_TILE_CROSSINGS) $(call top_signature,top-pdn,flow/top/pdn.tcl $(TOP_SETUP))
	$(call run_step,$(TOP_EARLY_ENV) $(ROUTER_RUN) flow/top/pdn.tcl,$(TOP_DIR)/pdn.log,top power grid,$(TOP_DIR))
	@grep '^pdn:' $(TOP_DIR)/pdn.log

$(TOP_DIR)/3_place.odb: THREADS = $(TOP_THREADS)
$(TOP_DIR)/3_place.odb: $(TOP_DIR)/2_pdn.odb $(call top_signature,top-place,flow/top/place.tcl $(TOP_SETUP))
	$(call run_step,$(TOP_EARLY_ENV) $(ROUTER_RUN) flow/top/place.tcl,$(TOP_DIR)/place.log,top placement,$(TOP_DIR))
	@sed -n '1,22p' $(TOP_DIR)/place.rpt

# The clock trees and the repairs time every mode at the slow and the fast corner.
TOP_TILE_LIBS := $(TOP_TILE_VIEWS)/mpic_tile_ss.lib $(TOP_TILE_VIEWS)/mpic_tile_ff.lib
TOP_STAGE_TCL := flow/top/report.tcl $(TOP_SHIFT_SDC) $(TOP_SETUP)

$(TOP_DIR)/4_cts.odb: THREADS = $(TOP_THREADS)
$(TOP_DIR)/4_cts.odb: $(TOP_DIR)/3_place.odb $(TOP_TILE_TIMING) $(call top_signature,top-cts,flow/top/cts.tcl $(TOP_STAGE_TCL))
	$(call run_step,$(TOP_ROUTER_ENV) $(ROUTER_RUN) flow/top/cts.tcl,$(TOP_DIR)/cts.log,top clock tree,$(TOP_DIR))
	@sed -n '1,22p' $(TOP_DIR)/cts.rpt

$(TOP_DIR)/5_route.odb: THREADS = $(TOP_THREADS)
$(TOP_DIR)/5_route.odb: $(TOP_DIR)/4_cts.odb $(TOP_TILE_TIMING) $(call top_signature,top-route,flow/top/route.tcl $(TOP_STAGE_TCL))
	$(call run_step,$(TOP_ROUTER_ENV) $(ROUTER_RUN) flow/top/route.tcl,$(TOP_DIR)/route.log,top routing,$(TOP_DIR))
	@cat $(TOP_DIR)/route.rpt

# ECO on the routed database: the scan_en tree's last slew faults
$(TOP_DIR)/5_2_eco.odb: THREADS = $(TOP_THREADS)
$(TOP_DIR)/5_2_eco.odb: $(TOP_DIR)/5_route.odb $(TOP_TILE_TIMING) $(call top_signature,top-eco,flow/top/eco.tcl $(TOP_STAGE_TCL))
	$(call run_step,$(TOP_ROUTER_ENV) $(ROUTER_RUN) flow/top/eco.tcl,$(TOP_DIR)/eco.log,top eco,$(TOP_DIR))
	@cat $(TOP_DIR)/eco.rpt

# Spare cells in the strip and the band, after the last repair and ahead of fill
$(TOP_DIR)/5_3_spares.odb: THREADS = $(TOP_THREADS)
$(TOP_DIR)/5_3_spares.odb: $(TOP_DIR)/5_2_eco.odb $(TOP_TILE_TIMING) $(call top_signature,top-spares,flow/top/spares.tcl $(TOP_STAGE_TCL))
	$(call run_step,$(TOP_ROUTER_ENV) $(ROUTER_RUN) flow/top/spares.tcl,$(TOP_DIR)/spares.log,top spares,$(TOP_DIR))
	@sed -n '/^spares: .* groups, listed/,$$p' $(TOP_DIR)/spares.log

$(TOP_DIR)/spares.csv: $(TOP_DIR)/5_3_spares.odb

$(TOP_DIR)/final.odb: THREADS = $(TOP_THREADS)
$(TOP_DIR)/final.odb: $(TOP_DIR)/5_3_spares.odb $(TOP_TILE_TIMING) $(call top_signature,top-finish,flow/top/finish.tcl $(TOP_STAGE_TCL))
	$(call run_step,$(TOP_ROUTER_ENV) $(ROUTER_RUN) flow/top/finish.tcl,$(TOP_DIR)/finish.log,top finish,$(TOP_DIR))
	@sed -n '1,22p' $(TOP_DIR)/final.rpt

$(TOP_DIR)/final.def $(TOP_DIR)/final.v $(TOP_DIR)/final.spef: $(TOP_DIR)/final.odb

# GDS: the DEF with the kit's cell layouts and the tile's, by KLayout
TOP_TILE_GDS ?= $(TOP_TILE_DIR)/final.gds
$(TOP_DIR)/final.gds: $(TOP_DIR)/final.def $(TOP_TILE_GDS) $(TOP_TILE_VIEWS)/mpic_tile.lef \
                     $(call top_signature,top-gds,flow/common/gds_merge.py flow/common/platform.tcl)
	$(call run_step,klayout -zz -r flow/common/gds_merge.py -rd lyt=$(call platform_setting,klayout_tech) \
	  -rd lefs="$(call platform_setting,tech_lef) $(call platform_setting,cell_lefs) $(abspath $(TOP_TILE_VIEWS)/mpic_tile.lef)" \
	  -rd cells="$(call platform_setting,cell_gds) $(abspath $(TOP_TILE_GDS))" \
	  -rd def=$< -rd out=$@,$(TOP_DIR)/gds.log,top gds merge,$(TOP_DIR))

# Views, each corner in a session of its own, with the tile's view of that corner
TOP_VIEWS_SIGNATURE := $(call top_signature,top-views,flow/top/views.tcl $(TOP_SETUP))
TOP_VIEWS_SHIFT_SIGNATURE := $(call top_signature,top-views-shift,flow/top/views.tcl $(TOP_SHIFT_SDC) $(TOP_SETUP))
$(TOP_DIR)/views/mpic_top_ss.lib $(TOP_DIR)/views/mpic_top.lef &: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef \
    $(TOP_TILE_VIEWS)/mpic_tile_ss.lib $(TOP_VIEWS_SIGNATURE)
	$(call run_step,VIEW_CORNER=SS $(TOP_ROUTER_ENV) $(ROUTER_RUN) flow/top/views.tcl,$(TOP_DIR)/views_ss.log,top ss view,$(TOP_DIR))

$(TOP_DIR)/views/mpic_top_ff.lib: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TOP_TILE_VIEWS)/mpic_tile_ff.lib \
    $(TOP_VIEWS_SIGNATURE)
	$(call run_step,VIEW_CORNER=FF $(TOP_ROUTER_ENV) $(ROUTER_RUN) flow/top/views.tcl,$(TOP_DIR)/views_ff.log,top ff view,$(TOP_DIR))

$(TOP_DIR)/views/mpic_top_tt.lib: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef $(TOP_TILE_VIEWS)/mpic_tile_tt.lib \
    $(TOP_VIEWS_SIGNATURE)
	$(call run_step,VIEW_CORNER=TT $(TOP_ROUTER_ENV) $(ROUTER_RUN) flow/top/views.tcl,$(TOP_DIR)/views_tt.log,top tt view,$(TOP_DIR))

# Shift views at SS and FF. The tiles stand in them with their functional views, as in the
# flow's shift scenes: the block's case analysis holds each tile's scan_en at 1.
$(TOP_SHIFT_VIEW_LIBS): $(TOP_DIR)/views/mpic_top_shift_%.lib: $(TOP_DIR)/final.odb $(TOP_DIR)/final.spef \
    $(TOP_TILE_VIEWS)/mpic_tile_%.lib $(TOP_VIEWS_SHIFT_SIGNATURE)
	$(call run_step,VIEW_MODE=shift VIEW_CORNER=$* $(TOP_ROUTER_ENV) $(ROUTER_RUN) flow/top/views.tcl,$(TOP_DIR)/views_shift_$*.log,top shift $* view,$(TOP_DIR))

# Flat timing with all sixteen tiles, each level's final netlist and parasitics, one corner a
# session; the estimate loop's table comes with each corner.
TOP_FLAT_DIR := $(TOP_DIR)/flat
TOP_FLAT_ENV = FLAT_DIR=$(TOP_FLAT_DIR) FLAT_TOP_BUILD=$(TOP_DIR) FLAT_TILE_BUILD=$(TOP_TILE_DIR) FLAT_THREADS=$(THREADS) \
  ROUTER_HOOKS=$(TOP_ROUTER_HOOKS) FLAT_SDC=$(TOP_FUNC_SDC)
TOP_FLAT_TCL := $(call top_signature,top-flat,flow/top/flat_timing.tcl flow/top/estimate_loop.tcl $(TOP_FUNC_SDC) $(TOP_ROUTER_HOOKS))

.PHONY: flat-timing
flat-timing: $(TOP_FLAT_DIR)/flat_ss.rpt $(TOP_FLAT_DIR)/flat_ff.rpt
	@cat $^ $(TOP_FLAT_DIR)/estimate_loop_ss.rpt
	@grep -h '^FLAT ' $(TOP_FLAT_DIR)/flat_ss.log $(TOP_FLAT_DIR)/flat_ff.log

$(TOP_FLAT_DIR)/mpic_tile.spef: THREADS = $(TOP_THREADS)
$(TOP_FLAT_DIR)/mpic_tile.spef: $(TOP_TILE_DIR)/final.odb $(call top_signature,top-tile-parasitics,flow/top/tile_parasitics.tcl)
	@mkdir -p $(TOP_FLAT_DIR)
	$(call run_step,$(TOP_FLAT_ENV) $(ROUTER_RUN) flow/top/tile_parasitics.tcl,$(TOP_FLAT_DIR)/tile_parasitics.log,tile parasitics,$(TOP_DIR))

$(TOP_FLAT_DIR)/flat_ss.rpt: THREADS = $(TOP_THREADS)
$(TOP_FLAT_DIR)/flat_ss.rpt: $(TOP_FLAT_DIR)/mpic_tile.spef $(TOP_DIR)/final.odb $(TOP_TILE_DIR)/final.v $(TOP_FLAT_TCL)
	$(call run_step,FLAT_CORNER=SS $(TOP_FLAT_ENV) $(ROUTER_RUN) flow/top/flat_timing.tcl,$(TOP_FLAT_DIR)/flat_ss.log,flat timing ss,$(TOP_DIR))

$(TOP_FLAT_DIR)/flat_ff.rpt: THREADS = $(TOP_THREADS)
$(TOP_FLAT_DIR)/flat_ff.rpt: $(TOP_FLAT_DIR)/mpic_tile.spef $(TOP_DIR)/final.odb $(TOP_TILE_DIR)/final.v $(TOP_FLAT_TCL)
	$(call run_step,FLAT_CORNER=FF $(TOP_FLAT_ENV) $(ROUTER_RUN) flow/top/flat_timing.tcl,$(TOP_FLAT_DIR)/flat_ff.log,flat timing ff,$(TOP_DIR))

top-clean:
	rm -rf $(TOP_DIR)

clean: top-clean
