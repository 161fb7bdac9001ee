# ----------------------------------------------------------------------------
# Makefile    build, verification and sign-off of erigeron_roi
# ----------------------------------------------------------------------------

include flow/flow.mk
include scripts/checks.mk

SIGNOFF      = signoff run signoff/erigeron_roi.toml
SIGNOFF_JOBS ?= 6

.PHONY: all bench verify cases ci ci-verify ci-flow early own-checks own-checks-bad views signoff clean

all: views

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

$(VIEWS)/synth.v: $(STAMPS)/synth.done
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/1_2_yosys.v $@

$(VIEWS)/placed.odb: $(STAMPS)/place.done
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/3_place.odb $@

$(VIEWS)/final.odb: $(STAMPS)/final.done
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.odb $@

$(VIEWS)/final.gds: $(STAMPS)/final.done
	@mkdir -p $(VIEWS)
	cp $(RESULTS)/6_final.gds $@

views: $(VIEWS)/synth.v $(VIEWS)/final.odb $(VIEWS)/final.gds

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Each own check must fail on its bad input before its result is trusted.
own-checks-bad: power-ratios-bad
	@if python3 scripts/cell_mix.py tests/cases/cell_mix_bad.v > build/cell_mix_bad.log 2>&1; then \
	   echo "cell_mix passed a bad netlist"; exit 1; fi
	@grep -q "^FAIL gated_flops_pct" build/cell_mix_bad.log
	@grep -q "^FAIL slvt_cells_pct" build/cell_mix_bad.log
	@if bash scripts/xcheck.sh tests/cases/xcheck_bad.v build/xcheck-bad > build/xcheck_bad.log 2>&1; then \
	   echo "xcheck passed a bad netlist"; exit 1; fi
	@grep -q "^XCHECK FAIL" build/xcheck_bad.log
	@$(MAKE) --no-print-directory flow-check-bad
	@echo "own checks: each failed on its bad input"

own-checks: $(VIEWS)/synth.v
	python3 scripts/cell_mix.py $(VIEWS)/synth.v
	bash scripts/xcheck.sh $(VIEWS)/synth.v build/xcheck

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

early: $(VIEWS)/placed.odb
	$(SIGNOFF) --early $(VIEWS)/placed.odb --out build/signoff-early -j $(SIGNOFF_JOBS)

ci-verify:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out build/signoff-ci -j $(SIGNOFF_JOBS)

ci-flow: $(VIEWS)/placed.odb
	$(MAKE) --no-print-directory flow-check-place
	$(MAKE) --no-print-directory early

ci: ci-verify ci-flow own-checks-bad

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

signoff: views
	$(SIGNOFF) -j $(SIGNOFF_JOBS)

clean:
	rm -rf build/*
