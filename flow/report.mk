# Release documents made from the reports of the final runs
# Included at the end of the Makefile, after the top's rules.

# The run that the reports come from, named in every document (make ... RUN_NAME=T08)
RUN_NAME ?=

# The estimate loop, from the SS report of flat timing. The report is a plain prerequisite with no
# rule here, so the target reads whatever flat timing last left and never starts a layout step.
# The product's page (doc/estimate_loop.rst) is that of the block it delivers, revision 1's, whatever
# TOP_NAME says; release 1.2's block has no page. Another build's page is that of its own block and
# gives the build's name from its settings file. Every page is checked against its build's period.
ESTIMATE_LOOP_BLOCK = $(if $(GRADE_SUFFIX),$(TOP_NAME),mpic_top_rev1)
ESTIMATE_LOOP_REPORT ?= $(BUILD)/$(ESTIMATE_LOOP_BLOCK)/flat/estimate_loop_ss.rpt
ESTIMATE_LOOP_DOC := doc/estimate_loop$(GRADE_SUFFIX).rst
ESTIMATE_LOOP_ARGS = --block $(ESTIMATE_LOOP_BLOCK) --period-ps $(call grade_setting,grade_period_ps) \
  $(if $(GRADE_SUFFIX),--grade $(GRADE) --name "$(call grade_setting,grade_name)")
ESTIMATE_LOOP_MAKE := make$(if $(GRADE_SUFFIX), GRADE=$(GRADE) flat-timing, revision1-flat-timing)

.PHONY: estimate-loop-doc
estimate-loop-doc:
	@test -n "$(RUN_NAME)" || { echo "estimate-loop-doc: name the run, as in make$(if $(GRADE_SUFFIX), GRADE=$(GRADE)) estimate-loop-doc RUN_NAME=T08"; exit 1; }
	@test -f $(ESTIMATE_LOOP_REPORT) || { echo "estimate-loop-doc: no $(ESTIMATE_LOOP_REPORT); run $(ESTIMATE_LOOP_MAKE) first"; exit 1; }
	python3 scripts/estimate_loop_doc.py --report $(ESTIMATE_LOOP_REPORT) --run $(RUN_NAME) --out $(ESTIMATE_LOOP_DOC) $(ESTIMATE_LOOP_ARGS)
