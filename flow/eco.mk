# Functional ECO of the routed top, made in metal alone

ECO_NAME ?= drop_flags
ECO_PATCHES := $(sort $(wildcard eco/$(ECO_NAME)/*.patch))
ECO_SOURCES := $(BUILD_DIR)/eco/$(ECO_NAME)
ECO_LEVEL := lnk_top_eco
ECO_RESULTS := $(BUILD_DIR)/$(ECO_LEVEL)
ECO_RTL_FILES = $(patsubst $(RTL_DIR)/%,$(ECO_SOURCES)/rtl/%,$(RTL_FILES))

# Patch a copy of the RTL, the bench and the reference model
$(ECO_SOURCES)/patched.stamp: $(ECO_PATCHES) $(RTL_FILES) $(wildcard tb/*) $(wildcard model/*.py) FORCE
	$(call stamp,$^,)
$(ECO_SOURCES)/patched: $(ECO_SOURCES)/patched.stamp
	@echo "eco: applying $(notdir $(ECO_PATCHES)) to a copy in $(ECO_SOURCES)"
	@rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/model
	@cp -r rtl tb model $(ECO_SOURCES)/
	@rm -f $(ECO_SOURCES)/tb/pending
	@for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SOURCES) < $$patch || { echo "eco: $$patch does not apply"; exit 1; }; \
	done
	@touch $@

.PHONY: eco-sources
eco-sources: $(ECO_SOURCES)/patched
