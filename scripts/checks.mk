# ----------------------------------------------------------------------------
# checks.mk    own checks of the layout: scan shift, latency and power
# ----------------------------------------------------------------------------

CHECKS_WORK       ?= build/checks
CHECKS_THREADS    ?= 4
SIGNOFF_FILES     ?= build/erigeron_roi

.PHONY: scan-shift scan-shift-bad latency-gate latency-gate-bad power-ratios power-ratios-bad

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Runs on the database that make flow-place wrote, or on SCAN_DESIGN (a database or a netlist
# written from one). It starts no flow stage itself.
SCAN_DESIGN       ?= $(RESULTS)/3_place.odb
SCAN_CHAIN_REPORT ?= $(REPORTS)/scan_chains.txt
SCAN_BAD_CHAIN    ?= 5
SCAN_BAD_WORK      = $(CHECKS_WORK)/scan_shift_bad

scan-shift:
	bash scripts/scan_shift.sh --chains $(SCAN_CHAIN_REPORT) --work $(CHECKS_WORK)/scan_shift $(SCAN_DESIGN)

# One scan input is moved onto its predecessor's net, so the chain is one stage short. Both the
# trace and the simulation must flag that chain, and only that chain.
scan-shift-bad:
	bash scripts/scan_shift.sh --netlist-only --work $(SCAN_BAD_WORK) $(SCAN_DESIGN)
	python3 tests/cases/scan_break.py --chain $(SCAN_BAD_CHAIN) $(SCAN_BAD_WORK)/netlist.v $(SCAN_BAD_WORK)/broken.v
	@if bash scripts/scan_shift.sh --chains $(SCAN_CHAIN_REPORT) --work $(SCAN_BAD_WORK) $(SCAN_BAD_WORK)/broken.v \
	     > $(SCAN_BAD_WORK)/scan_shift.log 2>&1; then \
	   cat $(SCAN_BAD_WORK)/scan_shift.log; echo "scan_shift passed a broken chain"; exit 1; \
	 fi
	@grep -Eq "^chain +$(SCAN_BAD_CHAIN) .*FAIL .*feeds 2 scan inputs.*bits wrong" $(SCAN_BAD_WORK)/scan_shift.log \
	   || { cat $(SCAN_BAD_WORK)/scan_shift.log; echo "chain $(SCAN_BAD_CHAIN) was not failed by both trace and simulation"; exit 1; }
	@test "$$(grep -Ec '^chain +[0-9]+ .* PASS$$' $(SCAN_BAD_WORK)/scan_shift.log)" -eq 15 \
	   || { cat $(SCAN_BAD_WORK)/scan_shift.log; echo "other chains than $(SCAN_BAD_CHAIN) changed verdict"; exit 1; }
	@grep -q "^SCAN SHIFT FAIL" $(SCAN_BAD_WORK)/scan_shift.log
	@grep -E "^(scan_shift|chain +$(SCAN_BAD_CHAIN) |SCAN SHIFT)" $(SCAN_BAD_WORK)/scan_shift.log
	@echo "scan-shift-bad: scan_shift failed the broken chain $(SCAN_BAD_CHAIN), as it must"

# ----------------------------------------------------------------------------
# Latency at gate level
# ----------------------------------------------------------------------------

# The bench run LATENCY_TEST is recorded on the RTL and replayed into the netlist of
# LATENCY_DESIGN (a database or a netlist written from one). It starts no flow stage itself.
LATENCY_DESIGN     ?= $(RESULTS)/6_final.odb
LATENCY_TEST       ?= latency
LATENCY_TIME_LIMIT ?= 5400
LATENCY_BAD_PORT   ?= pool_tvalid
LATENCY_BAD_CYCLES ?= 14000
LATENCY_BAD_WORK    = $(CHECKS_WORK)/latency_gate_bad

latency-gate:
	bash scripts/latency_gate.sh --test $(LATENCY_TEST) --time-limit $(LATENCY_TIME_LIMIT) \
	  --work $(CHECKS_WORK)/latency_gate $(LATENCY_DESIGN)

# The east-port valid is fed through one more flop, so every beat leaves one cycle late. Only the
# east-port events may differ, and the run must fail on them. The first LATENCY_BAD_CYCLES cycles
# of the run hold the first proposals.
latency-gate-bad:
	@mkdir -p $(LATENCY_BAD_WORK)
	@if bash scripts/latency_gate.sh --test $(LATENCY_TEST) --cycles $(LATENCY_BAD_CYCLES) \
	     --time-limit $(LATENCY_TIME_LIMIT) --bad-port $(LATENCY_BAD_PORT) --work $(LATENCY_BAD_WORK) \
	     $(LATENCY_DESIGN) > $(LATENCY_BAD_WORK)/latency_gate.log 2>&1; then \
	   cat $(LATENCY_BAD_WORK)/latency_gate.log; echo "latency_gate passed a netlist with $(LATENCY_BAD_PORT) one cycle late"; exit 1; \
	 fi
	@grep -q "^FAIL east: " $(LATENCY_BAD_WORK)/latency_gate.log \
	   || { cat $(LATENCY_BAD_WORK)/latency_gate.log; echo "the late $(LATENCY_BAD_PORT) was not found in the east-port events"; exit 1; }
	@! grep -Eq "^FAIL (bank|status|rtl|run):" $(LATENCY_BAD_WORK)/latency_gate.log \
	   || { cat $(LATENCY_BAD_WORK)/latency_gate.log; echo "more than the east-port events changed"; exit 1; }
	@grep -q "^LATENCY GATE FAIL" $(LATENCY_BAD_WORK)/latency_gate.log
	@grep -E "^(latency_gate: (test|$(LATENCY_BAD_PORT))|events|bank|east|status|rtl|netlist|worst|FAIL east|LATENCY GATE)" \
	   $(LATENCY_BAD_WORK)/latency_gate.log
	@echo "latency-gate-bad: latency_gate failed the netlist with $(LATENCY_BAD_PORT) one cycle late, as it must"

# ----------------------------------------------------------------------------
# Power ratios
# ----------------------------------------------------------------------------

# The power check of sign-off runs once for each bench run, which [power] workload takes from
# power_run, on the final layout.
# make signoff takes the full-load figures from its whole run (POWER_WORKLOAD), which ran the
# same power check on the same database, and runs the other two side by side.
POWER_SIGNOFF     ?= signoff run signoff/erigeron_roi.toml
POWER_WORK         = $(CHECKS_WORK)/power
POWER_RUNS        ?= workload partial idle
POWER_WORKLOAD    ?= $(POWER_WORK)/workload

power-ratios: $(SIGNOFF_FILES)/final.odb
	@mkdir -p $(CHECKS_WORK)
	@for run in $(POWER_RUNS); do \
	   ( $(POWER_SIGNOFF) --only power -D power_run=$$run --out $(POWER_WORK)/$$run -j $(CHECKS_THREADS) \
	       > $(POWER_WORK)-$$run.log 2>&1 || echo "power-ratios: the $$run run did not pass, see $(POWER_WORK)-$$run.log" ) & \
	 done; wait
	python3 scripts/power_ratios.py --workload $(POWER_WORKLOAD) --partial $(POWER_WORK)/partial \
	  --idle $(POWER_WORK)/idle

# Hand-written reports: one set over both limits, one with a figure missing and a failed check
power-ratios-bad:
	@mkdir -p $(CHECKS_WORK)
	@for case in power_over power_missing; do \
	   if python3 scripts/power_ratios.py --workload tests/cases/$$case/workload --partial tests/cases/$$case/partial \
	        --idle tests/cases/$$case/idle > $(CHECKS_WORK)/$$case.log 2>&1; then \
	     cat $(CHECKS_WORK)/$$case.log; echo "power_ratios passed $$case"; exit 1; \
	   fi; \
	 done
	@grep -q "^FAIL ratio:idle: 17.5%" $(CHECKS_WORK)/power_over.log
	@grep -q "^FAIL ratio:partial: 50.0%" $(CHECKS_WORK)/power_over.log
	@grep -q "^FAIL partial:figures: .* lacks macro_power_mw" $(CHECKS_WORK)/power_missing.log
	@grep -q "^FAIL idle:power_check: " $(CHECKS_WORK)/power_missing.log
	@echo "power-ratios-bad: power_ratios failed both bad cases, as it must"

# ----------------------------------------------------------------------------
# Power report
# ----------------------------------------------------------------------------

# The report reads the runs of power-ratios, so it is written also when a ratio misses its limit.
# The whole run's report.json adds IR drop and slack when it is there.
POWER_REPORT         ?= $(CHECKS_WORK)/power_report.rst
POWER_REPORT_SIGNOFF ?= build/signoff/erigeron_roi/report.json
POWER_REPORT_BAD      = tests/cases/power_report_bad

.PHONY: power-report power-report-write power-report-bad

power-report: $(STAMPS)/views.done
	-@$(MAKE) --no-print-directory power-ratios
	@$(MAKE) --no-print-directory power-report-write

# The report alone, on the runs that power-ratios left
power-report-write: $(STAMPS)/views.done
	python3 scripts/power_report.py --workload $(POWER_WORKLOAD) --partial $(POWER_WORK)/partial \
	  --idle $(POWER_WORK)/idle --netlist $(FINAL_NETLIST) --out $(POWER_REPORT) \
	  $$(test -f $(POWER_REPORT_SIGNOFF) && echo --signoff-report $(POWER_REPORT_SIGNOFF))

# Hand-written runs: the idle run lacks its instance table, then the partial run its activity. Each
# must stop the script with exit 2 and be named in the report.
power-report-bad:
	@mkdir -p $(CHECKS_WORK)
	@python3 scripts/power_report.py --workload $(POWER_REPORT_BAD)/workload --partial $(POWER_REPORT_BAD)/partial \
	   --idle $(POWER_REPORT_BAD)/idle --netlist tests/cases/cell_mix_bad.v --out $(CHECKS_WORK)/power_report_bad_1.rst \
	   > $(CHECKS_WORK)/power_report_bad_1.log 2>&1; status=$$?; \
	 if [ $$status -ne 2 ]; then cat $(CHECKS_WORK)/power_report_bad_1.log; echo "power_report exited $$status without an instance table"; exit 1; fi
	@grep -q "^ERROR .*/idle/power/instances.tsv unreadable" $(CHECKS_WORK)/power_report_bad_1.log
	@grep -q "^INCOMPLETE" $(CHECKS_WORK)/power_report_bad_1.rst
	@! grep -Eq "^[0-9]+\. Power by group" $(CHECKS_WORK)/power_report_bad_1.rst
	@python3 scripts/power_report.py --workload $(POWER_REPORT_BAD)/workload --partial $(POWER_REPORT_BAD)/partial \
	   --idle $(POWER_REPORT_BAD)/idle_complete --netlist tests/cases/cell_mix_bad.v --out $(CHECKS_WORK)/power_report_bad_2.rst \
	   > $(CHECKS_WORK)/power_report_bad_2.log 2>&1; status=$$?; \
	 if [ $$status -ne 2 ]; then cat $(CHECKS_WORK)/power_report_bad_2.log; echo "power_report exited $$status without activity"; exit 1; fi
	@grep -q "^ERROR .*/partial/activity/activity.tcl unreadable.*not accessible" $(CHECKS_WORK)/power_report_bad_2.log
	@grep -q "^Not available: .*/partial/activity/activity.tcl" $(CHECKS_WORK)/power_report_bad_2.rst
	@! grep -q "idle toggles" $(CHECKS_WORK)/power_report_bad_2.rst
	@grep -h "^ERROR" $(CHECKS_WORK)/power_report_bad_1.log $(CHECKS_WORK)/power_report_bad_2.log
	@echo "power-report-bad: power_report stopped on both bad cases, as it must"

# ----------------------------------------------------------------------------
# Clock and unit power by branch
# ----------------------------------------------------------------------------

# The clock networks of the final database, joined with the power runs of power-ratios and the
# whole sign-off run (full load).
POWER_TABLES     ?= $(CHECKS_WORK)/power_tables.rst
POWER_TABLES_BAD  = tests/cases/power_tables_bad
POWER_REPORT_RUNS = tests/cases/power_report_bad

.PHONY: power-tables power-tables-bad

power-tables: $(SIGNOFF_FILES)/final.odb
	@mkdir -p $(CHECKS_WORK)
	DB=$(SIGNOFF_FILES)/final.odb OUT=$(CHECKS_WORK)/clock_map.tsv \
	  $(OPENROAD) -exit -no_splash scripts/clock_tree_map.tcl > $(CHECKS_WORK)/clock_map.log 2>&1 || { tail $(CHECKS_WORK)/clock_map.log; exit 1; }
	python3 scripts/clock_power_tables.py $(CHECKS_WORK)/clock_map.tsv $(POWER_WORKLOAD) $(POWER_WORK)/partial \
	  $(POWER_WORK)/idle --gates 300 > $(POWER_TABLES)
	@echo "power-tables: $(POWER_TABLES)"

power-tables-bad:
	@mkdir -p $(CHECKS_WORK)
	@if python3 scripts/clock_power_tables.py $(POWER_TABLES_BAD)/clock_map.tsv $(POWER_REPORT_RUNS)/workload \
	   $(POWER_REPORT_RUNS)/workload $(POWER_REPORT_RUNS)/idle_complete > $(CHECKS_WORK)/power_tables_bad_1.log 2>&1; then \
	   echo "clock_power_tables passed a map with an unknown gate"; exit 1; fi
	@grep -q "clock_power_tables: 1 clock instances missing from the full power table" $(CHECKS_WORK)/power_tables_bad_1.log
	@if python3 scripts/clock_power_tables.py $(POWER_TABLES_BAD)/clock_map.tsv $(POWER_REPORT_RUNS)/workload \
	   $(POWER_REPORT_RUNS)/partial $(POWER_REPORT_RUNS)/idle_complete > $(CHECKS_WORK)/power_tables_bad_2.log 2>&1; then \
	   echo "clock_power_tables passed a run without activity"; exit 1; fi
	@grep -q "clock_power_tables: .*/partial/activity/activity.tcl unreadable" $(CHECKS_WORK)/power_tables_bad_2.log
	@echo "power-tables-bad: clock_power_tables stopped on both bad cases, as it must"

# ----------------------------------------------------------------------------
# Power estimate of a layout stage
# ----------------------------------------------------------------------------

# The sign-off power check on the stage's database simulates the bench run on its netlist, then
# stops at extraction, since nothing is routed yet. Its pin activity is kept, and the timer's
# power is taken with the stage's estimated wires in place of extracted ones. The estimate is a
# guide for judging a clock structure before routing, not a sign-off figure.
ESTIMATE_STAGE ?= 4_cts
ESTIMATE_WORK   = $(CHECKS_WORK)/estimate/$(ESTIMATE_STAGE)
ESTIMATE_RUNS   = workload partial idle

.PHONY: power-estimate

power-estimate:
	@mkdir -p $(ESTIMATE_WORK)
	cp $(RESULTS)/$(ESTIMATE_STAGE).odb $(ESTIMATE_WORK)/stage.odb
	sed 's#^odb .*#odb   = "$(ESTIMATE_WORK)/stage.odb"#' signoff/erigeron_roi.toml > $(ESTIMATE_WORK)/estimate.toml
	@for run in $(ESTIMATE_RUNS); do \
	   $(POWER_SIGNOFF:signoff/erigeron_roi.toml=$(ESTIMATE_WORK)/estimate.toml) --only power -D power_run=$$run \
	     --out $(ESTIMATE_WORK)/$$run -j 2 > $(ESTIMATE_WORK)/$$run.log 2>&1 & \
	 done; wait
	@for run in $(ESTIMATE_RUNS); do \
	   grep -q "finish at" $(ESTIMATE_WORK)/$$run/activity/run.log 2>/dev/null && test -s $(ESTIMATE_WORK)/$$run/activity/activity.tcl || \
	     { echo "power-estimate: no activity from the $$run run, see $(ESTIMATE_WORK)/$$run.log"; exit 1; }; \
	 done
	@for run in $(ESTIMATE_RUNS); do \
	   ( DB=$(ESTIMATE_WORK)/stage.odb RUN=$(ESTIMATE_WORK)/$$run OUT=$(ESTIMATE_WORK)/$$run-estimate WIRES=global_route \
	     $(OPENROAD) -exit -no_splash -threads 2 scripts/power_estimate.tcl > $(ESTIMATE_WORK)/$$run-estimate.log 2>&1 || \
	     echo "power-estimate: the $$run estimate failed, see $(ESTIMATE_WORK)/$$run-estimate.log" ) & \
	 done; wait
	DB=$(ESTIMATE_WORK)/stage.odb OUT=$(ESTIMATE_WORK)/clock_map.tsv \
	  $(OPENROAD) -exit -no_splash scripts/clock_tree_map.tcl > $(ESTIMATE_WORK)/clock_map.log 2>&1
	python3 scripts/clock_power_tables.py $(ESTIMATE_WORK)/clock_map.tsv $(ESTIMATE_WORK)/workload-estimate \
	  $(ESTIMATE_WORK)/partial-estimate $(ESTIMATE_WORK)/idle-estimate --gates 40 > $(ESTIMATE_WORK)/tables.rst
	@grep "^   standard cells" $(ESTIMATE_WORK)/tables.rst
