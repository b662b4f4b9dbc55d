# Hand-off views of the 1.5 GHz grade

ifndef VIEWS_GRADE_RULES
VIEWS_GRADE_RULES := 1

.PHONY: views-1500 views-check-1500

# The grade's final layout, from make final-1500, and its sign-off run
GRADE_DIR ?= $(BUILD)/1500
GRADE_VIEWS = VIEWS_DIR=$(GRADE_DIR)/views VIEWS_ODB=$(GRADE_DIR)/pnr/prx.final.odb VIEWS_DEF=$(GRADE_DIR)/pnr/prx.final.def \
  VIEWS_GDS=$(GRADE_DIR)/pnr/prx.final.gds VIEWS_ARRIVALS=$(GRADE_DIR)/pnr/reports/final_clock_arrivals.tsv \
  VIEWS_SDC_func=constraints/prx_1500_func.sdc VIEWS_SDC_shift=constraints/prx_shift.sdc \
  VIEWS_SIGNOFF_REPORT=$(BUILD)/signoff/prx_1500/report.json

views-1500:
	$(MAKE) views $(GRADE_VIEWS)

views-check-1500:
	$(MAKE) views-check $(GRADE_VIEWS)

endif
