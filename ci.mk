# Continuous integration parts

CI_LOGS = build/ci-logs

# Four parts at a time, because a layout, sign-off or lock-step part keeps
# two to four cores busy and a unit proof part one
CI_JOBS ?= 4

# Release 1.0's layout flow, and the RTL checks of the 90 MHz grade
CI_MAKE_views = check-views check-views-bad models-test model-test
CI_MAKE_bench = bench-checks
CI_MAKE_release-bench = bench-1.0 bench-1.0-case
CI_MAKE_place = place-checks place-checks-case check-floorplan check-floorplan-case scan-shift scan-shift-case
CI_MAKE_scan-check = scan-check-placed
CI_MAKE_simulations = reset-xprop reset-xprop-case frame-taken-case fifo-assertions-case scan-clock scan-clock-case
CI_MAKE_reset-domains = reset-domains reset-domains-case
CI_MAKE_equivalence = equivalence EQUIVALENCE_NETLIST=$(PLACED_NETLIST)
CI_MAKE_early = early SIGNOFF_CONFIG=signoff/$(TOP)_1_0.toml

# 100 MHz grade and area-reduced derivative
CI_MAKE_grade-100 = ci-100
CI_MAKE_compact = ci-compact

# Low-power revision
CI_MAKE_revision-bench = GRADE=lp bench
CI_MAKE_revision-place = ci-lp
CI_MAKE_revision-simulations = GRADE=lp reset-xprop scan-clock
CI_MAKE_unit-proofs = unit-proofs
CI_MAKE_unit-proof-differences = unit-proof-differences
CI_MAKE_unit-proofs-case = unit-proofs-case
CI_MAKE_lockstep = lockstep-short lockstep-case

# Six-macro derivative
CI_MAKE_sixmacro = ci-sixmacro
CI_MAKE_sixmacro-proofs = sixmacro-proofs sixmacro-proofs-case
CI_MAKE_lockstep-sixmacro = lockstep-sixmacro-short lockstep-sixmacro-case

# Parts in the order they are started, longest chains first
CI_REVISION_PARTS = unit-proofs unit-proof-differences unit-proofs-case revision-place revision-simulations \
    revision-bench lockstep
CI_PARTS = unit-proofs unit-proof-differences unit-proofs-case sixmacro-proofs sixmacro bench lockstep-sixmacro \
    views place early equivalence scan-check simulations reset-domains grade-100 revision-place \
    revision-simulations compact lockstep revision-bench release-bench

# Parts that share a folder or a results file
# Placement reads the macro views that the views part builds. Every make call
# that names place runs the flow's place step again and copies its DEFs, so
# the 90 MHz grade's later parts wait for the placement part. Of those, early
# calls place again; the parts beside it read only the placed netlist and
# chain file, which that call leaves as they are.
ci-part-place: ci-part-views
ci-part-early ci-part-equivalence ci-part-scan-check ci-part-simulations: ci-part-place
ci-part-revision-simulations: ci-part-revision-place
ci-part-unit-proof-differences: ci-part-unit-proofs
ci-part-unit-proofs-case: ci-part-unit-proof-differences

# Run one part into its log
# The make call inside a part runs its targets one at a time (-j1) and stops
# at the first failure (-S), as it did when the parts ran in turn, because
# the targets of one call share a layout folder.
CI_PART_TARGETS = $(addprefix ci-part-,$(sort $(CI_PARTS)))
.PHONY: $(CI_PART_TARGETS)

$(CI_PART_TARGETS): ci-part-%:
	@mkdir -p $(CI_LOGS) && rm -f $(CI_LOGS)/$*.log $(CI_LOGS)/$*.result
	@[ -n "$(CI_MAKE_$*)" ] || { echo "FAIL  $*  no make targets" | tee $(CI_LOGS)/$*.result; exit 1; }
	@echo "ci: $* started, make $(CI_MAKE_$*)"
	@start=$$(date +%s); \
	$(MAKE) -j1 -S --no-print-directory $(CI_MAKE_$*) > $(CI_LOGS)/$*.log 2>&1; status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	times > $(CI_LOGS)/$*.times; \
	cpu=$$(awk 'NR == 2 { for (i = 1; i <= 2; i++) { split($$i, t, /[ms]/); s += t[1] * 60 + t[2] } printf "%d", s }' $(CI_LOGS)/$*.times); \
	if [ $$status -eq 0 ]; then result="PASS  $*  $$seconds s, $$cpu s of CPU"; \
	else result="FAIL  $*  exit $$status after $$seconds s, log $(CI_LOGS)/$*.log"; fi; \
	echo "$$result" > $(CI_LOGS)/$*.result; echo "ci: $$result"; exit $$status

# ci_run: goal, parts
# Every part runs whatever another gives, except those that wait for a failed
# one. The goal then lists a line for each part, shows the end of each failed
# part's log, and fails if any part failed or did not run.
define ci_run
	@mkdir -p $(CI_LOGS)
	@rm -f $(foreach part,$(2),$(CI_LOGS)/$(part).log $(CI_LOGS)/$(part).result)
	@echo "$(1): $(words $(2)) parts, $(CI_JOBS) at a time, logs in $(CI_LOGS)"
	@start=$$(date +%s); \
	$(MAKE) -k -j $(CI_JOBS) --no-print-directory $(addprefix ci-part-,$(2)); \
	seconds=$$(( $$(date +%s) - start )); failed=0; \
	echo "$(1): results"; \
	for part in $(2); do \
	    [ -f $(CI_LOGS)/$$part.result ] || echo "FAIL  $$part  not run, a part that it waits for failed" > $(CI_LOGS)/$$part.result; \
	    cat $(CI_LOGS)/$$part.result; \
	    grep -q '^PASS' $(CI_LOGS)/$$part.result || failed=$$((failed + 1)); \
	done; \
	for part in $(2); do \
	    if grep -q '^FAIL' $(CI_LOGS)/$$part.result && [ -f $(CI_LOGS)/$$part.log ]; then \
	        echo "$(1): end of $(CI_LOGS)/$$part.log"; tail -n 40 $(CI_LOGS)/$$part.log | sed 's/^/    /'; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "$(1): FAIL, $$failed of $(words $(2)) parts failed ($$seconds s)"; exit 1; fi; \
	echo "$(1): PASS, $(words $(2)) parts in $$seconds s"
endef
