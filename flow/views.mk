# VIEWS
# The block's views for a top: abstract, timing models and parasitics at each
# corner, netlists and the SDC of each mode, all from the final database.
# Every session is pinned to NUM_THREADS, and the stages run one after the
# other, so the whole target never takes more.
VIEWS_DIR ?= $(RESULTS_DIR)/views
VIEWS_ODB = $(RESULTS_DIR)/6_final.odb
VIEW_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_CONSTRAINTS ?= constraints
VIEW_SDC_FILES = $(wildcard $(VIEW_CONSTRAINTS)/*.sdc)
VIEWS_RUN = DESIGN=$(DESIGN) VIEWS_DIR=$(VIEWS_DIR) VIEWS_ODB=$(VIEWS_ODB) SRAM_LIBS="$(SRAM_LIBS)" $(OPENROAD)

# Extraction rules by corner, as sign-off uses them
RCX_DIR = $(PDK_ROOT)/sky130A/libs.tech/openlane
VIEW_RCX_ss_100C_1v60 = $(RCX_DIR)/rules.openrcx.sky130A.max.calibre
VIEW_RCX_tt_025C_1v80 = $(RCX_DIR)/rules.openrcx.sky130A.nom.calibre
VIEW_RCX_ff_n40C_1v95 = $(RCX_DIR)/rules.openrcx.sky130A.min.calibre

# $(call view_corner,CORNER): parasitics and timing model
define view_corner
	$(call stage,views_$(1),$(VIEWS_ODB) $(CELL_LIB_DIR)/sky130_fd_sc_hd__$(1).lib $(SRAM_LIBS) $(VIEW_SDC_FILES) flow/views_corner.tcl,\
	  $(VIEWS_DIR)/$(1).spef $(VIEWS_DIR)/$(DESIGN)_$(1).lib,VIEWS_ODB VIEW_RCX_$(1),\
	  VIEW_CORNER=$(1) VIEW_CELL_LIB=$(CELL_LIB_DIR)/sky130_fd_sc_hd__$(1).lib VIEW_RCX_RULES=$(VIEW_RCX_$(1)) \
	  VIEW_SDC=$(VIEW_CONSTRAINTS)/func.sdc $(VIEWS_RUN) flow/views_corner.tcl,$(VIEWS_DIR)/logs)
endef

# $(call view_mode,MODE): the mode's SDC as the tools read it
define view_mode
	$(call stage,views_$(1),$(VIEWS_ODB) $(VIEW_CORNERS:%=$(VIEWS_DIR)/%.spef) $(VIEW_SDC_FILES) flow/views_mode.tcl,\
	  $(VIEWS_DIR)/$(DESIGN)_$(1).sdc,VIEWS_ODB VIEW_CORNERS,\
	  VIEW_MODE=$(1) VIEW_CORNERS="$(VIEW_CORNERS)" CELL_LIB_DIR=$(CELL_LIB_DIR) VIEW_SDC=$(VIEW_CONSTRAINTS)/$(1).sdc \
	  $(VIEWS_RUN) flow/views_mode.tcl,$(VIEWS_DIR)/logs)
endef

.PHONY: views pin-compare pin-compare-bad

views: kit
	@test -f $(VIEWS_ODB) || { echo "views: no final database $(VIEWS_ODB)"; exit 1; }
	$(call stage,views_layout,$(VIEWS_ODB) flow/views.tcl,\
	  $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN).pwr.v,VIEWS_ODB,\
	  $(VIEWS_RUN) flow/views.tcl,$(VIEWS_DIR)/logs)
	$(call view_corner,ss_100C_1v60)
	$(call view_corner,tt_025C_1v80)
	$(call view_corner,ff_n40C_1v95)
	$(call view_mode,func)
	$(call view_mode,shift)
	$(call view_mode,capture)

# PIN COMPARISON
# The strip keeps every pin of the base: north, south and west in place,
# east in order on its own east edge.
PIN_BASE_DEF ?= $(BUILD)/flow/base/6_final.def
PIN_STRIP_DEF ?= $(BUILD)/flow/strip/6_final.def
PIN_COMPARE = $(PYTHON) scripts/pin_compare.py

pin-compare:
	$(PIN_COMPARE) $(PIN_BASE_DEF) $(PIN_STRIP_DEF)

# Each bad case must fail on its items (status 1); a crash (status 2) proves nothing.
pin-compare-bad:
	@$(PIN_COMPARE) tests/cases/pins_good/base.def tests/cases/pins_good/strip.def
	@status=0; for strip in tests/cases/pins_bad/*.def; do \
	  $(PIN_COMPARE) tests/cases/pins_good/base.def $$strip > /dev/null; code=$$?; \
	  if [ $$code -eq 1 ]; then echo "pin-compare-bad: $$strip failed, as it must"; \
	  else echo "pin-compare-bad: $$strip: expected status 1, got $$code"; status=1; fi; \
	done; exit $$status
