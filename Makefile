# Tartan-MPIC: synthesis and layout of the tile and the top

SHELL := /bin/bash
THREADS := 4
LONG_THREADS := 8
BUILD := build

include tools/tools.mk

# Build: 1062 (clk_core at 1.0625 GHz, the default), 1125 (1.125 GHz), lp (the
# low-power layout of the 1.0625 GHz product) or d6 (its D = 6 derivative in an outline
# of its own). Its settings file gives the name,
# period, constraints, repair aims, grid pitches and power settings; a build other
# than the default goes into folders named with its suffix.
GRADE ?= 1062
GRADE_SETTINGS := flow/grades/$(GRADE).tcl
ifeq ($(wildcard $(GRADE_SETTINGS)),)
$(error no settings file $(GRADE_SETTINGS) for GRADE=$(GRADE))
endif
grade_setting = $(shell echo 'source $(GRADE_SETTINGS); puts [set $(1)]' | tclsh)
GRADE_SUFFIX := $(call grade_setting,grade_suffix)

# Files of a design, as its JSON lists them
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# Slow-corner Liberty of every threshold flavour, as the flow reads it
PLATFORM_LIBS_SS := $(shell echo 'source flow/common/platform.tcl; puts [platform_libs SS]' | tclsh)

COMMON_TCL := $(wildcard flow/common/*.tcl)

# GDS of a routed DEF, merged with the kit's cell layouts by KLayout
platform_setting = $(shell echo 'source flow/common/platform.tcl; puts [set $(1)]' | tclsh)
GDS_MERGE = klayout -zz -r flow/common/gds_merge.py -rd lyt=$(call platform_setting,klayout_tech) \
  -rd lefs="$(call platform_setting,tech_lef) $(call platform_setting,cell_lefs)" \
  -rd cells="$(call platform_setting,cell_gds)"

# Run one step into its log, record its wall time, and show the log's end if it fails
# $(1) command, $(2) log, $(3) step name, $(4) folder
define run_step
	@mkdir -p $(4)
	@echo "$(3): $(2)"
	@start=$$(date +%s); \
	$(1) > $(2) 2>&1; status=$$?; \
	echo "$(3) $$(( $$(date +%s) - start )) s" >> $(4)/times.txt; \
	if [ $$status -ne 0 ]; then tail -n 30 $(2); echo "$(3) failed ($$status)"; fi; \
	exit $$status
endef

# Sources are judged by their content, not their dates, so a build folder
# kept from an earlier checkout is reused where nothing changed. Each group
# of sources stands behind a checksum file that is rewritten only when a
# checksum changes. $(call signature,NAME,FILES) names it and makes its rule.
# Each grade keeps its own checksums; steps shared by the grades keep theirs in the
# default grade's folder ($(call shared_signature,NAME,FILES)).
SIGNATURES := $(BUILD)/signatures$(GRADE_SUFFIX)
SHARED_SIGNATURES := $(BUILD)/signatures
define signature_rule
$(3)/$(1).md5: FORCE
	@mkdir -p $$(@D)
	@new=$$@.new.$$$$$$$$; md5sum $(2) > $$$$new && if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef
signature = $(eval $(call signature_rule,$(1),$(2),$(SIGNATURES)))$(SIGNATURES)/$(1).md5
shared_signature = $(eval $(call signature_rule,$(1),$(2),$(SHARED_SIGNATURES)))$(SHARED_SIGNATURES)/$(1).md5

.PHONY: FORCE
FORCE:

.DELETE_ON_ERROR:
.PHONY: all clean
all: tile-place

# ------------------------------------------------------------------
# mpic_tile
# ------------------------------------------------------------------

TILE := mpic_tile
TILE_DIR ?= $(BUILD)/$(TILE)$(GRADE_SUFFIX)
# Sources: rtl/ itself, or a copy with the build's patch applied (flow/sources.mk)
SOURCE_PATCH := $(call grade_setting,source_patch)
TILE_RELEASED_FILES := $(call design_files,designs/$(TILE).json)
ifeq ($(SOURCE_PATCH),)
TILE_FILES := $(TILE_RELEASED_FILES)
TILE_SOURCE_READY :=
else
TILE_SRC := $(TILE_DIR)/src
TILE_FILES := $(patsubst rtl/%,$(TILE_SRC)/rtl/%,$(TILE_RELEASED_FILES))
TILE_SOURCE_READY := $(TILE_SRC)/designs/$(TILE).json
endif
TILE_FUNC_SDC := $(call grade_setting,tile_func_sdc)
TILE_SHIFT_SDC := $(call grade_setting,tile_shift_sdc)
TILE_SETUP := flow/tile/setup.tcl $(GRADE_SETTINGS) $(COMMON_TCL) $(TILE_FUNC_SDC) $(TILE_SHIFT_SDC) $(ROUTER_HOOKS)
TILE_ENV = TILE_BUILD=$(TILE_DIR) TILE_THREADS=$(THREADS) ROUTER_HOOKS=$(ROUTER_HOOKS) GRADE_SETTINGS=$(GRADE_SETTINGS)
TILE_LONG_ENV = TILE_BUILD=$(TILE_DIR) TILE_THREADS=$(LONG_THREADS) ROUTER_HOOKS=$(ROUTER_HOOKS) GRADE_SETTINGS=$(GRADE_SETTINGS)

.PHONY: tile-synth tile-floorplan tile-pdn tile-place tile-equivalence tile-equivalence-final tile-cts tile-route tile-spares tile-final tile-views tile-clean
tile-synth: $(TILE_DIR)/synth.v
tile-floorplan: $(TILE_DIR)/2_floorplan.odb
tile-pdn: $(TILE_DIR)/3_pdn.odb
tile-place: $(TILE_DIR)/4_place.odb
tile-equivalence: $(TILE_DIR)/equivalence.pass
tile-equivalence-final: $(TILE_DIR)/equivalence_final.pass
tile-cts: $(TILE_DIR)/5_cts.odb
tile-route: $(TILE_DIR)/6_route.odb
tile-spares: $(TILE_DIR)/6_2_spares.odb
tile-final: $(TILE_DIR)/final.gds $(TILE_DIR)/final.v
TILE_VIEW_LIBS := $(foreach corner,ss tt ff,$(TILE_DIR)/views/$(TILE)_$(corner).lib)
TILE_SHIFT_VIEW_LIBS := $(foreach corner,ss ff,$(TILE_DIR)/views/$(TILE)_shift_$(corner).lib)
tile-views: $(TILE_DIR)/views/$(TILE).lef $(TILE_DIR)/views/$(TILE).gds $(TILE_VIEW_LIBS) $(TILE_SHIFT_VIEW_LIBS) \
  $(TILE_DIR)/views_6_route/$(TILE)_ss.lib $(TILE_DIR)/views_6_route/$(TILE).lef

$(if $(TILE_SOURCE_READY),$(SIGNATURES)/tile-synth.md5 $(SIGNATURES)/tile-equivalence.md5 \
  $(SIGNATURES)/tile-equivalence-final.md5: $(TILE_SOURCE_READY))
$(TILE_DIR)/synth.v: $(TILE_SOURCE_READY) $(call signature,tile-synth,$(TILE_FILES) $(TILE_FUNC_SDC) $(SYNTH_SCRIPT) tools/tools.mk flow/common/platform.tcl $(GRADE_SETTINGS))
	$(call run_step,SYNTH_TOP=$(TILE) SYNTH_FILES="$(TILE_FILES)" SYNTH_SDC=$(TILE_FUNC_SDC) \
	  SYNTH_OUT=$@ SYNTH_STAGES=$(TILE_DIR)/synth_stages SYNTH_STAT=$(TILE_DIR)/synth.stat \
	  SYNTH_EFFORT="$(TILE_SYNTH_EFFORT)" SYNTH_FIGURES="$(TILE_SYNTH_FIGURES)" \
	  THREADS=$(THREADS) $(SYNTH_RUN),$(TILE_DIR)/synth.log,tile synthesis,$(TILE_DIR))
	@cat $(TILE_DIR)/synth.stat

$(TILE_DIR)/2_floorplan.odb: $(TILE_DIR)/synth.v $(call signature,tile-floorplan,flow/tile/floorplan.tcl $(TILE_SETUP))
	$(call run_step,$(TILE_ENV) $(ROUTER_RUN) flow/tile/floorplan.tcl,$(TILE_DIR)/floorplan.log,tile floorplan,$(TILE_DIR))
	@grep '^floorplan:' $(TILE_DIR)/floorplan.log

$(TILE_DIR)/3_pdn.odb: $(TILE_DIR)/2_floorplan.odb $(call signature,tile-pdn,flow/tile/pdn.tcl $(TILE_SETUP))
	$(call run_step,$(TILE_ENV) $(ROUTER_RUN) flow/tile/pdn.tcl,$(TILE_DIR)/pdn.log,tile power grid,$(TILE_DIR))

$(TILE_DIR)/4_place.odb: $(TILE_DIR)/3_pdn.odb $(call signature,tile-place,flow/tile/place.tcl $(TILE_SETUP))
	$(call run_step,$(TILE_ENV) $(ROUTER_RUN) flow/tile/place.tcl,$(TILE_DIR)/place.log,tile placement,$(TILE_DIR))
	@sed -n '1,20p' $(TILE_DIR)/place.rpt

$(TILE_DIR)/place.v: $(TILE_DIR)/4_place.odb

$(TILE_DIR)/5_cts.odb: $(TILE_DIR)/4_place.odb $(call signature,tile-cts,flow/tile/cts.tcl $(TILE_SETUP))
	$(call run_step,$(TILE_LONG_ENV) $(ROUTER_LONG_RUN) flow/tile/cts.tcl,$(TILE_DIR)/cts.log,tile clock tree,$(TILE_DIR))
	@sed -n '1,25p' $(TILE_DIR)/cts.rpt

$(TILE_DIR)/6_route.odb: $(TILE_DIR)/5_cts.odb $(call signature,tile-route,flow/tile/route.tcl $(TILE_SETUP))
	$(call run_step,$(TILE_LONG_ENV) $(ROUTER_LONG_RUN) flow/tile/route.tcl,$(TILE_DIR)/route.log,tile routing,$(TILE_DIR))
	@sed -n '1,25p' $(TILE_DIR)/route.rpt

# Spare cells on the routed tile, ahead of fill
$(TILE_DIR)/6_2_spares.odb: $(TILE_DIR)/6_route.odb $(call signature,tile-spares,flow/tile/spares.tcl $(TILE_SETUP))
	$(call run_step,$(TILE_ENV) $(ROUTER_RUN) flow/tile/spares.tcl,$(TILE_DIR)/spares.log,tile spares,$(TILE_DIR))
	@sed -n '/^spares: .* groups, listed/,$$p' $(TILE_DIR)/spares.log

$(TILE_DIR)/spares.csv: $(TILE_DIR)/6_2_spares.odb

TILE_FINAL := $(addprefix $(TILE_DIR)/,final.odb final.def final.v views/$(TILE).lef)
$(TILE_FINAL) &: $(TILE_DIR)/6_2_spares.odb $(call signature,tile-finish,flow/tile/finish.tcl $(TILE_SETUP))
	$(call run_step,$(TILE_ENV) $(ROUTER_RUN) flow/tile/finish.tcl,$(TILE_DIR)/finish.log,tile finish,$(TILE_DIR))

$(TILE_DIR)/final.gds: $(TILE_DIR)/final.def $(call signature,tile-gds,flow/common/gds_merge.py flow/common/platform.tcl)
	$(call run_step,$(GDS_MERGE) -rd def=$< -rd out=$@,$(TILE_DIR)/gds.log,tile gds merge,$(TILE_DIR))
	@tail -n 1 $(TILE_DIR)/gds.log

# Timing views, one session a corner and mode. The rules name their targets, because a pattern
# for the functional views would also take the shift views.
TILE_VIEWS_SIGNATURE := $(call signature,tile-views,flow/tile/views.tcl $(TILE_SETUP))
$(TILE_VIEW_LIBS): $(TILE_DIR)/views/$(TILE)_%.lib: $(TILE_DIR)/final.odb $(TILE_VIEWS_SIGNATURE)
	$(call run_step,$(TILE_ENV) VIEW_CORNER=$* $(ROUTER_RUN) flow/tile/views.tcl,$(TILE_DIR)/views_$*.log,tile $* view,$(TILE_DIR))

$(TILE_SHIFT_VIEW_LIBS): $(TILE_DIR)/views/$(TILE)_shift_%.lib: $(TILE_DIR)/final.odb $(TILE_VIEWS_SIGNATURE)
	$(call run_step,$(TILE_ENV) VIEW_MODE=shift VIEW_CORNER=$* $(ROUTER_RUN) flow/tile/views.tcl,$(TILE_DIR)/views_shift_$*.log,tile shift $* view,$(TILE_DIR))

# The routed tile's slow view, from before the spare stage, with the abstract. The top's
# synthesis and placement read these: the spare stage reroutes a few nets beside the spares'
# pins, which moves the tile's arcs by hundredths of a picosecond, and synthesis gave another
# netlist for that. The top's clock tree and every later step read the final views.
TILE_ROUTED_VIEWS := $(TILE_DIR)/views_6_route
$(TILE_ROUTED_VIEWS)/$(TILE)_ss.lib: $(TILE_DIR)/6_route.odb $(TILE_VIEWS_SIGNATURE)
	$(call run_step,$(TILE_ENV) VIEW_STAGE=6_route VIEW_CORNER=ss $(ROUTER_RUN) flow/tile/views.tcl,$(TILE_DIR)/views_6_route_ss.log,tile routed ss view,$(TILE_DIR))

$(TILE_ROUTED_VIEWS)/$(TILE).lef: $(TILE_DIR)/views/$(TILE).lef
	@mkdir -p $(@D)
	cp $< $@

$(TILE_DIR)/views/$(TILE).gds: $(TILE_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@

$(TILE_DIR)/equivalence.pass: $(TILE_DIR)/place.v $(TILE_DIR)/synth.v $(call signature,tile-equivalence,$(TILE_FILES) $(EQUIV_SCRIPT))
	@rm -f $@
	$(call run_step,EQ_DIR=$(TILE_DIR)/eq EQ_TOP=$(TILE) EQ_NETLIST=$(TILE_DIR)/place.v \
	  EQ_STAGES=$(TILE_DIR)/synth_stages EQ_CLOCKS=clk_core EQ_CONSTANTS="scan_en=0" \
	  EQ_REMOVE_PORTS=scan_out EQ_LIBS="$(PLATFORM_LIBS_SS)" EQ_FILES="$(TILE_FILES)" \
	  SYNTH=$(SYNTH) THREADS=$(THREADS) $(EQUIV_RUN),$(TILE_DIR)/equivalence.log,tile equivalence,$(TILE_DIR))
	@tail -n 1 $(TILE_DIR)/equivalence.log
	@touch $@

# The routed netlist against the RTL, by the same proof as the placed one
$(TILE_DIR)/equivalence_final.pass: $(TILE_DIR)/final.v $(TILE_DIR)/synth.v $(call signature,tile-equivalence-final,$(TILE_FILES) $(EQUIV_SCRIPT))
	@rm -f $@
	$(call run_step,EQ_DIR=$(TILE_DIR)/eq_final EQ_TOP=$(TILE) EQ_NETLIST=$(TILE_DIR)/final.v \
	  EQ_STAGES=$(TILE_DIR)/synth_stages EQ_CLOCKS=clk_core EQ_CONSTANTS="scan_en=0" \
	  EQ_REMOVE_PORTS=scan_out EQ_LIBS="$(PLATFORM_LIBS_SS)" EQ_FILES="$(TILE_FILES)" \
	  SYNTH=$(SYNTH) THREADS=$(THREADS) $(EQUIV_RUN),$(TILE_DIR)/equivalence_final.log,tile routed equivalence,$(TILE_DIR))
	@tail -n 1 $(TILE_DIR)/equivalence_final.log
	@echo "EQUIVALENCE PASS: $(TILE_DIR)/final.v equals the RTL at every output but scan_out, with scan_en held at 0"
	@touch $@

tile-clean:
	rm -rf $(TILE_DIR)

# ------------------------------------------------------------------
# mpic_top
# ------------------------------------------------------------------

-include flow/top/top.mk

clean: tile-clean

# ------------------------------------------------------------------
# Continuous integration: the README's test command is `make ci`
# ------------------------------------------------------------------

# Function of both levels, of revision 1 and of the D = 6 copies, the crossings' reset sweep, the tile
# through placement with its equivalence check, the early sign-off of each
# level, and the floorplan and scan targets on the placed tile; for the
# 1.125 GHz grade, its generated constraints and its tile through placement
# with the early sign-off (flow/grade.mk).
CI_DIR := $(BUILD)/ci
SIGNOFF := signoff
SIGNOFF_JOBS := 8

.PHONY: ci ci-function ci-crossings ci-tile-flow ci-early ci-floorplan
ci: ci-function ci-crossings ci-tile-flow ci-early ci-floorplan grade-constraints ci-grade-early

# The goals check stays with the whole sign-off: the locked outline is a goal, and a
# run of the function checks alone measures no layout.
ci-function: revision1-source
	$(SIGNOFF) run signoff/mpic_tile.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/tile-function
	$(SIGNOFF) run signoff/mpic_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/top-function
	$(SIGNOFF) run signoff/mpic_top_rev1.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/revision1-function
	$(MAKE) GRADE=d6 sources
	$(SIGNOFF) run signoff/mpic_tile_d6.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/d6-tile-function
	$(SIGNOFF) run signoff/mpic_top_d6.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_DIR)/d6-top-function

# The crossings' reset sweep passes on revision 1's sources and is seen to fail on the frozen ones
ci-crossings: crossing-reset-sim crossing-reset-sim-frozen

ci-tile-flow: tile-place tile-equivalence

ci-early: tile-place tile-views top-synth
	$(SIGNOFF) run signoff/mpic_tile.toml --early $(TILE_DIR)/4_place.def -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/mpic_top.toml --early $(TOP_DIR)/synth.v -j $(SIGNOFF_JOBS)

ci-floorplan: tile-place
	CHECK_DB=$(TILE_DIR)/4_place.odb SCAN_STITCHED=1 CHECK_SYNTH=$(TILE_DIR)/synth.v $(ROUTER_RUN) scripts/check_floorplan.tcl
	CHECK_DB=$(TILE_DIR)/4_place.odb $(ROUTER_RUN) scripts/slvt_share.tcl

-include flow/checks.mk
-include flow/handoff.mk
include flow/drc.mk

# ------------------------------------------------------------------
# Sign-off: every level from the sources to GDS, then the command and the
# project's own checks, for both speed grades, the low-power build and the D = 6
# derivative. Run it alone, from a clean checkout. The low-power and D = 6 blocks'
# runs start after their tiles' have ended, because a block counts each tile at
# that run's power.
# ------------------------------------------------------------------

.PHONY: signoff signoff-tile signoff-top own-checks power-sources-tile power-sources-top floorplan-top picture

SIGNOFF_SUMMARY := $(BUILD)/signoff_summary.txt

# One part of the whole run: its log, its verdict line in the summary, and no
# stop on a failure, so that every part runs and the summary lists each miss
# $(1) part, $(2) command, $(3) log
define signoff_part
start=$$(date +%s); $(2) > $(3) 2>&1; status=$$?; \
verdict=$$(grep -h '^SIGNOFF ' $(3) | tail -n 1); \
[ -n "$$verdict" ] || verdict=$$([ $$status -eq 0 ] && echo pass || echo "FAIL (exit $$status, see $(3))"); \
[ $$status -eq 0 ] || case "$$verdict" in FAIL*) ;; *) verdict="FAIL (exit $$status): $$verdict" ;; esac; \
printf '%-24s %s, %d min\n' "$(1)" "$$verdict" $$(( ($$(date +%s) - start + 30) / 60 )) | tee -a $(SIGNOFF_SUMMARY)
endef

# The 1.125 GHz and low-power blocks' layouts run one after the other, since both first bring
# the shared copy of revision 1's sources up to date and two makes at once race on its checksum
# file. The D = 6 block works from a copy of its own.
#
# DRC: the command's run of each level checks its own draw of windows (seed 0). The other
# draws stand recorded in runs/drc_draws.csv, keyed by what they checked, and the run ends by
# adding up each level's coverage against what it built (flow/drc.mk).

signoff:
	@mkdir -p $(BUILD)/logs
	@echo "Sign-off of commit $$(git rev-parse --short HEAD), started $$(date -u '+%Y-%m-%d %H:%M UTC')" | tee $(SIGNOFF_SUMMARY)
	@$(call signoff_part,tile layout,$(MAKE) tile-final tile-views power-sources-tile,$(BUILD)/logs/tile_layout.log)
	@( $(call signoff_part,mpic_tile sign-off,$(SIGNOFF) run signoff/mpic_tile.toml -j $(SIGNOFF_JOBS),$(BUILD)/logs/signoff_tile.log) ) & \
	( $(call signoff_part,top layout,$(MAKE) top-final top-views power-sources-top,$(BUILD)/logs/top_layout.log) && \
	  $(call signoff_part,revision 1 layout,$(MAKE) revision1-layout,$(BUILD)/logs/revision1_layout.log) ) & \
	( $(call signoff_part,1.125 GHz tile layout,$(MAKE) GRADE=1125 grade-constraints tile-final tile-views power-sources-tile,$(BUILD)/logs/tile_1125_layout.log) ) & \
	( $(call signoff_part,low-power tile layout,$(MAKE) GRADE=lp tile-final tile-views power-sources-tile,$(BUILD)/logs/tile_lp_layout.log) ) & \
	( $(call signoff_part,D = 6 tile layout,$(MAKE) GRADE=d6 sources tile-final tile-views power-sources-tile,$(BUILD)/logs/tile_d6_layout.log) ) & \
	wait
	@( $(call signoff_part,mpic_top sign-off,$(SIGNOFF) run signoff/mpic_top.toml -j $(SIGNOFF_JOBS),$(BUILD)/logs/signoff_top.log) ) & \
	( $(call signoff_part,own checks,$(MAKE) -k own-checks,$(BUILD)/logs/own_checks.log) ) & \
	( $(call signoff_part,1.125 GHz top layout,$(MAKE) GRADE=1125 top-final top-views power-sources-top,$(BUILD)/logs/top_1125_layout.log); \
	  $(call signoff_part,low-power top layout,$(MAKE) GRADE=lp top-final top-views power-sources-top,$(BUILD)/logs/top_lp_layout.log) ) & \
	( $(call signoff_part,D = 6 top layout,$(MAKE) GRADE=d6 top-final top-views power-sources-top,$(BUILD)/logs/top_d6_layout.log) ) & \
	wait
	@( $(call signoff_part,mpic_top_rev1 sign-off,$(SIGNOFF) run signoff/mpic_top_rev1.toml -j $(SIGNOFF_JOBS),$(BUILD)/logs/signoff_rev1.log) ) & \
	( $(call signoff_part,revision 1 own checks,$(MAKE) -k revision1-own-checks,$(BUILD)/logs/revision1_own_checks.log) ) & \
	( $(call signoff_part,1.125 GHz own checks,$(MAKE) -k GRADE=1125 own-checks,$(BUILD)/logs/own_checks_1125.log) ) & \
	( $(call signoff_part,low-power own checks,$(MAKE) -k GRADE=lp own-checks,$(BUILD)/logs/own_checks_lp.log) ) & \
	( $(call signoff_part,D = 6 own checks,$(MAKE) -k GRADE=d6 own-checks,$(BUILD)/logs/own_checks_d6.log) ) & \
	wait
	@( $(call signoff_part,mpic_tile_1125 sign-off,$(SIGNOFF) run signoff/mpic_tile_1125.toml -j $(SIGNOFF_JOBS),$(BUILD)/logs/signoff_tile_1125.log) && \
	  $(call signoff_part,mpic_top_1125 sign-off,$(SIGNOFF) run signoff/mpic_top_1125.toml -j $(SIGNOFF_JOBS),$(BUILD)/logs/signoff_top_1125.log) && \
	  $(call signoff_part,mpic_tile_lp sign-off,$(SIGNOFF) run signoff/mpic_tile_lp.toml -j $(SIGNOFF_JOBS),$(BUILD)/logs/signoff_tile_lp.log) && \
	  $(call signoff_part,mpic_top_lp sign-off,$(SIGNOFF) run signoff/mpic_top_lp.toml -j $(SIGNOFF_JOBS),$(BUILD)/logs/signoff_top_lp.log) && \
	  $(call signoff_part,mpic_tile_d6 sign-off,$(SIGNOFF) run signoff/mpic_tile_d6.toml -j $(SIGNOFF_JOBS),$(BUILD)/logs/signoff_tile_d6.log) && \
	  $(call signoff_part,mpic_top_d6 sign-off,$(SIGNOFF) run signoff/mpic_top_d6.toml -j $(SIGNOFF_JOBS),$(BUILD)/logs/signoff_top_d6.log) ) & \
	wait
	@$(call signoff_part,top drop (own),$(MAKE) top-ir,$(BUILD)/logs/top_ir.log)
	@$(call signoff_part,revision 1 drop (own),$(MAKE) revision1-top-ir,$(BUILD)/logs/revision1_top_ir.log)
	@$(call signoff_part,1.125 GHz top drop (own),$(MAKE) GRADE=1125 top-ir,$(BUILD)/logs/top_ir_1125.log)
	@$(call signoff_part,low-power top drop (own),$(MAKE) GRADE=lp top-ir,$(BUILD)/logs/top_ir_lp.log)
	@$(call signoff_part,D = 6 top drop (own),$(MAKE) GRADE=d6 top-ir,$(BUILD)/logs/top_ir_d6.log)
	@$(call signoff_part,hand-off views,$(MAKE) handoff,$(BUILD)/logs/handoff.log)
	@$(call signoff_part,1.125 GHz hand-off views,$(MAKE) GRADE=1125 handoff,$(BUILD)/logs/handoff_1125.log)
	@$(call signoff_part,low-power hand-off views,$(MAKE) GRADE=lp handoff,$(BUILD)/logs/handoff_lp.log)
	@$(call signoff_part,D = 6 hand-off views,$(MAKE) GRADE=d6 handoff,$(BUILD)/logs/handoff_d6.log)
	@$(call signoff_part,revision 1 estimate-loop report,$(MAKE) estimate-loop-doc RUN_NAME="$(or $(RUN_NAME),signoff-$$(git rev-parse --short HEAD))",$(BUILD)/logs/estimate_loop.log)
	@$(call signoff_part,1.125 GHz estimate-loop report,$(MAKE) GRADE=1125 estimate-loop-doc RUN_NAME="$(or $(RUN_NAME),signoff-$$(git rev-parse --short HEAD))",$(BUILD)/logs/estimate_loop_1125.log)
	@$(call signoff_part,low-power estimate-loop report,$(MAKE) GRADE=lp estimate-loop-doc RUN_NAME="$(or $(RUN_NAME),signoff-$$(git rev-parse --short HEAD))",$(BUILD)/logs/estimate_loop_lp.log)
	@$(call signoff_part,D = 6 estimate-loop report,$(MAKE) GRADE=d6 estimate-loop-doc RUN_NAME="$(or $(RUN_NAME),signoff-$$(git rev-parse --short HEAD))",$(BUILD)/logs/estimate_loop_d6.log)
	@$(call signoff_part,earlier tile and 1.2 DEFs,$(MAKE) release-defs,$(BUILD)/logs/release_defs.log)
	@grep -E '^(scan-sim|reset-sim|FLOORPLAN|SLVT|FLAT|SPARES|PLACES|PORT SKEW|EQUIVALENCE)' $(BUILD)/logs/own_checks.log | sed 's/^/  /' | tee -a $(SIGNOFF_SUMMARY) || true
	@grep -E '^(scan-sim|reset-sim|crossing-reset-sim|FLOORPLAN|SLVT|FLAT|SPARES|PORT SKEW)' $(BUILD)/logs/revision1_own_checks.log | sed 's/^/  revision 1: /' | tee -a $(SIGNOFF_SUMMARY) || true
	@grep -E '^(scan-sim|reset-sim|FLOORPLAN|SLVT|FLAT|SPARES|PORT SKEW|EQUIVALENCE)' $(BUILD)/logs/own_checks_1125.log | sed 's/^/  1.125 GHz: /' | tee -a $(SIGNOFF_SUMMARY) || true
	@grep -E '^(scan-sim|reset-sim|FLOORPLAN|SLVT|FLAT|SPARES|PORT SKEW|EQUIVALENCE)' $(BUILD)/logs/own_checks_lp.log | sed 's/^/  low power: /' | tee -a $(SIGNOFF_SUMMARY) || true
	@grep -E '^(scan-sim|reset-sim|FLOORPLAN|SLVT|FLAT|SPARES|PORT SKEW|EQUIVALENCE|floorplan-top)' $(BUILD)/logs/own_checks_d6.log | sed 's/^/  D = 6: /' | tee -a $(SIGNOFF_SUMMARY) || true
	@grep -E '^TOP IR' $(BUILD)/logs/top_ir.log | sed 's/^/  /' | tee -a $(SIGNOFF_SUMMARY) || true
	@grep -E '^TOP IR' $(BUILD)/logs/revision1_top_ir.log | sed 's/^/  revision 1: /' | tee -a $(SIGNOFF_SUMMARY) || true
	@grep -E '^TOP IR' $(BUILD)/logs/top_ir_1125.log | sed 's/^/  1.125 GHz: /' | tee -a $(SIGNOFF_SUMMARY) || true
	@grep -E '^TOP IR' $(BUILD)/logs/top_ir_lp.log | sed 's/^/  low power: /' | tee -a $(SIGNOFF_SUMMARY) || true
	@grep -E '^TOP IR' $(BUILD)/logs/top_ir_d6.log | sed 's/^/  D = 6: /' | tee -a $(SIGNOFF_SUMMARY) || true
	@grep -E '^ARCS' $(BUILD)/logs/handoff.log | sed 's/^/  /' | tee -a $(SIGNOFF_SUMMARY) || true
	@grep -E '^ARCS' $(BUILD)/logs/handoff_1125.log | sed 's/^/  1.125 GHz: /' | tee -a $(SIGNOFF_SUMMARY) || true
	@grep -E '^ARCS' $(BUILD)/logs/handoff_lp.log | sed 's/^/  low power: /' | tee -a $(SIGNOFF_SUMMARY) || true
	@grep -E '^(ARCS|handoff: .* lists the )' $(BUILD)/logs/handoff_d6.log | sed 's/^/  D = 6: /' | tee -a $(SIGNOFF_SUMMARY) || true
	@$(call signoff_part,DRC draws of the runs,$(MAKE) drc-signoff-draws DRC_RUN_NAME="$(or $(RUN_NAME),signoff-$$(git rev-parse --short HEAD))",$(BUILD)/logs/drc_signoff_draws.log)
	@$(call signoff_part,DRC coverage,$(MAKE) drc-coverage-all,$(BUILD)/logs/drc_coverage.log)
	@grep -E '^drc-coverage' $(BUILD)/logs/drc_coverage.log | grep -v 'not yet checked' | sed 's/^/  /' | tee -a $(SIGNOFF_SUMMARY) || true
	@echo "finished $$(date -u '+%Y-%m-%d %H:%M UTC')" | tee -a $(SIGNOFF_SUMMARY)
	@if grep -qE 'FAIL|SIGNOFF (OPEN|PARTIAL)' $(SIGNOFF_SUMMARY); then echo "not signed off"; exit 1; fi
	@echo "signed off"


signoff-tile: tile-final tile-views power-sources-tile
	$(SIGNOFF) run signoff/mpic_tile.toml -j $(SIGNOFF_JOBS)

signoff-top: top-final top-views power-sources-top
	$(SIGNOFF) run signoff/mpic_top.toml -j $(SIGNOFF_JOBS)

# The committed feed points of the drop analysis must follow the grids just
# built: regenerate them into build/ and compare all but the header. The script's
# defaults are the 1.0625 GHz grade's files, so the grade's own are named.
# $(1) level, $(2) configuration
define power_sources_current
	@mkdir -p $(BUILD)/power
	python3 scripts/power_sources.py $(1) --csv $(TILE_DIR)/pdn_crossings.csv --def $(TOP_DIR)/final.def \
	  --out $(BUILD)/power/$(2).power.toml
	@if ! diff <(grep -v '^#' signoff/$(2).power.toml) <(grep -v '^#' $(BUILD)/power/$(2).power.toml) > /dev/null; then \
	  echo "signoff/$(2).power.toml is stale: run scripts/power_sources.py again"; exit 1; \
	fi
endef

power-sources-tile: tile-final
	$(call power_sources_current,tile,mpic_tile$(GRADE_SUFFIX))

power-sources-top: top-final
	$(call power_sources_current,top,mpic_top$(GRADE_SUFFIX))

# port-skew reads the tile's parasitics that flat-timing extracts, so it comes after it. The
# places of release 1.1's tile hold for the 1.0625 GHz grade alone.
own-checks: scan-sim-tile scan-sim-top reset-sim flat-timing port-skew floorplan-top spare-report-tile spare-report-top tile-equivalence-final \
  $(if $(filter 1062,$(GRADE)),tile-places)
	CHECK_DB=$(TILE_DIR)/final.odb SCAN_STITCHED=1 CHECK_SYNTH=$(TILE_DIR)/synth.v $(ROUTER_RUN) scripts/check_floorplan.tcl
	CHECK_DB=$(TILE_DIR)/final.odb $(ROUTER_RUN) scripts/slvt_share.tcl
	CHECK_DB=$(TOP_DIR)/final.odb CHECK_LEFS=$(TILE_DIR)/views/$(TILE).lef $(ROUTER_RUN) scripts/slvt_share.tcl

# South pins where the FFE and the MLSE abut, as the build's settings name them (release 1.0's
# for the product's builds). The routed block keeps them, and the committed file must be what
# scripts/south_pins.py writes from the build's pin order; its comment lines are left out.
TOP_SOUTH_PINS := $(call grade_setting,top_south_pins)
SOUTH_PINS_BUILT := $(BUILD)/south_pins/$(notdir $(TOP_SOUTH_PINS))
south_pins_diff = diff <(grep -v '^\#' $(TOP_SOUTH_PINS)) <(grep -v '^\#' $(SOUTH_PINS_BUILT))

define south_pins_current
	$(call need_file,$(1),$(TOP_DIR)/pin_order.csv,pin-order file)
	$(call need_file,$(1),$(TOP_SOUTH_PINS),south-pin file)
	@mkdir -p $(dir $(SOUTH_PINS_BUILT))
	@python3 scripts/south_pins.py $(TOP_DIR)/pin_order.csv -o $(SOUTH_PINS_BUILT) --placed-by "the build in $(TOP_DIR)" > /dev/null
	@if $(south_pins_diff) > /dev/null; then \
	  echo "$(1): PASS, $(TOP_SOUTH_PINS) is what scripts/south_pins.py writes from $(TOP_DIR)/pin_order.csv"; \
	else \
	  $(south_pins_diff) | head -n 10; \
	  echo "$(1): FAIL, $(TOP_SOUTH_PINS) differs from what scripts/south_pins.py writes from $(TOP_DIR)/pin_order.csv"; exit 1; \
	fi
endef

.PHONY: south-pins south-pins-current
south-pins-current:
	$(call south_pins_current,$@)

floorplan-top: top-final
	$(call south_pins_current,$@)
	CHECK_DB=$(TOP_DIR)/final.odb CHECK_LEFS=$(TILE_DIR)/views/$(TILE).lef SCAN_STITCHED=1 \
	  CHECK_CROSSINGS=$(TILE_DIR)/pdn_crossings.csv CHECK_PIN_ORDER=$(TOP_DIR)/pin_order.csv \
	  CHECK_SOUTH_PINS=$(TOP_SOUTH_PINS) $(ROUTER_RUN) scripts/check_floorplan.tcl

# The build's south-pin file from its pin order, to be committed. A committed file is the interface
# that the neighbours are drawn to, so one with other pins is replaced only with SOUTH_PINS_REPLACE=1.
south-pins: $(TOP_DIR)/pin_order.csv
	@mkdir -p $(dir $(SOUTH_PINS_BUILT))
	python3 scripts/south_pins.py $< -o $(SOUTH_PINS_BUILT) \
	  --placed-by "the $(call grade_setting,grade_name) at commit $$(git rev-parse --short HEAD)"
	@if [ -f $(TOP_SOUTH_PINS) ] && $(south_pins_diff) > /dev/null; then \
	  echo "$@: $(TOP_SOUTH_PINS) already lists these pins and is left as it is"; \
	elif [ -f $(TOP_SOUTH_PINS) ] && [ "$(SOUTH_PINS_REPLACE)" != 1 ]; then \
	  $(south_pins_diff) | head -n 10; \
	  echo "$@: FAIL, $(TOP_SOUTH_PINS) lists other pins than $<, and SOUTH_PINS_REPLACE=1 would replace it"; exit 1; \
	else \
	  cp $(SOUTH_PINS_BUILT) $(TOP_SOUTH_PINS); \
	  echo "$@: wrote $(TOP_SOUTH_PINS) with the $$(grep -c ',S,' $<) south pins of $<"; \
	fi

# The block's drop with each tile drawing its current at its crossings, from the
# power of the block's and the tile's sign-off runs (run them first)
.PHONY: top-ir
top-ir: top-final
	IR_DEF=$(TOP_DIR)/final.def IR_TILE_LEF=$(TILE_DIR)/views/$(TILE).lef \
	  IR_POWER=$(BUILD)/signoff/$(TOP_NAME)/power/instances.tsv \
	  IR_TILE_REPORT=$(BUILD)/signoff/mpic_tile$(GRADE_SUFFIX)/report.json \
	  IR_SOURCES=signoff/mpic_top$(GRADE_SUFFIX).power.toml IR_CROSSINGS=$(TILE_DIR)/pdn_crossings.csv IR_OUT=$(TOP_DIR)/ir \
	  IR_LIMIT_PCT=1.0 IR_VOLTS=0.7 openroad -no_splash -threads $(THREADS) -exit scripts/top_ir.tcl

# Pictures of each build's routed block, doc/layout.png (release 1.2's), doc/layout_1125.png and so
# on, and doc/layout_rev1.png from revision 1's block (make revision1-picture), which the README shows.
picture: top-final tile-views
	PICTURE_DEF=$(TOP_DIR)/final.def PICTURE_LEFS=$(TILE_DIR)/views/$(TILE).lef PICTURE_OUT=doc/layout$(patsubst $(TOP)%,%,$(TOP_NAME)).png \
	  QT_QPA_PLATFORM=offscreen openroad -no_splash -exit scripts/layout_picture.tcl

# Release documents made from the final runs
-include flow/report.mk
include flow/revision1.mk
include flow/sources.mk
include flow/crossings.mk
include flow/grade.mk
