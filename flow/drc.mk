# DRC of every window of a die, by successive sampled draws
# Included by the Makefile after the sign-off variables.
#
# The sign-off command runs the ASAP7 deck on a draw of the die's 10 um windows:
# 36 of them or a fifth, whichever is more, favouring windows with more wires.
# This target draws again with the next seed until each window has been checked
# once. Clean draws of unchanged inputs are kept, so a run stopped by its budget
# goes on from there the next time.
#
# At -j 4 a tile draw takes 5 minutes and its 56 windows take 16 draws from
# seed 0; a block draw takes 27 minutes and its 1005 windows take 83 draws.
#
#   make drc-draws DRC_CONFIG=mpic_top DRC_DRAWS_BUDGET_MIN=240

SIGNOFF ?= signoff
DRC_CONFIG ?= mpic_tile
DRC_CONFIG_FILE = signoff/$(DRC_CONFIG).toml
DRC_DRAWS_DIR = $(BUILD)/drc_draws/$(DRC_CONFIG)
DRC_DRAWS_JOBS ?= 4
DRC_DRAWS_FIRST_SEED ?= 0
DRC_DRAWS_MAX ?= 200
DRC_DRAWS_BUDGET_MIN ?=
DRC_DRAWS_KEEP_GOING ?=
DRC_WINDOWS := python3 scripts/drc_windows.py

.PHONY: drc-draws

# A draw cut short by the budget leaves no record and is run again next time. The
# command passes the stop on to its deck runs, which take a few seconds to end.
# Without DRC_DRAWS_KEEP_GOING the draws stop at the first one that fails.
#
# A clean draw drops its window cuts and database copy once recorded: a block draw
# holds 1.7 GB, and full coverage of mpic_top would fill the disk.
drc-draws:
	@test -f "$(DRC_CONFIG_FILE)" -a $(words $(DRC_CONFIG)) -eq 1 || \
	  { echo "drc-draws $(DRC_CONFIG): FAIL, configuration '$(DRC_CONFIG_FILE)' is missing"; exit 1; }
	@mkdir -p $(DRC_DRAWS_DIR)
	@$(DRC_WINDOWS) prune $(DRC_DRAWS_DIR) --config $(DRC_CONFIG_FILE)
	@start=$$(date +%s); stopped=; \
	budget=$$(( $(or $(DRC_DRAWS_BUDGET_MIN),0) * 60 )); \
	seed=$(DRC_DRAWS_FIRST_SEED); last=$$(( $(DRC_DRAWS_FIRST_SEED) + $(DRC_DRAWS_MAX) - 1 )); \
	until $(DRC_WINDOWS) complete $(DRC_DRAWS_DIR); do \
	  run=$(DRC_DRAWS_DIR)/seed$$seed; \
	  if [ -f $$run.json ]; then \
	    echo "seed $$seed: kept from an earlier run"; seed=$$(( seed + 1 )); continue; \
	  fi; \
	  if [ $$seed -gt $$last ]; then \
	    stopped="DRC_DRAWS_MAX of $(DRC_DRAWS_MAX) draws reached"; break; \
	  fi; \
	  limit=; \
	  if [ $$budget -gt 0 ]; then \
	    left=$$(( budget - $$(date +%s) + start )); \
	    [ $$left -gt 0 ] || { stopped="the $(DRC_DRAWS_BUDGET_MIN) min budget ran out before seed $$seed"; break; }; \
	    limit="timeout -k 60 $$left"; \
	  fi; \
	  began=$$(date +%s); \
	  $$limit $(SIGNOFF) run $(DRC_CONFIG_FILE) --only drc --seed $$seed -j $(DRC_DRAWS_JOBS) --out $$run > $$run.log 2>&1; \
	  status=$$?; \
	  if [ -n "$$limit" ] && [ $$status -eq 124 -o $$status -eq 137 ]; then \
	    stopped="the $(DRC_DRAWS_BUDGET_MIN) min budget ran out during seed $$seed"; break; \
	  fi; \
	  if $(DRC_WINDOWS) record $$run --seed $$seed --exit $$status --config $(DRC_CONFIG_FILE) \
	      --seconds $$(( $$(date +%s) - began )) -o $$run.json; then \
	    rm -f $$run/drc/window*.gds $$run/layout/final.odb; \
	  elif [ -z "$(DRC_DRAWS_KEEP_GOING)" ]; then \
	    stopped="seed $$seed failed"; break; \
	  fi; \
	  seed=$$(( seed + 1 )); \
	done; \
	$(DRC_WINDOWS) summary $(DRC_DRAWS_DIR) --name $(DRC_CONFIG) --stopped "$$stopped" --seconds $$(( $$(date +%s) - start ))
