# ------------------------------------------------------------------
#  views.mk   Hand-off views of the routed block
# ------------------------------------------------------------------

.PHONY: views views-lef views-liberty views-sdc views-scan views-ir views-bad \
        views-lef-bad views-liberty-bad views-sdc-bad views-scan-bad views-ir-bad

PNR_DIR         ?= build/pnr
VIEWS_DIR        = $(PNR_DIR)/views
VIEWS_WORK       = $(VIEWS_DIR)/work
VIEWS_SCRIPTS   := flow/views.tcl flow/setup.tcl
VIEWS_READBACK  := scripts/views_readback.tcl
VIEWS_SDC       ?= constraints/txe_func.sdc
VIEWS_MODEL_SDC  = $(VIEWS_WORK)/txe_func_model.sdc
VIEWS_CORNERS   := ss tt ff
VIEWS_MODES     := func shift capture
VIEWS_SIGNOFF   ?= build/signoff/txe
VIEWS_RUN        = $(PIN) python3 -B

VIEWS_LEF        = $(VIEWS_DIR)/txe.lef
VIEWS_SPEF       = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/txe_$(corner).spef)
VIEWS_LIBERTY    = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/txe_$(corner).lib)
VIEWS_MODE_SDC   = $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/txe_$(mode).sdc)
VIEWS_NETLIST    = $(VIEWS_DIR)/txe.v
VIEWS_PG_NETLIST = $(VIEWS_DIR)/txe_pg.v
VIEWS_GDS        = $(VIEWS_DIR)/txe.gds
VIEWS_SCAN       = $(VIEWS_DIR)/txe_scan_chains.txt
VIEWS_FILES      = $(VIEWS_GDS) $(VIEWS_NETLIST) $(VIEWS_PG_NETLIST) $(VIEWS_MODE_SDC) $(VIEWS_LEF) \
                   $(VIEWS_SPEF) $(VIEWS_LIBERTY) $(VIEWS_SCAN)
# The IR view reads the sign-off run and the own IR check, so it is made
# after them (make signoff) and not with the rest
VIEWS_CHECKS    := views-lef views-liberty views-sdc views-scan

# ------------------------------------------------------------------
#  Layout of the run
# ------------------------------------------------------------------

# The layout's files are read, never made here, so the views of a copied
# run build without its earlier stages. The stamp holds their names,
# sizes and dates and changes only when one of them does.
VIEWS_LAYOUT = $(addprefix $(PNR_DIR)/,txe_final.odb txe_final.def txe_final.v txe_final.gds \
                 txe_final.spef scan_chains.txt power_sources.toml)
VIEWS_STAMP  = $(VIEWS_WORK)/layout.stamp

$(VIEWS_STAMP): FORCE
	@mkdir -p $(@D)
	@stat -c '%n %s %Y' $(VIEWS_LAYOUT) >$@.new || { echo "the layout in $(PNR_DIR) is incomplete"; rm -f $@.new; exit 1; }
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# $(call view_session,VIEW,LOG,CORNER,SDC,SPEF,FIGURES,MODE): one router
# session writes $@, which must not be empty
define view_session
@mkdir -p $(VIEWS_WORK)
PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_DIR)/txe_final.v PNR_SDC=$(4) \
    VIEW=$(1) VIEW_FILE=$@ VIEW_PROCESS=$(3) VIEW_SPEF=$(5) VIEW_FIGURES=$(6) VIEW_MODE=$(7) \
    $(LAYOUT_RUN) flow/views.tcl >$(VIEWS_WORK)/$(2).log 2>&1 || { tail -20 $(VIEWS_WORK)/$(2).log; exit 1; }
@test -s $@ || { echo "$@ is missing or empty"; rm -f $@; exit 1; }
endef

# $(call readback,KIND,LOG,VIEW,OUTPUT,FIGURES): a fresh session reads
# one view and writes what it finds
define readback
@mkdir -p $(VIEWS_WORK) $(dir $(4))
PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(VIEWS_NETLIST) PNR_SDC=$(VIEWS_SDC) \
    READBACK=$(1) READBACK_VIEW=$(3) READBACK_OUT=$(4) READBACK_FIGURES=$(5) \
    READBACK_NETLIST=$(VIEWS_NETLIST) READBACK_SPEF=$(VIEWS_DIR)/txe_ss.spef \
    $(LAYOUT_RUN) $(VIEWS_READBACK) >$(VIEWS_WORK)/$(2).log 2>&1 || { tail -20 $(VIEWS_WORK)/$(2).log; exit 1; }
