# Register bank revision 1: the patched sources of the top, and revision 1's block
# Included by the Makefile after the release rules.

REV1_DIR := $(BUILD)/mpic_top_rev1
REV1_SRC := $(REV1_DIR)/src
REV1_RTL_PATCH := eco/revision1_rtl.patch
REV1_BENCH_PATCH := eco/revision1_bench.patch
# The crossings' reset mend comes with revision 1's sources, so every block built from them has it.
CROSSING_RTL_PATCH := eco/crossing_reset_rtl.patch
CROSSING_BENCH_PATCH := eco/crossing_reset_bench.patch
REV1_PATCHES := $(REV1_RTL_PATCH) $(REV1_BENCH_PATCH) $(CROSSING_RTL_PATCH) $(CROSSING_BENCH_PATCH)
REV1_DESIGN := $(REV1_SRC)/designs/mpic_top.json
REV1_RUNS := +test=status_error

.PHONY: revision1-source
revision1-source: $(REV1_DESIGN)

# The copy is made anew from the released rtl/ and tb/ whenever a patch or a source changes.
# Patches apply without fuzz, so a hunk that no longer fits stops the rule.
$(REV1_DESIGN): $(call shared_signature,revision1-source,$(REV1_PATCHES) \
  $(wildcard rtl/*.sv) $(wildcard tb/*.sv) designs/mpic_top.json scripts/relocate_design.py)
	rm -rf $(REV1_SRC)
	mkdir -p $(REV1_SRC)
	cp -r rtl tb $(REV1_SRC)/
	for patch in $(abspath $(REV1_PATCHES)); do \
	  patch -p1 -F 0 --batch --no-backup-if-mismatch -d $(REV1_SRC) -i $$patch || exit 1; \
	done
	python3 scripts/relocate_design.py designs/mpic_top.json --copy $(REV1_SRC) \
	  --run "$(REV1_RUNS)" --after +test=apb_errors --out $@

# ------------------------------------------------------------------
# Revision 1's block
# ------------------------------------------------------------------

# The 1.0625 GHz block laid out from revision 1's sources by the block's own rules, into the folder
# and under the name of its configuration. Release 1.2's block, built from rtl/, stays beside it.
REV1_MAKE = $(MAKE) --no-print-directory TOP_NAME=mpic_top_rev1 TOP_SOURCES=revision1 CHECKS_DIR=$(BUILD)/checks_rev1

.PHONY: revision1-layout revision1-final revision1-views revision1-own-checks revision1-flat-timing \
  revision1-top-ir handoff-revision1 revision1-picture
revision1-layout:
	$(REV1_MAKE) top-final top-views power-sources-top

revision1-final:
	$(REV1_MAKE) top-final

revision1-views:
	$(REV1_MAKE) top-views

# As in own-checks, the drop check is left out, because it reads the power of revision 1's sign-off run.
revision1-own-checks:
	$(REV1_MAKE) -k scan-sim-top reset-sim crossing-reset-sim flat-timing port-skew floorplan-top spare-report-top \
	  RESET_RTL=$(REV1_SRC)/rtl
	CHECK_DB=$(REV1_DIR)/final.odb CHECK_LEFS=$(TILE_DIR)/views/$(TILE).lef $(ROUTER_RUN) scripts/slvt_share.tcl

# Flat timing alone, which the product's estimate-loop page reads (flow/report.mk)
revision1-flat-timing:
	$(REV1_MAKE) flat-timing

revision1-top-ir:
	$(REV1_MAKE) top-ir

revision1-picture:
	$(REV1_MAKE) picture

ifeq ($(TOP_NAME),mpic_top)
handoff: handoff-revision1
endif
handoff-revision1:
	$(REV1_MAKE) handoff-top
