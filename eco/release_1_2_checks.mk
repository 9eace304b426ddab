# ============================================================================
# release_1_2_checks.mk
# Base-layer fingerprint and spare checks for release 1.2
# ============================================================================

FINGERPRINT       := eco/fingerprint/release_1_1.txt.gz
FINGERPRINT_DEF   ?= $(ECO_DIR)/final.def
FINGERPRINT_FAULT := $(ECO_DIR)/faults/fingerprint_move

# Any placed standard cell will do
FINGERPRINT_FAULT_CELL ?= u_pack._4380_

SPARE_INPUT  ?= $(ECO_DIR)/final.odb
SPARE_REPORT ?= $(ECO_DIR)/reports/spare_check.txt
SPARE_FAULT  := $(ECO_DIR)/faults/spare_untie

# The input fault puts the first input of the NAND2 onto the inverter's output.
SPARE_FAULT_CELL   ?= spare_i17_nand2_0
SPARE_FAULT_DRIVER ?= spare_i17_inv_0

.PHONY: fingerprint-write fingerprint-check fingerprint-fault spare-check spare-check-fault

spare-check spare-check-fault: override THREADS := 4

# ----------------------------------------------------------------------------
# Base-layer fingerprint
# ----------------------------------------------------------------------------

# Release 1.2 may change metal only, so every component keeps the master,
# place, orientation and status that release 1.1 gave it.
fingerprint-write:
	@mkdir -p $(dir $(FINGERPRINT))
	python3 eco/fingerprint.py write $(FINGERPRINT_DEF) $(FINGERPRINT)

fingerprint-check:
	python3 eco/fingerprint.py check $(FINGERPRINT_DEF) $(FINGERPRINT)

# Passes only when the check fails on the moved cell and on nothing else
fingerprint-fault:
	@mkdir -p $(ECO_DIR)/faults
	python3 tests/faults/fingerprint_move.py $(FINGERPRINT_DEF) $(FINGERPRINT_FAULT).def $(FINGERPRINT_FAULT_CELL)
	@python3 eco/fingerprint.py check $(FINGERPRINT_FAULT).def $(FINGERPRINT) > $(FINGERPRINT_FAULT).txt; \
	    status=$$?; grep -E '^fingerprint(: changed| check:)' $(FINGERPRINT_FAULT).txt; \
	    if [ $$status -eq 0 ]; then \
	        echo "fingerprint-fault: FAIL, the check passed a cell moved by one site"; exit 1; \
	    fi; \
	    if ! grep -qF 'changed  $(FINGERPRINT_FAULT_CELL) (place)' $(FINGERPRINT_FAULT).txt || \
	       ! grep -q 'FAIL, 0 missing, 0 added, 1 changed' $(FINGERPRINT_FAULT).txt; then \
	        echo "fingerprint-fault: FAIL, the check failed, but not on the move of $(FINGERPRINT_FAULT_CELL) alone"; exit 1; \
	    fi; \
	    rm -f $(FINGERPRINT_FAULT).def; \
	    echo "fingerprint-fault: the check fails on $(FINGERPRINT_FAULT_CELL) moved by one site, as it must"

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# $(call spare_check,database,report)
spare_check = SPARE_INPUT=$(1) $(LAYOUT) $(LAYOUT_LOG) $(2) eco/spare_check.tcl > /dev/null

spare-check:
	@mkdir -p $(dir $(SPARE_REPORT))
	@$(call spare_check,$(SPARE_INPUT),$(SPARE_REPORT)); \
	    status=$$?; grep -E '^(FAIL|spare check)' $(SPARE_REPORT); exit $$status

# Each fault is made on a copy, and the check must fail on the faulted
# spare by name.
spare-check-fault:
	@mkdir -p $(ECO_DIR)/faults
	@for fault in input dont_touch; do \
	    FAULT=$$fault FAULT_SPARE=$(SPARE_FAULT_CELL) FAULT_DRIVER=$(SPARE_FAULT_DRIVER) \
	        FAULT_INPUT=$(SPARE_INPUT) FAULT_OUTPUT=$(SPARE_FAULT)_$$fault.odb \
	        $(LAYOUT) $(LAYOUT_LOG) $(SPARE_FAULT)_$$fault.log tests/faults/spare_untie.tcl > /dev/null \
	        || { tail -5 $(SPARE_FAULT)_$$fault.log; exit 1; }; \
	    grep '^spare untie:' $(SPARE_FAULT)_$$fault.log; \
	    if $(call spare_check,$(SPARE_FAULT)_$$fault.odb,$(SPARE_FAULT)_$$fault.txt); then \
	        echo "spare-check-fault: FAIL, the check passed the $$fault fault"; exit 1; \
	    fi; \
	    grep -E '^(FAIL|spare check)' $(SPARE_FAULT)_$$fault.txt; \
	    if ! grep -q '^FAIL $(SPARE_FAULT_CELL):' $(SPARE_FAULT)_$$fault.txt; then \
	        echo "spare-check-fault: FAIL, the check failed, but not on $(SPARE_FAULT_CELL)"; exit 1; \
	    fi; \
	    rm -f $(SPARE_FAULT)_$$fault.odb; \
	    echo "spare-check-fault: the check fails on the $$fault fault of $(SPARE_FAULT_CELL), as it must"; \
	done