@test -s $(4) || { echo "$(4) is missing or empty"; rm -f $(4); exit 1; }
endef

# $(call layout_copy,FILE): a copy of one of the layout's files, not empty
define layout_copy
@mkdir -p $(@D)
cp $(1) $@.tmp
@test -s $@.tmp || { echo "$(1) is empty"; rm -f $@.tmp; exit 1; }
mv $@.tmp $@
endef

# ------------------------------------------------------------------
#  Copies and netlists
# ------------------------------------------------------------------

$(VIEWS_GDS): $(VIEWS_STAMP)
	$(call layout_copy,$(PNR_DIR)/txe_final.gds)

$(VIEWS_NETLIST): $(VIEWS_STAMP)
	$(call layout_copy,$(PNR_DIR)/txe_final.v)

$(VIEWS_PG_NETLIST): $(VIEWS_STAMP) $(VIEWS_SCRIPTS)
	$(call view_session,netlist,netlist,ss,$(VIEWS_SDC))

# ------------------------------------------------------------------
#  Abstract and parasitics
# ------------------------------------------------------------------

$(VIEWS_LEF): $(VIEWS_STAMP) $(VIEWS_SCRIPTS)
	$(call view_session,lef,lef,ss,$(VIEWS_SDC))

$(VIEWS_SPEF): $(VIEWS_DIR)/txe_%.spef: $(VIEWS_STAMP) $(VIEWS_SCRIPTS)
	$(call view_session,spef,spef_$*,$*,$(VIEWS_SDC))

# ------------------------------------------------------------------
#  Mode constraints
# ------------------------------------------------------------------

# The three SPEF files hold the same values, so the SS file serves
$(VIEWS_MODE_SDC): $(VIEWS_DIR)/txe_%.sdc: constraints/txe_%.sdc $(VIEWS_DIR)/txe_ss.spef $(VIEWS_STAMP) $(VIEWS_SCRIPTS)
	$(call view_session,sdc,sdc_$*,ss,$<,$(VIEWS_DIR)/txe_ss.spef,$(VIEWS_WORK)/sdc_written_$*.txt,$*)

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

$(VIEWS_LIBERTY): $(VIEWS_DIR)/txe_%.lib: $(VIEWS_DIR)/txe_%.spef $(VIEWS_MODEL_SDC) $(VIEWS_STAMP) $(VIEWS_SCRIPTS)
	$(call view_session,liberty,liberty_$*,$*,$(VIEWS_MODEL_SDC),$<,$(VIEWS_WORK)/block_$*.txt)

# ------------------------------------------------------------------
#  Scan chain definitions
# ------------------------------------------------------------------

$(VIEWS_WORK)/scan_links.txt: $(VIEWS_STAMP) $(VIEWS_SCRIPTS)
	$(call view_session,scan,scan,ss,$(VIEWS_SDC))

# The port delays of shift and capture count from the clock arrivals
# that the constraint sessions measured
$(VIEWS_SCAN): $(VIEWS_WORK)/scan_links.txt $(VIEWS_DIR)/txe_shift.sdc $(VIEWS_DIR)/txe_capture.sdc scripts/scan_def.py
	$(VIEWS_RUN) scripts/scan_def.py write --links $< --layout $(PNR_DIR)/txe_final.odb --output $@ \
	    --arrivals $(VIEWS_WORK)/sdc_written_shift.txt $(VIEWS_WORK)/sdc_written_capture.txt

# ------------------------------------------------------------------
#  Readbacks
# ------------------------------------------------------------------

$(VIEWS_WORK)/lef_pins.txt: $(VIEWS_LEF) $(VIEWS_READBACK)
	$(call readback,lef,readback_lef,$<,$@)

$(VIEWS_WORK)/model_%.txt: $(VIEWS_DIR)/txe_%.lib $(VIEWS_READBACK)
	$(call readback,liberty,readback_liberty_$*,$<,$@,$(VIEWS_WORK)/block_$*.txt)

