# Release 1.1 tests: the patched bench and four-state run of the scan_out ECO.
# The patches in eco/patches apply to copies under build/eco_scan_out/src,
# which the ECO's design file and sign-off configuration name, so only the
# netlist folder ECO can be moved.

ECO_BUILD := build/eco_scan_out
ECO_SRC := $(ECO_BUILD)/src
ECO_STAGING := $(ECO_BUILD)/src.staging
ECO ?= $(ECO_BUILD)
ECO_PATCHES = $(sort $(wildcard eco/patches/*.patch))

# Files that the patches change, from their headers, and the unchanged ones
# that the copies need beside them
ECO_PATCHED = $(shell sed -n 's|^+++ b/\([^[:space:]]*\).*|\1|p' $(ECO_PATCHES) | sort -u)
ECO_BESIDE := tb/cse_tb_pkg.sv tb/cse_tb_tests.svh scripts/scan_shift.py

ECO_FOUR_STATE = python3 $(ECO_SRC)/scripts/four_state_sim.py
ECO_BASE_OUT := $(ECO_BUILD)/four_state_base

.PHONY: eco-sources eco-four-state eco-four-state-base

# The copies are made afresh on every run, in a staging folder, so that a
# patch never meets its own earlier result. They replace the folder only when
# their content differs, because the ECO's sessions and sign-off may read it
# meanwhile. A hunk that needs fuzz fails too, since the files it patches are
# locked, and a failure takes the copies away so that nothing runs on half of
# them.
eco-sources:
	test -n "$(ECO_PATCHES)" || { echo "no patches in eco/patches"; exit 1; }
	rm -rf $(ECO_STAGING)
	for file in $(ECO_PATCHED) $(ECO_BESIDE); do \
	  if [ -e $$file ]; then \
	    mkdir -p $(ECO_STAGING)/$$(dirname $$file) && cp $$file $(ECO_STAGING)/$$file \
	      || { rm -rf $(ECO_STAGING) $(ECO_SRC); exit 1; }; \
	  fi; \
	done
	for patch in $(ECO_PATCHES); do \
	  echo "applying $$patch"; \
	  patch -p1 --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_STAGING) -i "$$(readlink -f $$patch)" < /dev/null \
	    || { rm -rf $(ECO_STAGING) $(ECO_SRC); exit 1; }; \
	done
	if diff -r -q $(ECO_STAGING) $(ECO_SRC) > /dev/null 2>&1; then \
	  rm -rf $(ECO_STAGING); \
	  echo "$(ECO_SRC) is up to date"; \
	else \
	  rm -rf $(ECO_SRC); \
	  mv $(ECO_STAGING) $(ECO_SRC); \
	  echo "$(ECO_SRC) written"; \
	fi

# The ECO's final netlist must pass every check, scan_out outside shift included
eco-four-state: eco-sources
	$(ECO_FOUR_STATE) --out $(ECO_BUILD)/four_state --chains $(ECO)/reports/scan_chains.txt $(ECO)/final.v

# Release 1.0's final netlist has no scan_out gates. The run must fail there,
# at scan_out outside shift and at nothing else.
eco-four-state-base: eco-sources
	mkdir -p $(ECO_BASE_OUT)
	status=0; \
	$(ECO_FOUR_STATE) --out $(ECO_BASE_OUT) --chains $(FLOW)/reports/scan_chains.txt $(FLOW)/final.v \
	  | tee $(ECO_BASE_OUT)/run.log || status=$$?; \
	log=$(ECO_BASE_OUT)/run.log; \
	failed=$$(grep -c '^FAIL  ' $$log || true); \
	if [ $$status -ne 1 ] || [ "$$failed" != 1 ] || grep -q '^ERROR ' $$log \
	  || ! grep -q '^FAIL  netlist .*, scan_out outside shift: ' $$log \
	  || ! grep -q '^PASS  netlist $(FLOW)/final.v$$' $$log \
	  || [ "$$(tail -n 1 $$log)" != "FOUR-STATE CHECK FAIL" ]; then \
	  echo "eco-four-state-base: the run did not fail at scan_out outside shift alone (exit $$status, $$failed failed)"; \
	  exit 1; \
	fi; \
	echo "eco-four-state-base: $(FLOW)/final.v fails at scan_out outside shift and passes every other check"; \
	grep -E '^(PASS|FAIL)  |^  netlist[0-9]+: FOUR-STATE ((X|WRONG) functional output|scan_out with scan_en low)' $$log
