# ==============================================================================
# flow/readback.mk : hand-off views read back as an integrator would
# ==============================================================================
# Included by the Makefile after flow/backend.mk, whose VIEWS_DIR, SIGNED_DEF,
# SIGNED_ODB, ORFS and ORFS_RUN it uses.

READBACK_DIR     = $(BUILD)/readback
READBACK_BAD     = $(READBACK_DIR)/bad
READBACK_CORNERS = slow typ fast
READBACK_MODES   = func shift
READBACK_MACROS  = $(if $(filter btrx40,$(PRODUCT)),19,17)
READBACK_FEWER   = $(if $(filter btrx40,$(PRODUCT)),18,16)
ifeq ($(PRODUCT),btrx40)
READBACK_WIDER   = 292.79 x 146.34 um, the block.s die is 292.68 x 146.34
else
READBACK_WIDER   = 283.07 x 141.48 um, the block.s die is 282.96 x 141.48
endif
READBACK_PYTHON  = $(or $(PYTHON_EXE),/opt/eda/bin/python3)
READBACK_RUN     = $(ORFS_RUN) NUM_CORES=4
READBACK_DEF     = $(SIGNED_DEF)
READBACK_VIEWS   = $(addprefix $(VIEWS_DIR)/,$(VIEW_NAME).lef $(VIEW_NAME).v $(VIEW_NAME).gds $(VIEW_NAME)_func.sdc $(VIEW_NAME)_shift.sdc \
                   $(VIEW_MODELS) $(foreach corner,$(READBACK_CORNERS),$(VIEW_NAME)_$(corner).spef))

# The views are read as they stand and are no prerequisites, since make would
# otherwise rebuild the layout whenever a flow source is newer than it.
READBACK_PRESENT = for view in $(READBACK_VIEWS) $(SIGNED_ODB) $(READBACK_DEF); do \
                     test -f $$view || { echo "FAIL readback: $$view is missing, run make views"; exit 1; }; \
                   done

# ------------------------------------------------------------------------------
# Sessions
# ------------------------------------------------------------------------------
# Each takes the output folder as $(1), and the abstract and GDS checks take
# the view to read as $(2).
readback_wrapper = $(PYTHON) scripts/readback_wrapper.py $(VIEWS_DIR)/$(VIEW_NAME).v $(1)/btrx_top.v --ports $(1)/ports.txt

readback_abstract = $(READBACK_RUN) RUN_SCRIPT=scripts/readback_abstract.tcl RUN_LOG_NAME_STEM=$(notdir $(1))_abstract \
    READBACK_LEF=$(2) READBACK_WRAPPER=$(1)/btrx_top.v READBACK_PORTS=$(1)/ports.txt \
    READBACK_DEF=$(READBACK_DEF) READBACK_DIR=$(1) > $(1)/abstract.log 2>&1

readback_gds = $(READBACK_PYTHON) scripts/readback_gds.py $(2) --def $(READBACK_DEF) \
    --macros $(READBACK_MACROS) > $(1)/gds.log 2>&1

readback_libs = "$$($(ORFS) print-$$(echo $(1) | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p')"

# $(2) is the mode, $(3) the corner, and $(4) and $(5) the late and early
# models. The kit's Liberty of the corner is taken from the flow settings.
readback_model = READBACK_CORNER=$(3) READBACK_MODE=$(2) READBACK_LIBS=$(call readback_libs,$(3)) \
    READBACK_MODEL=$(4) READBACK_EARLY=$(5) READBACK_WRAPPER=$(1)/btrx_top.v READBACK_SDC=$(VIEWS_DIR)/$(VIEW_NAME)_$(2).sdc \
    READBACK_TOP_SDC=$(1)/top_$(2)_$(3).sdc READBACK_OUT=$(1)/model_$(2)_$(3).txt \
    sta -no_init -no_splash -exit scripts/readback_model.tcl > $(1)/model_$(2)_$(3).log 2>&1

# Each block session takes about 2 GB and runs alone.
readback_block = $(READBACK_RUN) RUN_SCRIPT=scripts/readback_block.tcl RUN_LOG_NAME_STEM=$(notdir $(1))_block_$(2)_$(3) \
    READBACK_CORNER=$(3) READBACK_MODE=$(2) READBACK_ODB=$(SIGNED_ODB) READBACK_SPEF=$(VIEWS_DIR)/$(VIEW_NAME)_$(3).spef \
    READBACK_SDC=constraints/$(2).sdc READBACK_VIEW_SDC=$(VIEWS_DIR)/$(VIEW_NAME)_$(2).sdc \
    READBACK_ICG_DIR=$$(test $(2) = shift && echo $(abspath $(ICG_VIEWS_DIR))) \
    READBACK_OUT=$(1)/block_$(2)_$(3).txt > $(1)/block_$(2)_$(3).log 2>&1

# $(2) is the corner and $(3) the SPEF. A session that stops without a
# verdict, as on a crash, is given a FAIL line.
readback_spef = { READBACK_CORNER=$(2) READBACK_LIBS=$(call readback_libs,$(2)) \
    READBACK_NETLIST=$(VIEWS_DIR)/$(VIEW_NAME).v READBACK_SPEF=$(3) \
    sta -no_init -no_splash -exit scripts/readback_spef.tcl > $(1)/spef_$(2).log 2>&1 \
    || { grep -q '^FAIL' $(1)/spef_$(2).log || echo "FAIL spef $(2): sta stopped without a verdict" >> $(1)/spef_$(2).log; false; }; }

READBACK_LINES = grep -hE '^(PASS|FAIL|INFO)'

