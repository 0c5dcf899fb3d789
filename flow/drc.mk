# DRC of every window of a die, by successive sampled draws
# Included by the Makefile after the sign-off variables.
#
# The sign-off command runs the ASAP7 deck on a draw of the die's 10 um windows:
# 36 of them or a fifth, whichever is more, favouring windows with more wires.
# drc-draws draws again with the next seed until each window has been checked
# once, and enters every completed draw in runs/drc_draws.csv under a digest of
# the layout that it checked. Draws of the same layout add up from one run and
# one machine to the next, and drc-coverage judges what they cover.
#
# At -j 4 a tile draw takes 5 minutes and its 56 windows take about 16 draws; a
# block draw takes 27 to 32 minutes and its 1005 windows take about 80 draws.
#
#   make drc-draws DRC_CONFIG=mpic_top DRC_DRAWS_BUDGET_MIN=240
#   make drc-coverage DRC_CONFIG=mpic_top_rev1
#   make drc-coverage-all

SIGNOFF ?= signoff
DRC_CONFIG ?= mpic_tile
DRC_CONFIG_FILE = signoff/$(DRC_CONFIG).toml
DRC_TABLE ?= runs/drc_draws.csv
DRC_RUN_NAME ?= $(or $(RUN_NAME),drc-$(shell git rev-parse --short HEAD))
DRC_DRAWS_DIR = $(BUILD)/drc_draws/$(DRC_CONFIG)
DRC_DRAWS_JOBS ?= 4
DRC_DRAWS_MAX ?= 200
DRC_DRAWS_BUDGET_MIN ?=
DRC_DRAWS_KEEP_GOING ?=
DRC_WINDOWS := python3 scripts/drc_windows.py

# Seed 0 is the sign-off run's own draw, so the draws begin at 1
DRC_DRAWS_FIRST_SEED ?= 1

