# Scan check of the final netlist

SCAN_CHECK_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHECK_SPARES ?= $(METAL_SPARES)
SCAN_CHECK_EXCEPTIONS ?= flow/scan_exceptions.tsv
SCAN_CHECK_CHAINS ?=
SCAN_CHECK_OUT ?= $(BUILD)/scan_check
SCAN_CHECK_CASES = $(SCAN_CHECK_OUT)/cases

# The macros' kit Liberty gives their pin directions, the check reads them as black boxes
SCAN_CHECK_LIBS = $(CELL_LIB_SLOW) $(foreach macro,$(SRAM_MACROS),$(SRAM_KIT)/lib/$(macro)_TT_1p8V_25C.lib)
SCAN_CHECK = python3 scripts/scan_check.py --liberty $(SCAN_CHECK_LIBS) --scan-enable $(SCAN_ENABLE) \
    --scan-out $(SCAN_OUTPUTS) $(if $(SCAN_CHECK_SPARES),--spares $(SCAN_CHECK_SPARES))

.PHONY: scan-check scan-check-case

# Trace every chain in shift and judge every register
scan-check:
	@mkdir -p $(SCAN_CHECK_OUT)
	$(SCAN_CHECK) --netlist $(SCAN_CHECK_NETLIST) --exceptions $(SCAN_CHECK_EXCEPTIONS) \
	    $(if $(SCAN_CHECK_CHAINS),--chains $(SCAN_CHECK_CHAINS)) --write-chains $(SCAN_CHECK_OUT)/scan_chains.txt \
	    --report $(SCAN_CHECK_OUT)/scan_check.rpt

# Copy the netlist with one pin of the first scan flip-flop at or after a
# chain position moved onto a net: case, chain, position, pin, net
define scan_check_edit
	@awk '$$1 == $(2) && $$2 != "-" && $$2 >= $(3) && $$4 ~ /__sdf/ { print $$3, $$2; exit }' \
	    $(SCAN_CHECK_CASES)/chains.txt | tr -d '\\' > $(SCAN_CHECK_CASES)/$(1).flop
	@test -s $(SCAN_CHECK_CASES)/$(1).flop \
	    || { echo "scan-check-case: FAIL, no scan flip-flop from position $(3) of chain $(2)"; exit 1; }
	@read -r name position < $(SCAN_CHECK_CASES)/$(1).flop; \
	    awk -v name="$$name" -v pin=$(4) -v net=$(5) ' \
	        !done && (index($$0, " " name " ") || index($$0, " \\" name " ")) { inside = 1 } \
	        inside { if (sub("[.]" pin "[(][^)]*[)]", "." pin "(" net ")")) { done = 1; inside = 0 } \
	                 else if (index($$0, ");")) inside = 0 } \
	        { print } \
	        END { exit !done }' $(SCAN_CHECK_NETLIST) > $(SCAN_CHECK_CASES)/$(1).v \
	    || { echo "scan-check-case: FAIL, pin $(4) of $$name not found"; exit 1; }; \
	    echo "scan-check-case: $(1): $(4) of $$name (chain $(2) position $$position) on $(5)"

endef

# Run the check on a bad input: it must fail, with a failure row that the
# baseline did not have, of the expected kind and holding the expected text
define scan_check_case
	@if $(SCAN_CHECK) $(2) --report $(SCAN_CHECK_CASES)/$(1).rpt > $(SCAN_CHECK_CASES)/$(1).log 2>&1; then \
	    echo "scan-check-case: FAIL, the check passed $(1)"; exit 1; fi
	@grep -v -x -F -f $(SCAN_CHECK_CASES)/baseline.rpt $(SCAN_CHECK_CASES)/$(1).rpt \
	    > $(SCAN_CHECK_CASES)/$(1).new || true
	@grep -E '^($(3)) ' $(SCAN_CHECK_CASES)/$(1).new | grep -F -e "$(4)" || { tail -n 1 $(SCAN_CHECK_CASES)/$(1).rpt; \
	    echo "scan-check-case: FAIL, $(1) gave no new '$(3)' row with '$(4)'"; exit 1; }
	@tail -n 1 $(SCAN_CHECK_CASES)/$(1).rpt

endef