$(VIEWS_WORK)/sdc_read_%.txt: $(VIEWS_DIR)/txe_%.sdc $(VIEWS_NETLIST) $(VIEWS_DIR)/txe_ss.spef $(VIEWS_READBACK)
	$(call readback,sdc,readback_sdc_$*,$<,$@)

# ------------------------------------------------------------------
#  Checks of the views
# ------------------------------------------------------------------

# Pins of the abstract against the routed DEF and the specification
views-lef: $(VIEWS_WORK)/lef_pins.txt
	$(VIEWS_RUN) scripts/lef_pins.py --pins $< --layout $(PNR_DIR)/txe_final.def \
	    --results $(VIEWS_WORK)/lef_check.txt

# Each model read alone against the block's own figures at its corner
views-liberty: $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/model_$(corner).txt)
	$(VIEWS_RUN) scripts/view_timing.py model \
	    $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) $(VIEWS_WORK)/block_$(corner).txt $(VIEWS_WORK)/model_$(corner).txt) \
	    --results $(VIEWS_DIR)/txe_model_timing.txt

# Plain SDC, then each mode read with the netlist alone against the
# session that wrote it
views-sdc: $(VIEWS_MODE_SDC) $(foreach mode,$(VIEWS_MODES),$(VIEWS_WORK)/sdc_read_$(mode).txt)
	$(VIEWS_RUN) scripts/sdc_plain.py $(VIEWS_MODE_SDC) --results $(VIEWS_WORK)/sdc_plain.txt
	$(VIEWS_RUN) scripts/view_timing.py sdc \
	    $(foreach mode,$(VIEWS_MODES),--mode $(mode) $(VIEWS_WORK)/sdc_written_$(mode).txt $(VIEWS_WORK)/sdc_read_$(mode).txt) \
	    --results $(VIEWS_WORK)/sdc_readback.txt

# The definitions as a tester reads them, against the chain file of the
# scan shift simulation
views-scan: $(VIEWS_SCAN)
	$(VIEWS_RUN) scripts/scan_def.py check --definitions $< --chains $(PNR_DIR)/scan_chains.txt \
	    --results $(VIEWS_WORK)/scan_check.txt

# Drop and maps of the sign-off run and of the own IR check, both of
# this layout
views-ir: $(VIEWS_STAMP)
	$(VIEWS_RUN) scripts/ir_views.py --layout $(PNR_DIR)/txe_final.def --signoff $(VIEWS_SIGNOFF) \
	    --check $(CHECK_DIR) --output $(VIEWS_DIR)/ir --results $(VIEWS_WORK)/ir_check.txt

