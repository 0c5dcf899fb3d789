# Patched copies of the sources for a build whose settings name a source patch
# Included by the Makefile after flow/revision1.mk.
#
# The tile's copy is rtl/ and tb/ with the build's patch. The block's copy also
# carries register bank revision 1, so it takes revision 1's patches first. Each
# copy is made anew whenever a patch or a source changes, and patches apply
# without fuzz.

.PHONY: sources
sources: $(TILE_SOURCE_READY) $(TOP_SOURCE_READY)

define patched_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl tb $(1)/
	$(foreach patch,$(2),patch -p1 -F 0 --batch --no-backup-if-mismatch -d $(1) -i $(abspath $(patch))
	)
endef

ifneq ($(SOURCE_PATCH),)
$(TILE_SOURCE_READY): $(call signature,tile-source,$(SOURCE_PATCH) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) \
  designs/$(TILE).json scripts/relocate_design.py)
	$(call patched_copy,$(TILE_SRC),$(SOURCE_PATCH))
	python3 scripts/relocate_design.py designs/$(TILE).json --copy $(TILE_SRC) --out $@

ifdef TOP_SRC
$(TOP_SOURCE_READY): $(call signature,top-source,$(REV1_PATCHES) $(SOURCE_PATCH) \
  $(wildcard rtl/*.sv) $(wildcard tb/*.sv) designs/$(TOP).json scripts/relocate_design.py)
	$(call patched_copy,$(TOP_SRC),$(REV1_PATCHES) $(SOURCE_PATCH))
	python3 scripts/relocate_design.py designs/$(TOP).json --copy $(TOP_SRC) \
	  --run "$(REV1_RUNS)" --after +test=apb_errors --out $@
endif
endif
