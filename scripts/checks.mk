# ------------------------------------------------------------------
#  checks.mk   Checks of the layout beyond the sign-off run
# ------------------------------------------------------------------

.PHONY: checks checks-bad scan-sim scan-sim-bad xprop-sim xprop-sim-bad \
        skew skew-bad cells cells-bad ir ir-bad

CHECK_DIR       ?= build/checks
CHECK_DEF       ?= $(PNR_DIR)/txe_final.def
CHECK_CHAINS    ?= $(PNR_DIR)/scan_chains.txt
CHECK_SOURCES   ?= $(PNR_DIR)/power_sources.toml
CHECK_PLACE_LOG ?= $(PNR_DIR)/4_global_place.log
CHECK_SYNTH     ?= $(SYN_DIR)/txe_synth.v
CHECK_TIMEOUT   ?= 900
CHECK_PARASITICS = $(CHECK_DIR)/parasitics
CHECK_RUN        = CHECK_CPUS=$(CPUS) python3 -B

comma := ,
empty :=
space := $(empty) $(empty)

CHECKS := scan-sim xprop-sim skew cells ir

# $(call each,TARGETS): all run, any failing
define each
@failed=""; \
for target in $(1); do \
    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
done; \
if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
echo "passed: $(strip $(1))"
endef

checks:
	$(call each,$(CHECKS))

checks-bad:
	$(call each,$(addsuffix -bad,$(CHECKS)))

# $(call expect_miss,CHECK,RESULTS,COMMAND): passes only where the
# check fails on a finding, not where it cannot run
define expect_miss
@rm -f $(2)
@if $(3); then \
    echo "$(1) passed its bad case"; exit 1; \
elif grep -qx 'verdict miss' $(2); then \
    echo "$(1) failed its bad case by a finding, as it should"; \
else \
    echo "$(1) did not judge its bad case, see $(2)"; exit 1; \
fi
endef

# ------------------------------------------------------------------
#  Scan shift through every chain of the layout netlist
# ------------------------------------------------------------------

SCAN_DIR     ?= $(CHECK_DIR)/scan_sim
SCAN_RESULTS ?= $(CHECK_DIR)/scan_sim.txt
SCAN_FAULT   ?=

scan-sim:
	@mkdir -p $(SCAN_DIR)
	$(CHECK_RUN) scripts/scan_sim.py prepare --layout $(CHECK_DEF) --chains $(CHECK_CHAINS) \
	    --work $(SCAN_DIR) --results $(SCAN_RESULTS) $(if $(SCAN_FAULT),--fault $(SCAN_FAULT))
	timeout $(CHECK_TIMEOUT) $(call simulate,$(SCAN_DIR)/scan.f,txe_scan_tb,scan,1) \
	    >$(SCAN_DIR)/run.log 2>&1; echo $$? >$(SCAN_DIR)/run.status
	$(CHECK_RUN) scripts/scan_sim.py judge --layout $(CHECK_DEF) --chains $(CHECK_CHAINS) \
	    --work $(SCAN_DIR) --results $(SCAN_RESULTS)

SCAN_PHASE_RESULTS ?= $(CHECK_DIR)/bad/scan_sim_phase.txt

# Chain 5 broken halfway, then a phase counter that clears to phase 1.
# The counter fault must pass the first shift and miss only the reload
# after capture, since the first shift reads whole shifts.
scan-sim-bad:
	$(call expect_miss,scan-sim,$(CHECK_DIR)/bad/scan_sim.txt,$(MAKE) --no-print-directory scan-sim \
	    SCAN_DIR=$(CHECK_DIR)/bad/scan_sim SCAN_RESULTS=$(CHECK_DIR)/bad/scan_sim.txt \
	    SCAN_FAULT=tests/cases/scan_sim_bad/fault.txt)
	$(call expect_miss,scan-sim,$(SCAN_PHASE_RESULTS),$(MAKE) --no-print-directory scan-sim \
	    SCAN_DIR=$(CHECK_DIR)/bad/scan_sim_phase SCAN_RESULTS=$(SCAN_PHASE_RESULTS) \
	    SCAN_FAULT=tests/cases/scan_sim_bad/phase_fault.txt)
	@if grep -qx 'mismatches 0' $(SCAN_PHASE_RESULTS) && \
	    grep -qx 'after_capture_mismatches [1-9][0-9]*' $(SCAN_PHASE_RESULTS); then \
	    echo "scan-sim missed the phase fault in the reload after capture alone, as it should"; \
	else \
	    echo "scan-sim did not place the phase fault in the reload after capture, see $(SCAN_PHASE_RESULTS)"; \
	    exit 1; \
	fi

# ------------------------------------------------------------------
#  Control outputs after the shortest resets, from an unknown start
# ------------------------------------------------------------------

XPROP_DIR     ?= $(CHECK_DIR)/xprop_sim
XPROP_RESULTS ?= $(CHECK_DIR)/xprop_sim.txt
XPROP_RTL     ?= $(RTL) $(MODELS)
XPROP_RUNS    ?= rtl synth layout

# $(call xprop_run,NAME): run and exit status
xprop_run = timeout $(CHECK_TIMEOUT) $(call simulate,$(XPROP_DIR)/$(1).f,txe_xprop_tb,reset,1) \
              >$(XPROP_DIR)/$(1).log 2>&1; echo $$? >$(XPROP_DIR)/$(1).status

