CHECKS_BUILD ?= build/checks
FINAL_DATABASE ?= $(FLOW_BUILD)/6_final.odb
CLOCK_DATABASE ?= $(FINAL_DATABASE)
# The ECO database is timed on the updated kit.
CLOCK_KIT ?= $(FLOW_HOME)/platforms/asap7
SCAN_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
SIGNOFF_CONFIG ?= signoff/desna_fex.toml
ROUTE_COUNT ?= $(FLOW_BUILD)/reports/5_4_route_violations.txt

SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py
CELL_REPORT = openroad -python -no_init scripts/cell_report.py
CLOCK_REPORT = $(PYTHON) scripts/clock_report.py --config $(SIGNOFF_CONFIG) --kit $(CLOCK_KIT)
TEST_CHECKS = $(PYTHON) scripts/test_checks.py
ROUTE_VIOLATIONS = $(PYTHON) scripts/route_violations.py

.PHONY: checks scan-shift cells cells-strict clocks route-drc checks-cases scan-shift-cases cells-cases clocks-cases \
	route-drc-cases signoff-full release-check

# OWN CHECKS ON THE FINAL DATABASE
# The checks read the databases as they stand and fail when one is missing, so that they never start a flow run.
checks: scan-shift cells clocks

scan-shift:
	$(SCAN_SHIFT) $(FINAL_DATABASE) --chains $(SCAN_CHAINS) --build $(CHECKS_BUILD)/scan --report $(CHECKS_BUILD)/scan.txt

cells:
	$(CELL_REPORT) $(FINAL_DATABASE) --report $(CHECKS_BUILD)/cells.txt

# After the kit update no banned cell may remain.
cells-strict:
	$(CELL_REPORT) $(FINAL_DATABASE) --strict --report $(CHECKS_BUILD)/cells_strict.txt

clocks:
	$(CLOCK_REPORT) $(CLOCK_DATABASE) --build $(CHECKS_BUILD)/clocks --report $(CHECKS_BUILD)/clocks.txt

# The router's own violations on the final wires: its count after the last route and the markers of its report.
route-drc:
	$(ROUTE_VIOLATIONS) $(ROUTE_COUNT)

# BAD INPUTS
# Each check must fail on the damaged databases and constraints of its cases, and on a missing database.
checks-cases: scan-shift-cases cells-cases clocks-cases

scan-shift-cases:
	$(TEST_CHECKS) --database $(FINAL_DATABASE) --cases tests/cases/scan --work $(CHECKS_BUILD)/cases/scan -- \
		$(SCAN_SHIFT) {database} --chains $(SCAN_CHAINS) --build $(CHECKS_BUILD)/cases/scan/run \
			--report $(CHECKS_BUILD)/cases/scan/scan.txt

cells-cases:
	$(TEST_CHECKS) --database $(FINAL_DATABASE) --cases tests/cases/cells --work $(CHECKS_BUILD)/cases/cells -- \
		$(CELL_REPORT) {database} --report $(CHECKS_BUILD)/cases/cells/cells.txt

route-drc-cases:
	$(ROUTE_VIOLATIONS) tests/cases/route_violations/clean/count.txt
	for case in violations mismatch missing_report unparsed bad_count; do \
		! $(ROUTE_VIOLATIONS) tests/cases/route_violations/$$case/count.txt > /dev/null \
			|| { echo "route_violations passed the bad case $$case"; exit 1; }; \
	done

clocks-cases:
	$(TEST_CHECKS) --database $(CLOCK_DATABASE) --cases tests/cases/clocks --work $(CHECKS_BUILD)/cases/clocks -- \
		$(CLOCK_REPORT) {database} --build $(CHECKS_BUILD)/cases/clocks/run --report $(CHECKS_BUILD)/cases/clocks/clocks.txt

# FULL SIGN-OFF
# Both databases are rebuilt from empty folders: the frozen flow, then the kit update and its ECO, each with its
# sign-off, its own checks and its views. Each step prints one line with its time, and the run fails when any step
# fails. SIGNOFF_FLAGS goes to both sign-off runs. The sign-off command refuses --release together with --record, so
# RELEASE=1 writes the record in both sign-off runs and then runs each again with --release (steps release and
# eco-release). release-check runs the two --release runs alone, on the databases of an earlier make signoff.
signoff-full:
	$(PYTHON) scripts/full_signoff.py --config $(SIGNOFF_CONFIG) --eco-config signoff/desna_fex_eco.toml \
		--flow-build $(FLOW_BUILD) --checks-build $(CHECKS_BUILD) --eco-build $(or $(ECO_BUILD),build/eco) \
		--kit-dir $(or $(KIT_DIR),build/kit/asap7) --views build/views --signoff-flags="$(SIGNOFF_FLAGS)" \
		$(if $(RELEASE),--release)

# RELEASE CHECK
# Both sign-off runs with --release, one after the other, on the databases of the last make signoff. Each compares its
# figures with runs/signoff.csv and fails on any row in signoff/pending.
release-check:
	$(SIGNOFF) run $(SIGNOFF_CONFIG) --release
	$(SIGNOFF) run signoff/desna_fex_eco.toml --release
