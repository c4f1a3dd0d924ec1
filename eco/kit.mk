# KIT UPDATE
# The updated platform is rebuilt only when the script changes. Its manifest lists the digest of every file.
KIT_DIR ?= build/kit/asap7
KIT_SOURCE = $(FLOW_HOME)/platforms/asap7
KIT_CASES_BUILD ?= build/kit/cases

.PHONY: kit-update kit-update-cases

$(KIT_DIR).sha256: eco/kit_update.py
	mkdir -p $(dir $(KIT_DIR))
	$(PYTHON) eco/kit_update.py $(KIT_DIR) --source $(KIT_SOURCE)

# Files of the copy are made by the manifest's rule, so that later stages may name them as prerequisites.
$(KIT_DIR)/%: $(KIT_DIR).sha256 ;

kit-update: $(KIT_DIR).sha256
	$(PYTHON) eco/test_kit_update.py $(KIT_DIR) --installed $(KIT_SOURCE) --list $(KIT_DIR).changes

kit-update-cases: $(KIT_DIR).sha256
	$(PYTHON) tests/cases/kit_update/run_cases.py $(KIT_DIR) --installed $(KIT_SOURCE) --work $(KIT_CASES_BUILD)
