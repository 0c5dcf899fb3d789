# Speed grades and the low-power build: generated constraints, the earlier releases' layouts,
# and the early checks in CI. Included by the Makefile after the flows' rules.

# The 1.125 GHz grade's constraints come from the 1.0625 GHz grade's by scripts/grade_sdc.py
# ($(1) level, $(2) base, $(3) generated file). They are regenerated here and compared with
# the committed copies.
GRADE_SDC_DIR := $(BUILD)/grade_sdc
GRADE_1125_SDCS := tile:constraints/mpic_tile.func.sdc:constraints/mpic_tile_1125.func.sdc \
  top:constraints/mpic_top.func.sdc:constraints/mpic_top_1125.func.sdc \
  top:constraints/mpic_top.shift.sdc:constraints/mpic_top_1125.shift.sdc

.PHONY: grade-constraints
grade-constraints:
	@mkdir -p $(GRADE_SDC_DIR)
	@status=0; for entry in $(GRADE_1125_SDCS); do \
	  IFS=: read level base file <<< "$$entry"; \
	  python3 scripts/grade_sdc.py --settings flow/grades/1125.tcl --level $$level --base $$base \
	    --out $(GRADE_SDC_DIR)/$$(basename $$file) > /dev/null || { status=1; continue; }; \
	  if cmp -s $$file $(GRADE_SDC_DIR)/$$(basename $$file); then echo "grade-constraints: $$file current"; \
	  else echo "grade-constraints: FAIL, $$file differs from what scripts/grade_sdc.py writes"; status=1; fi; \
	done; exit $$status

# The tiles and release 1.2's block keep the final DEFs of the earlier clean runs: the 1.0625 GHz
# tile and 1.2's block those of release 1.3's run C05, the 1.125 GHz tile that of release 1.4's
# run C06 and the low-power tile that of release 1.5's run C07. The blocks built from revision 1's
# sources carry the crossings' reset mend, so the other lines of those records name layouts that
# make no longer builds.
RELEASE_DEFS := C05:build/mpic_tile/final.def C05:build/mpic_top/final.def C06:build/mpic_tile_1125/final.def \
  C07:build/mpic_tile_lp/final.def

.PHONY: release-defs
release-defs:
	@status=0; \
	for entry in $(RELEASE_DEFS); do \
	  run=$${entry%%:*}; def=$${entry#*:}; \
	  grep "  $$def\$$" runs/$${run}_final_defs.sha256 | sha256sum --check --quiet \
	    && echo "release-defs: PASS, $$def as in $$run" || { echo "release-defs: FAIL, $$def differs from $$run's"; status=1; }; \
	done; \
	exit $$status

# The 1.125 GHz grade's tile through placement with its early sign-off. The low-power tile
# runs the product tile's RTL and stage scripts, which CI takes through placement already,
# and left CI to make room for the D = 6 copies' function checks.
.PHONY: ci-grade-early
ci-grade-early:
	$(MAKE) GRADE=1125 tile-place
	$(SIGNOFF) run signoff/mpic_tile_1125.toml --early $(BUILD)/mpic_tile_1125/4_place.def -j $(SIGNOFF_JOBS) \
	  --out $(CI_DIR)/grade-tile-early
