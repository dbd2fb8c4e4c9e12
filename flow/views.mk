# ------------------------------------------------------------------
#  views.mk   Hand-off views of the routed block
# ------------------------------------------------------------------

.PHONY: views

PNR_DIR         ?= build/pnr
VIEWS_DIR        = $(PNR_DIR)/views
VIEWS_WORK       = $(VIEWS_DIR)/work
VIEWS_DB         = $(PNR_DIR)/txe_final.odb
VIEWS_SCRIPTS   := flow/views.tcl flow/setup.tcl
VIEWS_SDC       ?= constraints/txe_func.sdc
VIEWS_MODEL_SDC  = $(VIEWS_WORK)/txe_func_model.sdc
VIEWS_CORNERS   := ss tt ff
VIEWS_MODES     := func shift capture

VIEWS_LEF        = $(VIEWS_DIR)/txe.lef
VIEWS_SPEF       = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/txe_$(corner).spef)
VIEWS_LIBERTY    = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/txe_$(corner).lib)
VIEWS_MODE_SDC   = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/txe_$(mode).sdc)

# $(call view_session,VIEW,LOG,CORNER,SDC,SPEF): one router session
# writes $@, which must not be empty
define view_session
@mkdir -p $(VIEWS_WORK)
PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_DIR)/txe_final.v PNR_SDC=$(4) \
    VIEW=$(1) VIEW_FILE=$@ VIEW_PROCESS=$(3) VIEW_SPEF=$(5) $(LAYOUT_RUN) flow/views.tcl \
    >$(VIEWS_WORK)/$(2).log 2>&1 || { tail -20 $(VIEWS_WORK)/$(2).log; exit 1; }
@test -s $@ || { echo "$@ is missing or empty"; rm -f $@; exit 1; }
endef

# $(call view_copy): a copy of the first prerequisite, not empty
define view_copy
@mkdir -p $(@D)
cp $< $@.tmp
@test -s $@.tmp || { echo "$< is empty"; rm -f $@.tmp; exit 1; }
mv $@.tmp $@
endef

# ------------------------------------------------------------------
#  Abstract and parasitics
# ------------------------------------------------------------------

$(VIEWS_LEF): $(VIEWS_DB) $(VIEWS_SCRIPTS)
	$(call view_session,lef,lef,ss,$(VIEWS_SDC))

$(VIEWS_SPEF): $(VIEWS_DIR)/txe_%.spef: $(VIEWS_DB) $(VIEWS_SCRIPTS)
	$(call view_session,spef,spef_$*,$*,$(VIEWS_SDC))

# ------------------------------------------------------------------
#  Timing models
# ------------------------------------------------------------------

# The models are written from a copy of the func constraints without
# set_driving_cell, because write_timing_model may count the input
# driver into every arc from a port (about 25 ps). A line that still
# names it stops the copy.
$(VIEWS_MODEL_SDC): $(VIEWS_SDC)
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/{:join;/\\$$/{N;b join;};d;}' $< >$@.tmp
	@if grep -n 'set_driving_cell' $@.tmp; then \
	    echo "$@ still sets a driving cell"; rm -f $@.tmp; exit 1; \
	fi
	mv $@.tmp $@

$(VIEWS_LIBERTY): $(VIEWS_DIR)/txe_%.lib: $(VIEWS_DIR)/txe_%.spef $(VIEWS_MODEL_SDC) $(VIEWS_DB) $(VIEWS_SCRIPTS)
	$(call view_session,liberty,liberty_$*,$*,$(VIEWS_MODEL_SDC),$<)

# ------------------------------------------------------------------
#  Copies
# ------------------------------------------------------------------

$(VIEWS_MODE_SDC): $(VIEWS_DIR)/%.sdc: constraints/%.sdc
	$(view_copy)

$(VIEWS_DIR)/txe.v: $(PNR_DIR)/txe_final.v $(VIEWS_DB)
	$(view_copy)

$(VIEWS_DIR)/txe.gds: $(PNR_DIR)/txe_final.gds $(VIEWS_DB)
	$(view_copy)

views: $(VIEWS_LEF) $(VIEWS_SPEF) $(VIEWS_LIBERTY) $(VIEWS_MODE_SDC) $(VIEWS_DIR)/txe.v $(VIEWS_DIR)/txe.gds