# ------------------------------------------------------------------------------
# Read-back of the views
# ------------------------------------------------------------------------------
.PHONY: views-readback views-readback-bad
views-readback: $(ICG_VIEWS)
	@$(READBACK_PRESENT)
	rm -rf $(READBACK_DIR)/*.txt $(READBACK_DIR)/*.log
	mkdir -p $(READBACK_DIR)
	$(call readback_wrapper,$(READBACK_DIR))
	failed=0; \
	$(call readback_abstract,$(READBACK_DIR),$(VIEWS_DIR)/$(VIEW_NAME).lef) || failed=1; \
	$(READBACK_LINES) $(READBACK_DIR)/abstract.log; \
	$(call readback_gds,$(READBACK_DIR),$(VIEWS_DIR)/$(VIEW_NAME).gds) || failed=1; \
	$(READBACK_LINES) $(READBACK_DIR)/gds.log; \
	for corner in $(READBACK_CORNERS); do \
	  $(call readback_spef,$(READBACK_DIR),$${corner},$(VIEWS_DIR)/$(VIEW_NAME)_$$corner.spef) || failed=1; \
	  $(READBACK_LINES) $(READBACK_DIR)/spef_$$corner.log; \
	  for mode in $(READBACK_MODES); do \
	    if [ $$mode = shift ]; then prefix=shift_; else prefix=; fi; \
	    $(call readback_model,$(READBACK_DIR),$${mode},$${corner},$(VIEWS_DIR)/$(VIEW_NAME)_$${prefix}$$corner.lib,$(VIEWS_DIR)/$(VIEW_NAME)_$${prefix}$${corner}_early.lib) || failed=1; \
	    $(READBACK_LINES) $(READBACK_DIR)/model_$${mode}_$$corner.log; \
	    $(call readback_block,$(READBACK_DIR),$${mode},$${corner}) || failed=1; \
	    $(READBACK_LINES) $(READBACK_DIR)/block_$${mode}_$$corner.log; \
	  done; \
	done; \
	for mode in $(READBACK_MODES); do \
	  $(PYTHON) scripts/readback_compare.py $(READBACK_DIR) --mode $$mode --table $(READBACK_DIR)/slacks_$$mode.txt \
	      > $(READBACK_DIR)/compare_$$mode.log 2>&1 || failed=1; \
	  grep -hE '^(PASS|FAIL|INFO)' $(READBACK_DIR)/compare_$$mode.log; \
	done; \
	if [ $$failed = 0 ]; then echo "PASS views-readback: every view read back as the block"; \
	else echo "FAIL views-readback: see the FAIL lines above and $(READBACK_DIR)/*.log"; fi; \
	exit $$failed

# Each check must fail on its broken view, for the planted reason.
views-readback-bad: $(ICG_VIEWS)
	@$(READBACK_PRESENT)
	rm -rf $(READBACK_BAD)
	mkdir -p $(READBACK_BAD)
	$(call readback_wrapper,$(READBACK_BAD))
	$(READBACK_PYTHON) tests/cases/bad_views.py abstract $(VIEWS_DIR)/$(VIEW_NAME).lef $(READBACK_BAD)/$(VIEW_NAME).lef
	! $(call readback_abstract,$(READBACK_BAD),$(READBACK_BAD)/$(VIEW_NAME).lef)
	grep -q '^FAIL abstract size $(READBACK_WIDER)' $(READBACK_BAD)/abstract.log
	grep -q '^FAIL abstract pins: 1 ports of btrx.v have no pin: hop_strobe' $(READBACK_BAD)/abstract.log
	$(READBACK_PYTHON) tests/cases/bad_views.py model $(VIEWS_DIR)/$(VIEW_NAME)_slow.lib $(READBACK_BAD)/$(VIEW_NAME)_slow.lib
	$(call readback_model,$(READBACK_BAD),func,slow,$(READBACK_BAD)/$(VIEW_NAME)_slow.lib,$(VIEWS_DIR)/$(VIEW_NAME)_slow_early.lib)
	$(call readback_block,$(READBACK_BAD),func,slow)
	! $(PYTHON) scripts/readback_compare.py $(READBACK_BAD) --mode func --corners slow > $(READBACK_BAD)/compare.log 2>&1
	grep -q '^FAIL func slow port adc_i\[5\] setup: .*, more than 5 ps above the block' $(READBACK_BAD)/compare.log
	$(READBACK_PYTHON) tests/cases/bad_views.py gds $(VIEWS_DIR)/$(VIEW_NAME).gds $(READBACK_BAD)/$(VIEW_NAME).gds
	! $(call readback_gds,$(READBACK_BAD),$(READBACK_BAD)/$(VIEW_NAME).gds)
	grep -q '^FAIL gds macros: $(READBACK_FEWER) instances' $(READBACK_BAD)/gds.log
	rm -f $(READBACK_BAD)/$(VIEW_NAME).gds
	$(READBACK_PYTHON) tests/cases/bad_views.py spef $(VIEWS_DIR)/$(VIEW_NAME)_slow.spef $(READBACK_BAD)/$(VIEW_NAME)_slow.spef
	! $(call readback_spef,$(READBACK_BAD),slow,$(READBACK_BAD)/$(VIEW_NAME)_slow.spef)
	grep -q '^FAIL spef slow: .* no parasitics for 1: mdm_valid$$' $(READBACK_BAD)/spef_slow.log
	rm -f $(READBACK_BAD)/$(VIEW_NAME)_slow.spef
	@echo "views-readback-bad: every read-back check failed on its broken view"
