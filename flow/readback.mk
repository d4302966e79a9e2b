# ==============================================================================
# flow/readback.mk : hand-off views read back as an integrator would
# ==============================================================================
# Included by the Makefile after flow/backend.mk, whose VIEWS_DIR, FINAL_DIR,
# SIGNED_ODB, ORFS and ORFS_RUN it uses.

READBACK_DIR     = build/readback
READBACK_BAD     = $(READBACK_DIR)/bad
READBACK_CORNERS = slow typ fast
READBACK_MACROS  = 17
READBACK_PYTHON  = $(or $(PYTHON_EXE),/opt/eda/bin/python3)
READBACK_RUN     = $(ORFS_RUN) NUM_CORES=4
READBACK_DEF     = $(FINAL_DIR)/final.def
READBACK_VIEWS   = $(addprefix $(VIEWS_DIR)/,btrx.lef btrx.v btrx.gds btrx_func.sdc \
                   $(foreach corner,$(READBACK_CORNERS),btrx_$(corner).lib btrx_$(corner).spef))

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
readback_wrapper = $(PYTHON) scripts/readback_wrapper.py $(VIEWS_DIR)/btrx.v $(1)/btrx_top.v --ports $(1)/ports.txt

readback_abstract = $(READBACK_RUN) RUN_SCRIPT=scripts/readback_abstract.tcl RUN_LOG_NAME_STEM=$(notdir $(1))_abstract \
    READBACK_LEF=$(2) READBACK_WRAPPER=$(1)/btrx_top.v READBACK_PORTS=$(1)/ports.txt \
    READBACK_DEF=$(READBACK_DEF) READBACK_DIR=$(1) > $(1)/abstract.log 2>&1

readback_gds = $(READBACK_PYTHON) scripts/readback_gds.py $(2) --def $(READBACK_DEF) \
    --macros $(READBACK_MACROS) > $(1)/gds.log 2>&1

# $(2) is the corner and $(3) the model. The kit's Liberty of the corner is
# taken from the flow settings.
readback_model = READBACK_CORNER=$(2) \
    READBACK_LIBS="$$($(ORFS) print-$$(echo $(2) | tr a-z A-Z)_LIB_FILES | sed -n 's/^[A-Z]*_LIB_FILES: //p')" \
    READBACK_MODEL=$(3) READBACK_WRAPPER=$(1)/btrx_top.v READBACK_SDC=$(VIEWS_DIR)/btrx_func.sdc \
    READBACK_TOP_SDC=$(1)/top_$(2).sdc READBACK_OUT=$(1)/model_$(2).txt \
    sta -no_init -no_splash -exit scripts/readback_model.tcl > $(1)/model_$(2).log 2>&1

# Each block session takes about 2 GB and runs alone.
readback_block = $(READBACK_RUN) RUN_SCRIPT=scripts/readback_block.tcl RUN_LOG_NAME_STEM=$(notdir $(1))_block_$(2) \
    READBACK_CORNER=$(2) READBACK_ODB=$(SIGNED_ODB) READBACK_SPEF=$(VIEWS_DIR)/btrx_$(2).spef \
    READBACK_SDC=constraints/func.sdc READBACK_VIEW_SDC=$(VIEWS_DIR)/btrx_func.sdc \
    READBACK_OUT=$(1)/block_$(2).txt > $(1)/block_$(2).log 2>&1

READBACK_LINES = grep -hE '^(PASS|FAIL|INFO)'

# ------------------------------------------------------------------------------
# Read-back of the views
# ------------------------------------------------------------------------------
.PHONY: views-readback views-readback-bad
views-readback:
	@$(READBACK_PRESENT)
	rm -rf $(READBACK_DIR)/*.txt $(READBACK_DIR)/*.log
	mkdir -p $(READBACK_DIR)
	$(call readback_wrapper,$(READBACK_DIR))
	failed=0; \
	$(call readback_abstract,$(READBACK_DIR),$(VIEWS_DIR)/btrx.lef) || failed=1; \
	$(READBACK_LINES) $(READBACK_DIR)/abstract.log; \
	$(call readback_gds,$(READBACK_DIR),$(VIEWS_DIR)/btrx.gds) || failed=1; \
	$(READBACK_LINES) $(READBACK_DIR)/gds.log; \
	for corner in $(READBACK_CORNERS); do \
	  $(call readback_model,$(READBACK_DIR),$$corner,$(VIEWS_DIR)/btrx_$$corner.lib) || failed=1; \
	  $(READBACK_LINES) $(READBACK_DIR)/model_$$corner.log; \
	  $(call readback_block,$(READBACK_DIR),$$corner) || failed=1; \
	  $(READBACK_LINES) $(READBACK_DIR)/block_$$corner.log; \
	done; \
	$(PYTHON) scripts/readback_compare.py $(READBACK_DIR) --table $(READBACK_DIR)/slacks.txt \
	    > $(READBACK_DIR)/compare.log 2>&1 || failed=1; \
	grep -hE '^(PASS|FAIL|INFO)' $(READBACK_DIR)/compare.log; \
	if [ $$failed = 0 ]; then echo "PASS views-readback: every view read back as the block"; \
	else echo "FAIL views-readback: see the FAIL lines above and $(READBACK_DIR)/*.log"; fi; \
	exit $$failed

# Each check must fail on its broken view, for the planted reason.
views-readback-bad:
	@$(READBACK_PRESENT)
	rm -rf $(READBACK_BAD)
	mkdir -p $(READBACK_BAD)
	$(call readback_wrapper,$(READBACK_BAD))
	$(READBACK_PYTHON) tests/cases/bad_views.py abstract $(VIEWS_DIR)/btrx.lef $(READBACK_BAD)/btrx.lef
	! $(call readback_abstract,$(READBACK_BAD),$(READBACK_BAD)/btrx.lef)
	grep -q '^FAIL abstract size 283.07 x 141.48 um, the block.s die is 282.96 x 141.48' $(READBACK_BAD)/abstract.log
	grep -q '^FAIL abstract pins: 1 ports of btrx.v have no pin: hop_strobe' $(READBACK_BAD)/abstract.log
	$(READBACK_PYTHON) tests/cases/bad_views.py model $(VIEWS_DIR)/btrx_slow.lib $(READBACK_BAD)/btrx_slow.lib
	$(call readback_model,$(READBACK_BAD),slow,$(READBACK_BAD)/btrx_slow.lib)
	$(call readback_block,$(READBACK_BAD),slow)
	! $(PYTHON) scripts/readback_compare.py $(READBACK_BAD) --corners slow > $(READBACK_BAD)/compare.log 2>&1
	grep -q '^FAIL slow mdm_out setup .* beyond' $(READBACK_BAD)/compare.log
	$(READBACK_PYTHON) tests/cases/bad_views.py gds $(VIEWS_DIR)/btrx.gds $(READBACK_BAD)/btrx.gds
	! $(call readback_gds,$(READBACK_BAD),$(READBACK_BAD)/btrx.gds)
	grep -q '^FAIL gds macros: 16 instances' $(READBACK_BAD)/gds.log
	rm -f $(READBACK_BAD)/btrx.gds
	@echo "views-readback-bad: every read-back check failed on its broken view"