xprop-sim:
	@mkdir -p $(XPROP_DIR)
	$(CHECK_RUN) scripts/xprop_sim.py prepare --work $(XPROP_DIR) --results $(XPROP_RESULTS) \
	    $(if $(filter rtl,$(XPROP_RUNS)),--design rtl $(subst $(space),$(comma),$(strip $(XPROP_RTL)))) \
	    $(if $(filter synth,$(XPROP_RUNS)),--netlist synth $(CHECK_SYNTH)) \
	    $(if $(filter layout,$(XPROP_RUNS)),--netlist layout $(CHECK_DEF))
	$(foreach run,$(XPROP_RUNS),$(call xprop_run,$(run));)
	$(CHECK_RUN) scripts/xprop_sim.py judge --work $(XPROP_DIR) --results $(XPROP_RESULTS) \
	    $(if $(filter rtl,$(XPROP_RUNS)),--run rtl $(subst $(space),$(comma),$(strip $(XPROP_RTL)))) \
	    $(if $(filter synth,$(XPROP_RUNS)),--run synth $(CHECK_SYNTH)) \
	    $(if $(filter layout,$(XPROP_RUNS)),--run layout $(CHECK_DEF))

# Stand-in without a reset
xprop-sim-bad:
	$(call expect_miss,xprop-sim,$(CHECK_DIR)/bad/xprop_sim.txt,$(MAKE) --no-print-directory xprop-sim \
	    XPROP_DIR=$(CHECK_DIR)/bad/xprop_sim XPROP_RESULTS=$(CHECK_DIR)/bad/xprop_sim.txt \
	    XPROP_RUNS=rtl XPROP_RTL=tests/cases/xprop_sim_bad/txe.sv)

# ------------------------------------------------------------------
#  Clock skew in every mode and corner
# ------------------------------------------------------------------

SKEW_RESULTS ?= $(CHECK_DIR)/skew.txt
SKEW_SDC     ?= func constraints/txe_func.sdc shift constraints/txe_shift.sdc \
                capture constraints/txe_capture.sdc

# $(call mode_sdc,PAIRS): --sdc options
mode_sdc = $(if $(1),--sdc $(word 1,$(1)) $(word 2,$(1)) $(call mode_sdc,$(wordlist 3,$(words $(1)),$(1))))

skew:
	$(CHECK_RUN) scripts/skew.py --layout $(CHECK_DEF) $(call mode_sdc,$(SKEW_SDC)) \
	    --work $(CHECK_DIR)/skew --parasitics $(CHECK_PARASITICS) --jobs $(THREADS) \
	    --results $(SKEW_RESULTS)

# One register clocked late
skew-bad:
	$(call expect_miss,skew,$(CHECK_DIR)/bad/skew.txt,$(MAKE) --no-print-directory skew \
	    CHECK_DEF=tests/cases/skew_bad/layout.def CHECK_DIR=$(CHECK_DIR)/bad \
	    SKEW_RESULTS=$(CHECK_DIR)/bad/skew.txt \
	    SKEW_SDC="func tests/cases/skew_bad/func.sdc shift tests/cases/skew_bad/shift.sdc \
	              capture tests/cases/skew_bad/capture.sdc")

# ------------------------------------------------------------------
#  Cell mix, hold cells, group balance and starting utilization
# ------------------------------------------------------------------

CELLS_RESULTS ?= $(CHECK_DIR)/cells.txt

cells:
	$(CHECK_RUN) scripts/cells.py --layout $(CHECK_DEF) --place-log $(CHECK_PLACE_LOG) \
	    --results $(CELLS_RESULTS)

# Every figure over its limit
cells-bad:
	$(call expect_miss,cells,$(CHECK_DIR)/bad/cells.txt,$(MAKE) --no-print-directory cells \
	    CHECK_DEF=tests/cases/cells_bad/layout.def CHECK_PLACE_LOG=tests/cases/cells_bad/place.log \
	    CELLS_RESULTS=$(CHECK_DIR)/bad/cells.txt)

# ------------------------------------------------------------------
#  Static IR drop in full scan shift and in func
# ------------------------------------------------------------------

IR_RESULTS  ?= $(CHECK_DIR)/ir.txt
IR_SOURCES  ?= $(CHECK_SOURCES)
IR_ACTIVITY ?= 0.2

ir:
	$(CHECK_RUN) scripts/ir.py --layout $(CHECK_DEF) --sources $(IR_SOURCES) \
	    --sdc shift constraints/txe_shift.sdc --sdc func constraints/txe_func.sdc \
	    --activity $(IR_ACTIVITY) --work $(CHECK_DIR)/ir --parasitics $(CHECK_PARASITICS) \
	    --results $(IR_RESULTS)

# One feed point a net
ir-bad:
	$(call expect_miss,ir,$(CHECK_DIR)/bad/ir.txt,$(MAKE) --no-print-directory ir \
	    IR_SOURCES=tests/cases/ir_bad/power_sources.toml CHECK_DIR=$(CHECK_DIR)/bad \
	    CHECK_PARASITICS=$(CHECK_PARASITICS) IR_RESULTS=$(CHECK_DIR)/bad/ir.txt)
