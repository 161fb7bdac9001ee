# ----------------------------------------------------------------------------
# Makefile    build, verification and sign-off of erigeron_roi
# ----------------------------------------------------------------------------

include flow/flow.mk
include scripts/checks.mk

SIGNOFF      = signoff run signoff/erigeron_roi.toml
# Six jobs keep the whole run within 48 GB beside nothing else.
override SIGNOFF_JOBS := 6

# The layout stages and the sign-off run each need most of the machine's memory (the detailed
# route 35 GB, sign-off about 20), so targets run one after another whatever -j is given.
.NOTPARALLEL:

.PHONY: all bench verify cases ci ci-verify ci-flow early own-checks own-checks-bad signoff-files power-sources-check \
        signoff clean

all: signoff-files flow-views

# ----------------------------------------------------------------------------
# Verification on RTL
# ----------------------------------------------------------------------------

cases:
	python3 model/gen_cases.py

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff-bench -j $(SIGNOFF_JOBS)

verify:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-verify -j $(SIGNOFF_JOBS)

# ----------------------------------------------------------------------------
# Views taken from the flow
# ----------------------------------------------------------------------------

$(SIGNOFF_FILES)/synth.v: $(STAMPS)/synth.done
	@mkdir -p $(SIGNOFF_FILES)
	cp $(RESULTS)/1_2_yosys.v $@

$(SIGNOFF_FILES)/placed.odb: $(STAMPS)/place.done
	@mkdir -p $(SIGNOFF_FILES)
	cp $(RESULTS)/3_place.odb $@

$(SIGNOFF_FILES)/final.odb: $(STAMPS)/final.done
	@mkdir -p $(SIGNOFF_FILES)
	cp $(RESULTS)/6_final.odb $@

$(SIGNOFF_FILES)/final.gds: $(STAMPS)/final.done
	@mkdir -p $(SIGNOFF_FILES)
	cp $(RESULTS)/6_final.gds $@

signoff-files: $(SIGNOFF_FILES)/synth.v $(SIGNOFF_FILES)/final.odb $(SIGNOFF_FILES)/final.gds

# signoff/power_sources.toml is generated from the power grid and committed, since the sign-off
# configuration includes it: it must equal the one that this layout's grid gives.
power-sources-check: flow-bumps
	@cmp -s $(RESULTS)/power_sources.toml signoff/power_sources.toml || { \
	   echo "signoff/power_sources.toml differs from this grid's: copy $(RESULTS)/power_sources.toml"; exit 1; }
	@echo "power sources: signoff/power_sources.toml is this grid's"

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Each own check must fail on its bad input before its result is trusted.
own-checks-bad: power-ratios-bad power-report-bad power-tables-bad
	@if python3 scripts/cell_mix.py tests/cases/cell_mix_bad.v > build/cell_mix_bad.log 2>&1; then \
	   echo "cell_mix passed a bad netlist"; exit 1; fi
	@grep -q "^FAIL gated_flops_pct" build/cell_mix_bad.log
	@grep -q "^FAIL slvt_cells_pct" build/cell_mix_bad.log
	@if bash scripts/xcheck.sh tests/cases/xcheck_bad.v build/xcheck-bad > build/xcheck_bad.log 2>&1; then \
	   echo "xcheck passed a bad netlist"; exit 1; fi
	@grep -q "^XCHECK FAIL" build/xcheck_bad.log
	@$(MAKE) --no-print-directory flow-check-bad
	@echo "own checks: each failed on its bad input"

# The cell mix is judged on the routed netlist of the hand-off views, which carries the clock
# tree, the repair cells and the ECO's threshold-voltage swaps; the X check on the synthesized one.
own-checks: $(SIGNOFF_FILES)/synth.v $(STAMPS)/views.done
	python3 scripts/cell_mix.py $(FINAL_NETLIST)
	bash scripts/xcheck.sh $(SIGNOFF_FILES)/synth.v build/xcheck

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

early: $(SIGNOFF_FILES)/placed.odb
	$(SIGNOFF) --early $(SIGNOFF_FILES)/placed.odb --out build/signoff-early -j $(SIGNOFF_JOBS)

ci-verify:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-ci -j $(SIGNOFF_JOBS)

ci-flow: $(SIGNOFF_FILES)/placed.odb
	$(MAKE) --no-print-directory flow-check-place
	$(MAKE) --no-print-directory flow-check-place-bad
	$(MAKE) --no-print-directory early

ci: ci-verify ci-flow own-checks-bad

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The whole run, then the project's own checks on the same layout. Every part runs, and the
# target fails if any of them failed; the whole run's figures go to runs/signoff.csv.
signoff: signoff-files flow-views power-sources-check
	@status=0; \
	$(SIGNOFF) -j $(SIGNOFF_JOBS) --record || status=1; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory power-ratios POWER_RUNS="partial idle" POWER_WORKLOAD=build/signoff/erigeron_roi || status=1; \
	$(MAKE) --no-print-directory power-report-write POWER_WORKLOAD=build/signoff/erigeron_roi || status=1; \
	$(MAKE) --no-print-directory scan-shift SCAN_DESIGN=$(RESULTS)/6_final.odb || status=1; \
	exit $$status

clean:
	rm -rf build/*