# Every view is written first, then every check runs, and the list of
# those that failed closes
views: $(VIEWS_FILES)
	@failed=""; \
	for check in $(VIEWS_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "views failed:$$failed"; exit 1; fi; \
	echo "views passed: $(VIEWS_CHECKS)"

# ------------------------------------------------------------------
#  Bad cases
# ------------------------------------------------------------------

VIEWS_BAD = $(VIEWS_WORK)/bad

# Two north pins swapped in a copy of the abstract
views-lef-bad: $(VIEWS_LEF)
	@mkdir -p $(VIEWS_BAD)
	$(VIEWS_RUN) scripts/lef_pins.py --fault tests/cases/views_lef_bad/fault.txt --lef $< \
	    --faulty $(VIEWS_BAD)/txe.lef
	$(call readback,lef,bad_readback_lef,$(VIEWS_BAD)/txe.lef,$(VIEWS_BAD)/lef_pins.txt)
	$(call expect_miss,views-lef,$(VIEWS_BAD)/lef_check.txt,$(VIEWS_RUN) scripts/lef_pins.py \
	    --pins $(VIEWS_BAD)/lef_pins.txt --layout $(PNR_DIR)/txe_final.def --results $(VIEWS_BAD)/lef_check.txt)
	@grep -qx 'def_mismatches [1-9][0-9]*' $(VIEWS_BAD)/lef_check.txt || \
	    { echo "views-lef missed the swapped pins against the layout"; exit 1; }

# An SS model that claims a shorter minimum period and 20 ps more setup
# at the request inputs
views-liberty-bad: $(VIEWS_DIR)/txe_ss.lib
	@mkdir -p $(VIEWS_BAD)
	$(VIEWS_RUN) scripts/view_timing.py fault --fault tests/cases/views_liberty_bad/fault.txt \
	    --view $< --faulty $(VIEWS_BAD)/txe_ss.lib
	$(call readback,liberty,bad_readback_liberty,$(VIEWS_BAD)/txe_ss.lib,$(VIEWS_BAD)/model_ss.txt,$(VIEWS_WORK)/block_ss.txt)
	$(call expect_miss,views-liberty,$(VIEWS_BAD)/model_timing.txt,$(VIEWS_RUN) scripts/view_timing.py model \
	    --corner ss $(VIEWS_WORK)/block_ss.txt $(VIEWS_BAD)/model_ss.txt --results $(VIEWS_BAD)/model_timing.txt)
	@grep -qx 'ss_core_clk_min_period_model_ps 600.00' $(VIEWS_BAD)/model_timing.txt || \
	    { echo "views-liberty did not read the changed minimum period back"; exit 1; }
	@awk '$$1 == "ss_setup_requests_in_model_over_block_ps" && $$2 > 2 { found = 1 } END { exit !found }' \
	    $(VIEWS_BAD)/model_timing.txt || \
	    { echo "views-liberty did not find the request inputs over the block"; exit 1; }

# Loops, a procedure and a source line; then a func file without its
# setup uncertainty, read back against the session that wrote the
# whole file
views-sdc-bad: $(VIEWS_DIR)/txe_func.sdc $(VIEWS_NETLIST) $(VIEWS_DIR)/txe_ss.spef
	@mkdir -p $(VIEWS_BAD)
	$(call expect_miss,views-sdc,$(VIEWS_BAD)/sdc_plain.txt,$(VIEWS_RUN) scripts/sdc_plain.py \
	    tests/cases/views_sdc_bad/txe_func.sdc --results $(VIEWS_BAD)/sdc_plain.txt)
	$(VIEWS_RUN) scripts/view_timing.py fault --fault tests/cases/views_sdc_bad/fault.txt \
	    --view $< --faulty $(VIEWS_BAD)/txe_func.sdc
	$(call readback,sdc,bad_readback_sdc,$(VIEWS_BAD)/txe_func.sdc,$(VIEWS_BAD)/sdc_read_func.txt)
	$(call expect_miss,views-sdc,$(VIEWS_BAD)/sdc_readback.txt,$(VIEWS_RUN) scripts/view_timing.py sdc \
	    --mode func $(VIEWS_WORK)/sdc_written_func.txt $(VIEWS_BAD)/sdc_read_func.txt \
	    --results $(VIEWS_BAD)/sdc_readback.txt)

# Two flops of chain 3 swapped in the definitions
views-scan-bad: $(VIEWS_SCAN)
	@mkdir -p $(VIEWS_BAD)
	$(call expect_miss,views-scan,$(VIEWS_BAD)/scan_check.txt,$(VIEWS_RUN) scripts/scan_def.py check \
	    --definitions $< --chains $(PNR_DIR)/scan_chains.txt --fault tests/cases/views_scan_bad/fault.txt \
	    --results $(VIEWS_BAD)/scan_check.txt)
	@grep -qx 'chains_differing 1' $(VIEWS_BAD)/scan_check.txt || \
	    { echo "views-scan did not place the swap in one chain"; exit 1; }

# IR results held against another layout
views-ir-bad:
	@mkdir -p $(VIEWS_BAD)
	$(call expect_miss,views-ir,$(VIEWS_BAD)/ir_check.txt,$(VIEWS_RUN) scripts/ir_views.py \
	    --layout tests/cases/views_ir_bad/layout.def --signoff $(VIEWS_SIGNOFF) --check $(CHECK_DIR) \
	    --output $(VIEWS_BAD)/ir --results $(VIEWS_BAD)/ir_check.txt)

views-bad:
	@failed=""; \
	for check in $(addsuffix -bad,$(VIEWS_CHECKS)); do \
	    $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "views bad cases failed:$$failed"; exit 1; fi; \
	echo "views bad cases passed: $(addsuffix -bad,$(VIEWS_CHECKS))"