scan_check_tie = $$(cat $(SCAN_CHECK_CASES)/$(1).net)
scan_check_flop = $$(cut -d' ' -f1 $(SCAN_CHECK_CASES)/$(1).flop)
scan_check_bad = --netlist $(SCAN_CHECK_CASES)/$(1).v --exceptions $(SCAN_CHECK_EXCEPTIONS)
scan_check_cut = chain 5 from scan_in[5] stops after $$(($$(cut -d' ' -f2 $(SCAN_CHECK_CASES)/scd_on_tie.flop) - 1)) flip-flops

# Find the first tie cell output of a level: level, pin
define scan_check_find_tie
	@awk '/conb_1/ { tie = 1 } tie && match($$0, /[.]$(2)[(][^)]*[)]/) { print substr($$0, RSTART + 4, RLENGTH - 5); exit } \
	    /\);/ { tie = 0 }' $(SCAN_CHECK_NETLIST) > $(SCAN_CHECK_CASES)/$(1).net
	@test -s $(SCAN_CHECK_CASES)/$(1).net || { echo "scan-check-case: FAIL, the netlist has no tie cell with $(2)"; exit 1; }

endef

# Bad copies of the netlist and of the exceptions, each of which must fail
# with a message that the netlist as given does not have
scan-check-case:
	@rm -rf $(SCAN_CHECK_CASES) && mkdir -p $(SCAN_CHECK_CASES)
	@echo "scan-check-case: baseline on $(SCAN_CHECK_NETLIST)"
	@$(SCAN_CHECK) --netlist $(SCAN_CHECK_NETLIST) --exceptions $(SCAN_CHECK_EXCEPTIONS) \
	    --write-chains $(SCAN_CHECK_CASES)/chains.txt --report $(SCAN_CHECK_CASES)/baseline.rpt \
	    > $(SCAN_CHECK_CASES)/baseline.log 2>&1; tail -n 1 $(SCAN_CHECK_CASES)/baseline.rpt
	@grep -q -E '^scan_check: (PASS|FAIL, [0-9]+ failures?)' $(SCAN_CHECK_CASES)/baseline.rpt \
	    && test -s $(SCAN_CHECK_CASES)/chains.txt || { echo "scan-check-case: FAIL, the baseline did not run"; exit 1; }
	$(call scan_check_find_tie,low,LO)
	$(call scan_check_find_tie,high,HI)
	$(call scan_check_edit,sce_tied_low,3,100,SCE,$(call scan_check_tie,low))
	$(call scan_check_case,sce_tied_low,$(call scan_check_bad,sce_tied_low),no chain|fork,$(call scan_check_flop,sce_tied_low) )
	$(call scan_check_edit,scd_on_tie,5,200,SCD,$(call scan_check_tie,low))
	$(call scan_check_case,scd_on_tie,$(call scan_check_bad,scd_on_tie),chain end,$(scan_check_cut))
	$(call scan_check_edit,sce_tied_high,6,300,SCE,$(call scan_check_tie,high))
	$(call scan_check_case,sce_tied_high,$(call scan_check_bad,sce_tied_high),no scan mux,$(call scan_check_flop,sce_tied_high) )
	@{ cat $(SCAN_CHECK_EXCEPTIONS); printf 'u_missing.register\tcase\n'; } > $(SCAN_CHECK_CASES)/exceptions.tsv
	$(call scan_check_case,unknown_exception,--netlist $(SCAN_CHECK_NETLIST) --exceptions $(SCAN_CHECK_CASES)/exceptions.tsv,exception,u_missing.register )
	@echo "scan-check-case: PASS, every bad input was refused"

# The placed netlist of the layout flow, with its own chain file and no
# exceptions, as continuous integration checks it. Only the 100 MHz grade, the
# area-reduced derivative, the low-power revision and the six-macro derivative
# carry spares at placement.
.PHONY: scan-check-placed
scan-check-placed:
	@mkdir -p $(BUILD)/scan_check_placed
	@printf '# instance\treason\n' > $(BUILD)/scan_check_placed/exceptions.tsv
	$(MAKE) --no-print-directory scan-check scan-check-case SCAN_CHECK_NETLIST=$(PLACED_NETLIST) \
	    SCAN_CHECK_SPARES=$(if $(filter 100 compact lp sixmacro,$(GRADE)),$(LAYOUT_RESULTS)/spare_cells.tsv) \
	    SCAN_CHECK_EXCEPTIONS=$(BUILD)/scan_check_placed/exceptions.tsv \
	    SCAN_CHECK_CHAINS=$(LAYOUT_RESULTS)/scan_chains.txt SCAN_CHECK_OUT=$(BUILD)/scan_check_placed
