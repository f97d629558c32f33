# Sign-off of the routed design: the command itself, then the team's own
# checks of what it does not judge. Every check runs, and the target fails
# if any of them failed.

SIGNOFF_OUT := build/signoff/trento_cse
SIGNOFF_PARASITICS := $(SIGNOFF_OUT)/parasitics
FINAL_NETLIST := $(FLOW)/final.v
FINAL_ODB := $(FLOW)/final.odb
SCAN_CHAINS := $(FLOW)/reports/scan_chains.txt
CHECKS_OUT := build/checks
OWN_CHECKS := scan-shift four-state-final check-cells check-clock-tree check-ir

.PHONY: signoff signoff-command own-checks own-check-faults $(OWN_CHECKS) scan-shift-fault check-faults

# A failed ECO round leaves the finish stage's database in place, which the
# command and the checks then judge, and the target still fails. The own
# checks start only once the command has ended, because the IR check takes
# its power from the command's report of the same database.
#
# Release 1.1's ECO starts from release 1.0's final database and routes
# alone, since its detailed route takes 34 GB. The two sign-offs (13 GB each)
# then run side by side, and after them two chains: the own checks of
# release 1.0 and then of release 1.1, since the IR check of each writes to
# build/checks/ir, and release 1.0's hand-off and then release 1.1's, whose
# LEF is held to release 1.0's. Each branch logs to build/logs, and the
# target fails when either release fails.
SIGNOFF_LOGS := build/logs

signoff: finish
	mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/*.log; status=0; eco_status=0; \
	$(MAKE) final || { echo "ECO stage failed: sign-off judges the finish stage's database"; status=1; }; \
	$(MAKE) eco-scan-out > $(SIGNOFF_LOGS)/eco_scan_out.log 2>&1 || eco_status=1; \
	tail -n 2 $(SIGNOFF_LOGS)/eco_scan_out.log; \
	$(MAKE) signoff-command > $(SIGNOFF_LOGS)/signoff_1.0.log 2>&1 & base_signoff=$$!; \
	if [ $$eco_status -eq 0 ]; then \
	  $(MAKE) eco-signoff-command > $(SIGNOFF_LOGS)/signoff_1.1.log 2>&1 || eco_status=1; \
	fi; \
	wait $$base_signoff || status=1; \
	tail -n 1 $(SIGNOFF_LOGS)/signoff_1.0.log; \
	[ -f $(SIGNOFF_LOGS)/signoff_1.1.log ] && tail -n 1 $(SIGNOFF_LOGS)/signoff_1.1.log; \
	( $(MAKE) handoff > $(SIGNOFF_LOGS)/handoff_1.0.log 2>&1 || exit 1; \
	  [ $$eco_status -eq 0 ] || exit 0; \
	  $(MAKE) eco-handoff > $(SIGNOFF_LOGS)/handoff_1.1.log 2>&1 || exit 2 ) & handoffs=$$!; \
	$(MAKE) own-checks > $(SIGNOFF_LOGS)/own_checks_1.0.log 2>&1 || status=1; \
	if [ $$eco_status -eq 0 ]; then \
	  $(MAKE) eco-own-checks > $(SIGNOFF_LOGS)/own_checks_1.1.log 2>&1 || eco_status=1; \
	fi; \
	handoff_status=0; wait $$handoffs || handoff_status=$$?; \
	[ $$handoff_status -eq 1 ] && status=1; \
	[ $$handoff_status -eq 2 ] && eco_status=1; \
	for log in eco_scan_out signoff_1.0 signoff_1.1 own_checks_1.0 own_checks_1.1 handoff_1.0 handoff_1.1; do \
	  if [ -f $(SIGNOFF_LOGS)/$$log.log ]; then echo "== $$log"; { grep -v "^make\[" $(SIGNOFF_LOGS)/$$log.log || true; } | tail -n 2; fi; \
	done; \
	echo "release 1.0: $$([ $$status -eq 0 ] && echo passed || echo failed)"; \
	echo "release 1.1: $$([ $$eco_status -eq 0 ] && echo passed || echo failed)"; \
	[ $$status -eq 0 ] && [ $$eco_status -eq 0 ]

signoff-command:
	signoff run $(SIGNOFF_CONFIG) --out $(SIGNOFF_OUT)

own-checks:
	failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"

# Scan shift through every chain of the final netlist
scan-shift:
	python3 scripts/scan_shift.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --out build/scan --threads 4

scan-shift-fault:
	python3 tests/scan_shift_fault.py --netlist $(FINAL_NETLIST) --chains $(SCAN_CHAINS) --out build/scan/fault \
	  --build build/scan/build

# No control output unknown after reset, on the RTL and the final netlist
four-state-final:
	$(MAKE) four-state FOUR_STATE_OUT=build/four_state_final FOUR_STATE_NETLISTS=$(FINAL_NETLIST)

# SLVT share, utilization and outline
check-cells:
	timeout 1800 openroad -python -no_splash -exit scripts/check_cells.py $(FINAL_ODB)

# Insertion, port registers, LVT tree and clock-pin slew at each corner and mode
check-clock-tree:
	python3 scripts/check_clock_tree.py --database $(FINAL_ODB)

# Static IR drop at 1.25 times the workload's power. It fails without a
# report of signoff-command that judged this very database.
check-ir:
	python3 scripts/check_ir.py --database $(FINAL_ODB) --signoff-out $(SIGNOFF_OUT)

# Each own check seen to fail on planted faults
own-check-faults: scan-shift-fault check-faults

check-faults:
	python3 tests/check_faults.py $(FINAL_ODB)
