# Release documents made from the reports of the final runs
# Included at the end of the Makefile, after the top's rules.

# The run that the reports come from, named in every document (make ... RUN_NAME=T08)
RUN_NAME ?=

# The estimate loop, from the SS report of flat timing. The report is a plain prerequisite with no
# rule here, so the target reads whatever flat timing last left and never starts a layout step.
# A build other than the default has a page of its own, which gives the build's name from its
# settings file, and its period.
ESTIMATE_LOOP_REPORT ?= $(TOP_FLAT_DIR)/estimate_loop_ss.rpt
ESTIMATE_LOOP_DOC := doc/estimate_loop$(GRADE_SUFFIX).rst
ESTIMATE_LOOP_GRADE := $(if $(GRADE_SUFFIX),--grade $(GRADE) --name "$(call grade_setting,grade_name)" --period-ps $(call grade_setting,grade_period_ps))
ESTIMATE_LOOP_MAKE := make$(if $(GRADE_SUFFIX), GRADE=$(GRADE))

.PHONY: estimate-loop-doc
estimate-loop-doc:
	@test -n "$(RUN_NAME)" || { echo "estimate-loop-doc: name the run, as in $(ESTIMATE_LOOP_MAKE) estimate-loop-doc RUN_NAME=T08"; exit 1; }
	@test -f $(ESTIMATE_LOOP_REPORT) || { echo "estimate-loop-doc: no $(ESTIMATE_LOOP_REPORT); run $(ESTIMATE_LOOP_MAKE) flat-timing first"; exit 1; }
	python3 scripts/estimate_loop_doc.py --report $(ESTIMATE_LOOP_REPORT) --run $(RUN_NAME) --out $(ESTIMATE_LOOP_DOC)$(if $(ESTIMATE_LOOP_GRADE), $(ESTIMATE_LOOP_GRADE))
