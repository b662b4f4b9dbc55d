# Technology set-up

ifndef TECH_RULES
TECH_RULES := 1

.PHONY: tech

TECH_DIR := $(BUILD)/tech

$(eval $(call stamp,tech,flow/tech/make_tech.py))

$(TECH_DIR)/tech.tcl $(TECH_DIR)/tech.mk $(TECH_DIR)/tech.json $(TECH_DIR)/tracks.tcl &: $(BUILD)/stamps/tech.md5
	python3 flow/tech/make_tech.py --out $(TECH_DIR)

tech: $(TECH_DIR)/tech.tcl

-include $(TECH_DIR)/tech.mk

endif