# Every build's configuration, and those whose incomplete coverage fails rather than stays open
DRC_CONFIGS ?= $(filter-out %.limits %.power %.lists %.metal_trial,$(basename $(notdir $(wildcard signoff/*.toml))))
DRC_COVER_REQUIRED ?=

.PHONY: drc-draws drc-coverage drc-coverage-all

# A draw cut short by the budget leaves no row and is run again next time. The
# command passes the stop on to its deck runs, which take a few seconds to end.
# Without DRC_DRAWS_KEEP_GOING the draws stop at the first one that fails, and a
# draw with a marker always stops them: the layout is to be fixed first.
#
# A recorded draw drops its window cuts and database copy: a block draw holds
# 1.7 GB, and full coverage of mpic_top would fill the disk.
drc-draws:
	@test -f "$(DRC_CONFIG_FILE)" -a $(words $(DRC_CONFIG)) -eq 1 || \
	  { echo "drc-draws $(DRC_CONFIG): FAIL, configuration '$(DRC_CONFIG_FILE)' is missing"; exit 1; }
	@mkdir -p $(DRC_DRAWS_DIR)
	@start=$$(date +%s); stopped=; failed=; drawn=0; \
	budget=$$(( $(or $(DRC_DRAWS_BUDGET_MIN),0) * 60 )); \
	seed=$(DRC_DRAWS_FIRST_SEED); \
	entered=" $$($(DRC_WINDOWS) seeds $(DRC_CONFIG_FILE) --table $(DRC_TABLE)) " || \
	  { echo "drc-draws $(DRC_CONFIG): FAIL, the table's draws of this layout can't be used"; exit 1; }; \
	[ "$$entered" = "  " ] || echo "drc-draws $(DRC_CONFIG): seeds$${entered% } are in $(DRC_TABLE) already"; \
	until $(DRC_WINDOWS) coverage $(DRC_CONFIG_FILE) --table $(DRC_TABLE) --quiet; do \
	  case "$$entered" in *" $$seed "*) seed=$$(( seed + 1 )); continue ;; esac; \
	  run=$(DRC_DRAWS_DIR)/seed$$seed; \
	  if [ $$drawn -ge $(DRC_DRAWS_MAX) ]; then \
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
	  drawn=$$(( drawn + 1 )); \
	  if ! $(DRC_WINDOWS) record $$run --seed $$seed --exit $$status --config $(DRC_CONFIG_FILE) \
	      --seconds $$(( $$(date +%s) - began )) -o $$run.json; then \
	    failed="$$failed $$seed"; \
	    [ -n "$(DRC_DRAWS_KEEP_GOING)" ] || { stopped="seed $$seed failed"; break; }; \
	  elif ! $(DRC_WINDOWS) append $$run.json --table $(DRC_TABLE) --run-name "$(DRC_RUN_NAME)"; then \
	    failed="$$failed $$seed"; stopped="seed $$seed found markers or was not entered"; break; \
	  else \
	    rm -f $$run/drc/window*.gds $$run/layout/final.odb; \
	  fi; \
	  seed=$$(( seed + 1 )); \
	done; \
	$(DRC_WINDOWS) coverage $(DRC_CONFIG_FILE) --table $(DRC_TABLE); \
	verdict=$$([ -z "$$failed" ] && echo pass || echo "FAIL, failed seeds:$$failed"); \
	echo "drc-draws $(DRC_CONFIG): $$verdict, draws run: $$drawn$${stopped:+, stopped as $$stopped}," \
	  "$$(( ($$(date +%s) - start + 30) / 60 )) min"; \
	[ -z "$$failed" ]

# Coverage of the built layout by the table's draws. The check fails on a marker in any
# draw of this layout, on an unreadable row, and when the table holds draws of this
# configuration but none of the layout that is built. Incomplete coverage is OPEN and
# exits with status 3, or fails for a configuration in DRC_COVER_REQUIRED.
drc-coverage:
	@test -f "$(DRC_CONFIG_FILE)" -a $(words $(DRC_CONFIG)) -eq 1 || \
	  { echo "drc-coverage $(DRC_CONFIG): FAIL, configuration '$(DRC_CONFIG_FILE)' is missing"; exit 1; }
	@$(DRC_WINDOWS) coverage $(DRC_CONFIG_FILE) --table $(DRC_TABLE) \
	  $(if $(filter $(DRC_CONFIG),$(DRC_COVER_REQUIRED)),--required)

# The sign-off runs' own draws (seed 0) of the built layouts, entered like any other.
# A run whose layout has changed since is refused by the record's own digest check.
.PHONY: drc-signoff-draws
drc-signoff-draws:
	@status=0; \
	for config in $(DRC_CONFIGS); do \
	  run=$(BUILD)/signoff/$$config; \
	  [ -f $$run/report.json ] || { echo "drc-signoff-draws $$config: no sign-off run in $$run"; continue; }; \
	  mkdir -p $(BUILD)/drc_draws/$$config; \
	  $(DRC_WINDOWS) record $$run --seed 0 --exit 0 --whole-run --config signoff/$$config.toml \
	    -o $(BUILD)/drc_draws/$$config/seed0.json > /dev/null && \
	  $(DRC_WINDOWS) append $(BUILD)/drc_draws/$$config/seed0.json --table $(DRC_TABLE) --run-name "$(DRC_RUN_NAME)" \
	    || { echo "drc-signoff-draws $$config: FAIL, the sign-off run's draw was not entered"; status=1; }; \
	done; exit $$status

# Every configuration is judged, and the last line names those that are not complete
drc-coverage-all:
	@failed=; open=; \
	for config in $(DRC_CONFIGS); do \
	  required=; \
	  case " $(DRC_COVER_REQUIRED) " in *" $$config "*) required=--required ;; esac; \
	  $(DRC_WINDOWS) coverage signoff/$$config.toml --table $(DRC_TABLE) $$required; \
	  case $$? in 0) ;; 3) open="$$open $$config" ;; *) failed="$$failed $$config" ;; esac; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "drc-coverage: FAIL for$$failed$${open:+, OPEN for$$open}"; exit 1; \
	elif [ -n "$$open" ]; then \
	  echo "drc-coverage: OPEN, coverage incomplete for$$open"; exit 3; \
	fi; \
	echo "drc-coverage: PASS, every window of every layout checked, no marker"
