# Register bank revision 1: the patched sources of the top
# Included by the Makefile after the release rules.

REV1_DIR := $(BUILD)/mpic_top_rev1
REV1_SRC := $(REV1_DIR)/src
REV1_RTL_PATCH := eco/revision1_rtl.patch
REV1_BENCH_PATCH := eco/revision1_bench.patch
REV1_DESIGN := $(REV1_SRC)/designs/mpic_top.json
REV1_RUNS := +test=status_error

.PHONY: revision1-source
revision1-source: $(REV1_DESIGN)

# The copy is made anew from the released rtl/ and tb/ whenever a patch or a source changes.
# Patches apply without fuzz, so a hunk that no longer fits stops the rule.
$(REV1_DESIGN): $(call shared_signature,revision1-source,$(REV1_RTL_PATCH) $(REV1_BENCH_PATCH) \
  $(wildcard rtl/*.sv) $(wildcard tb/*.sv) designs/mpic_top.json scripts/relocate_design.py)
	rm -rf $(REV1_SRC)
	mkdir -p $(REV1_SRC)
	cp -r rtl tb $(REV1_SRC)/
	patch -p1 -F 0 --batch --no-backup-if-mismatch -d $(REV1_SRC) -i $(abspath $(REV1_RTL_PATCH))
	patch -p1 -F 0 --batch --no-backup-if-mismatch -d $(REV1_SRC) -i $(abspath $(REV1_BENCH_PATCH))
	python3 scripts/relocate_design.py designs/mpic_top.json --copy $(REV1_SRC) \
	  --run "$(REV1_RUNS)" --after +test=apb_errors --out $@
