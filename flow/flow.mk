# ------------------------------------------------------------------
#  flow.mk   Layout stages of txe, floorplan to GDS
# ------------------------------------------------------------------

.PHONY: pnr-floorplan pnr-pdn pnr-place pnr-cts pnr-route pnr-final final-timing gds layout floorplan-picture \
        pnr-picture early-def check-floorplan check-floorplan-bad ir-study power-estimate macro-paths port-paths

PNR_DIR     ?= build/pnr
PNR_NETLIST ?= $(SYN_DIR)/txe_synth.v
PNR_SDC     ?= constraints/txe_func.sdc

PNR_SETUP   := flow/setup.tcl
PAYQ_ROW    ?= bump_row
PNR_ENV      = PNR_DIR=$(PNR_DIR) PNR_NETLIST=$(PNR_NETLIST) PNR_SDC=$(PNR_SDC) PAYQ_ROW=$(PAYQ_ROW)

# $(call pnr_stage,STAGE,SCRIPT[,MODE]): one stage in a fresh session
define pnr_stage
@mkdir -p $(PNR_DIR)
$(PNR_ENV) PNR_STAGE=$(1) PNR_MODE=$(3) $(LAYOUT_RUN) flow/$(2) \
    >$(PNR_DIR)/$(1).log 2>&1 || { tail -20 $(PNR_DIR)/$(1).log; exit 1; }
endef

# ------------------------------------------------------------------
#  Stages
# ------------------------------------------------------------------

# Each stage's stamp hashes its scripts and the database it starts
# from, so an edit reruns the flow from the stage that reads it.
#   stage            inputs
#   1_floorplan      netlist, floorplan, pins, macros
#   2_scan_swap      1_floorplan, scan
#   3_pdn            2_scan_swap, constraints, grid
#   4_global_place   3_pdn, constraints, placement
#   5_scan_stitch    4_global_place, scan
#   6_place          5_scan_stitch, constraints, placement, congestion
#   7_cts            6_place, constraints, clock trees, grid estimate, repair options
#   8_capture        7_cts, capture constraints, test-mode balance, hold, repair options
#   9_shift          8_capture, shift constraints, hold, repair options
#   10_route         9_shift, constraints, routing, routed repair, repair options
#   eco_hold         10_route, hold, setup, slew and hold cells of each mode and corner, extracted
#   11_eco           10_route, eco_hold, hold cells in and out, slew buffers, rerouting
#   txe_final        11_eco, constraints, final reports

$(PNR_DIR)/1_floorplan.sha1: $(PNR_NETLIST) FORCE
	$(call stamp,$(call hash,$< $(PNR_SETUP) flow/floorplan.tcl flow/pins.tcl flow/macros.tcl,$(PAYQ_ROW)))
$(PNR_DIR)/1_floorplan.odb $(PNR_DIR)/1_floorplan.def &: $(PNR_DIR)/1_floorplan.sha1
	$(call pnr_stage,1_floorplan,floorplan.tcl)

$(PNR_DIR)/2_scan_swap.sha1: $(PNR_DIR)/1_floorplan.odb FORCE
	$(call stamp,$(call hash,$< $(PNR_SETUP) flow/scan.tcl))
$(PNR_DIR)/2_scan_swap.odb $(PNR_DIR)/2_scan_swap.def &: $(PNR_DIR)/2_scan_swap.sha1
	$(call pnr_stage,2_scan_swap,scan.tcl)

$(PNR_DIR)/3_pdn.sha1: $(PNR_DIR)/2_scan_swap.odb FORCE
	$(call stamp,$(call hash,$< $(PNR_SDC) $(PNR_SETUP) flow/pdn.tcl))
$(PNR_DIR)/3_pdn.odb $(PNR_DIR)/3_pdn.def $(PNR_DIR)/power_sources.toml &: $(PNR_DIR)/3_pdn.sha1
	$(call pnr_stage,3_pdn,pdn.tcl)

$(PNR_DIR)/4_global_place.sha1: $(PNR_DIR)/3_pdn.odb FORCE
	$(call stamp,$(call hash,$< $(PNR_SDC) $(PNR_SETUP) flow/place.tcl $(REPAIR_OPTIONS)))
$(PNR_DIR)/4_global_place.odb $(PNR_DIR)/4_global_place.def &: $(PNR_DIR)/4_global_place.sha1
	$(call pnr_stage,4_global_place,place.tcl)

$(PNR_DIR)/5_scan_stitch.sha1: $(PNR_DIR)/4_global_place.odb FORCE
	$(call stamp,$(call hash,$< $(PNR_SETUP) flow/scan.tcl))
$(PNR_DIR)/5_scan_stitch.odb $(PNR_DIR)/5_scan_stitch.def $(PNR_DIR)/scan_chains.txt &: \
        $(PNR_DIR)/5_scan_stitch.sha1
	$(call pnr_stage,5_scan_stitch,scan.tcl)

$(PNR_DIR)/6_place.sha1: $(PNR_DIR)/5_scan_stitch.odb FORCE
	$(call stamp,$(call hash,$< $(PNR_SDC) $(PNR_SETUP) flow/place.tcl flow/congestion.tcl $(REPAIR_OPTIONS)))
$(PNR_DIR)/6_place.odb $(PNR_DIR)/6_place.def &: $(PNR_DIR)/6_place.sha1
	$(call pnr_stage,6_place,place.tcl)

$(PNR_DIR)/7_cts.sha1: $(PNR_DIR)/6_place.odb FORCE
	$(call stamp,$(call hash,$< $(PNR_SDC) $(PNR_SETUP) flow/clocks.tcl flow/cts.tcl flow/ir.tcl $(REPAIR_OPTIONS)))
$(PNR_DIR)/7_cts.odb $(PNR_DIR)/7_cts.def &: $(PNR_DIR)/7_cts.sha1
	$(call pnr_stage,7_cts,cts.tcl)

$(PNR_DIR)/8_capture.sha1: $(PNR_DIR)/7_cts.odb FORCE
	$(call stamp,$(call hash,$< constraints/txe_capture.sdc $(PNR_SETUP) flow/clocks.tcl flow/hold.tcl $(REPAIR_OPTIONS)))
$(PNR_DIR)/8_capture.odb $(PNR_DIR)/8_capture.def &: $(PNR_DIR)/8_capture.sha1
	$(call pnr_stage,8_capture,hold.tcl,capture)

$(PNR_DIR)/9_shift.sha1: $(PNR_DIR)/8_capture.odb FORCE
	$(call stamp,$(call hash,$< constraints/txe_shift.sdc $(PNR_SETUP) flow/clocks.tcl flow/hold.tcl $(REPAIR_OPTIONS)))
$(PNR_DIR)/9_shift.odb $(PNR_DIR)/9_shift.def &: $(PNR_DIR)/9_shift.sha1
	$(call pnr_stage,9_shift,hold.tcl,shift)

$(PNR_DIR)/10_route.sha1: $(PNR_DIR)/9_shift.odb FORCE
	$(call stamp,$(call hash,$< $(PNR_SDC) $(PNR_SETUP) flow/clocks.tcl flow/route.tcl $(ROUTED_REPAIR) $(REPAIR_OPTIONS)))
$(PNR_DIR)/10_route.odb $(PNR_DIR)/10_route.def &: $(PNR_DIR)/10_route.sha1
	$(call pnr_stage,10_route,route.tcl)

# $(call mode_corner_sessions,STAGE,SCRIPT,FILES): one session for each
# mode and corner, the three corners of a mode side by side; every file
# named must then exist
define mode_corner_sessions
@failed=0; \
for mode in $(ECO_MODES); do \
    pids=""; \
    for corner in $(ECO_CORNERS); do \
        $(PNR_ENV) PNR_STAGE=$(1) PNR_MODE=$$mode PNR_CORNER=$$corner $(LAYOUT_RUN) flow/$(2) \
            >$(PNR_DIR)/$(1)_$${mode}_$$corner.log 2>&1 & \
        pids="$$pids $$!"; \
    done; \
    for pid in $$pids; do wait $$pid || failed=1; done; \
done; \
for file in $(3); do \
    test -f $$file || { echo "$$file missing, see the session logs $(1)_*.log"; failed=1; }; \
done; \
test $$failed -eq 0
endef

# Hold of the extracted layout in each mode, one corner a session, the
# three corners of a mode side by side
ECO_MODES   := func capture shift
ECO_CORNERS := slow typical fast
ECO_HOLD     = $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(PNR_DIR)/eco_hold_$(mode)_$(corner).txt))
ECO_SLEW     = $(subst eco_hold_,eco_slew_,$(ECO_HOLD))
ECO_SETUP    = $(subst eco_hold_,eco_setup_,$(ECO_HOLD))
ECO_CELLS    = $(subst eco_hold_,eco_holdcells_,$(ECO_HOLD))

# Parasitics of a routed stage as sign-off extracts them, in OpenROAD,
# for the hold ECO and the final timing
$(PNR_DIR)/%.spef: $(PNR_DIR)/%.def scripts/extract.tcl scripts/check_layout.tcl
	CHECK_DEF=$< CHECK_SPEF=$@ $(PIN) openroad -threads $(THREADS) -no_splash -exit scripts/extract.tcl \
	    >$(PNR_DIR)/$*_spef.log 2>&1 || { tail -20 $(PNR_DIR)/$*_spef.log; exit 1; }
	@test -s $@ || { echo "$@ was not written, see $(PNR_DIR)/$*_spef.log"; exit 1; }

$(PNR_DIR)/eco_hold.sha1: $(PNR_DIR)/10_route.odb $(PNR_DIR)/10_route.spef FORCE
	$(call stamp,$(call hash,$< $(PNR_DIR)/10_route.spef $(PNR_SETUP) flow/eco_hold.tcl constraints/txe_func.sdc constraints/txe_capture.sdc constraints/txe_shift.sdc))
$(ECO_HOLD) $(ECO_SLEW) $(ECO_SETUP) $(ECO_CELLS) &: $(PNR_DIR)/eco_hold.sha1
	@rm -f $(ECO_HOLD) $(ECO_SLEW) $(ECO_SETUP) $(ECO_CELLS)
	$(call mode_corner_sessions,eco_hold,eco_hold.tcl,$(ECO_HOLD) $(ECO_SLEW) $(ECO_SETUP) $(ECO_CELLS))
	@grep -h '^ECO hold\|^ECO slew\|^ECO setup' $(PNR_DIR)/eco_hold_*.log

$(PNR_DIR)/11_eco.sha1: $(PNR_DIR)/10_route.odb $(ECO_HOLD) $(ECO_SLEW) $(ECO_SETUP) $(ECO_CELLS) FORCE
	$(call stamp,$(call hash,$< $(ECO_HOLD) $(ECO_SLEW) $(ECO_SETUP) $(ECO_CELLS) $(PNR_SDC) $(PNR_SETUP) flow/clocks.tcl flow/eco.tcl))
$(PNR_DIR)/11_eco.odb $(PNR_DIR)/11_eco.def &: $(PNR_DIR)/11_eco.sha1
	$(call pnr_stage,11_eco,eco.tcl)

$(PNR_DIR)/txe_final.sha1: $(PNR_DIR)/11_eco.odb FORCE
	$(call stamp,$(call hash,$< $(PNR_SDC) $(PNR_SETUP) flow/clocks.tcl flow/final.tcl))
$(PNR_DIR)/txe_final.def $(PNR_DIR)/txe_final.v $(PNR_DIR)/txe_final.odb &: $(PNR_DIR)/txe_final.sha1
	$(call pnr_stage,txe_final,final.tcl)

# Extracted timing of the final layout in each mode and corner, as
# sign-off times it
FINAL_TIMING = $(foreach mode,$(ECO_MODES),$(foreach corner,$(ECO_CORNERS),$(PNR_DIR)/txe_final_$(mode)_$(corner).txt))

$(PNR_DIR)/final_timing.sha1: $(PNR_DIR)/txe_final.odb $(PNR_DIR)/txe_final.spef FORCE
	$(call stamp,$(call hash,$< $(PNR_DIR)/txe_final.spef $(PNR_SETUP) flow/final_timing.tcl constraints/txe_func.sdc constraints/txe_capture.sdc constraints/txe_shift.sdc))
$(FINAL_TIMING) &: $(PNR_DIR)/final_timing.sha1
	@rm -f $(FINAL_TIMING)
	$(call mode_corner_sessions,final_timing,final_timing.tcl,$(FINAL_TIMING))

final-timing: $(FINAL_TIMING)
	@grep -h '^Final timing' $(PNR_DIR)/final_timing_*.log

pnr-floorplan: $(PNR_DIR)/1_floorplan.odb
pnr-pdn: $(PNR_DIR)/3_pdn.odb
pnr-place: $(PNR_DIR)/6_place.odb
	@grep -h '^Floorplan:\|^Power budget\|^Scan group\|^worst slack\|^tns\|^Placed area\|^Overflow: \|^North band\|^IR estimate' \
	    $(PNR_DIR)/1_floorplan.log $(PNR_DIR)/3_pdn.log $(PNR_DIR)/5_scan_stitch.log $(PNR_DIR)/6_place.log

pnr-cts: $(PNR_DIR)/7_cts.odb
	@grep -h '^SRAM branch\|^worst slack\|^tns\|^Hold buffers\|^IR estimate\|^Design area' $(PNR_DIR)/7_cts.log

pnr-route: $(PNR_DIR)/10_route.odb
	@grep -h '^Fabric root\|^worst slack\|^tns\|^Hold buffers\|GRT-9010\|GRT-0096\|DRT-0199\|violations' \
	    $(PNR_DIR)/8_capture.log $(PNR_DIR)/9_shift.log $(PNR_DIR)/10_route.log

pnr-final: $(PNR_DIR)/txe_final.def $(FINAL_TIMING)
	@grep -h '^Design area\|^Hold buffers\|^SRAM branch' $(PNR_DIR)/txe_final.log
	@grep -h '^Final timing' $(PNR_DIR)/final_timing_*.log

# ------------------------------------------------------------------
#  GDS
# ------------------------------------------------------------------

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
GDS_LEFS      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)
GDS_CELLS     = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The merge runs in KLayout; the fake memories have no layout and stay
# as their LEF outlines
$(PNR_DIR)/txe_final.gds: $(PNR_DIR)/txe_final.def flow/gds.py
	$(PIN) klayout -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@.tmp -rd platform=$(PLATFORM_DIR) \
	    -rd lef_files="$(GDS_LEFS)" -rd cell_gds="$(GDS_CELLS)" >$(PNR_DIR)/gds.log 2>&1 \
	    || { tail -20 $(PNR_DIR)/gds.log; rm -f $@.tmp; exit 1; }
	mv $@.tmp $@
	@tail -1 $(PNR_DIR)/gds.log

gds: $(PNR_DIR)/txe_final.gds

layout: gds $(PNR_DIR)/txe_final.png
	@$(MAKE) --no-print-directory pnr-place pnr-cts pnr-route pnr-final

# The placed design as DEF, for signoff run --early
early-def: $(PNR_DIR)/6_place.def

# ------------------------------------------------------------------
#  Picture
# ------------------------------------------------------------------

# The router cannot draw, so the picture comes from the DEF in openroad
$(PNR_DIR)/txe_place.png: $(PNR_DIR)/6_place.def flow/picture.tcl $(PNR_SETUP)
	$(PNR_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
	    $(PIN) openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl \
	    >$(PNR_DIR)/picture.log 2>&1 || { tail -20 $(PNR_DIR)/picture.log; exit 1; }

# The routed design, small, with its wires
$(PNR_DIR)/txe_final.png: $(PNR_DIR)/txe_final.def flow/picture.tcl $(PNR_SETUP)
	$(PNR_ENV) PICTURE_DEF=$< PICTURE_PNG=$@ PICTURE_WIDTH=800 PICTURE_WIRES=1 QT_QPA_PLATFORM=offscreen \
	    $(PIN) openroad -threads $(THREADS) -no_splash -exit flow/picture.tcl \
	    >$(PNR_DIR)/picture_final.log 2>&1 || { tail -20 $(PNR_DIR)/picture_final.log; exit 1; }

# The routed design without wires: macros, and the cells coloured by unit.
# It needs a Python with the layout viewer's module.
PYTHON_EXE ?= python3
NORTH_BAND := $(shell awk '$$2 == "north_band" {print $$3}' flow/setup.tcl)
PICTURE_LEFS = $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
               $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
               $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(PLATFORM_DIR)/lef/$(macro).lef)

$(PNR_DIR)/txe_floorplan.png: $(PNR_DIR)/txe_final.def scripts/layout_picture.py flow/setup.tcl
	$(PIN) $(PYTHON_EXE) scripts/layout_picture.py --def $< --lef $(PICTURE_LEFS) \
	    --north-band $(NORTH_BAND) --png $@

pnr-picture: $(PNR_DIR)/txe_place.png

floorplan-picture: $(PNR_DIR)/txe_floorplan.png

# ------------------------------------------------------------------
#  Floorplan check
# ------------------------------------------------------------------

FLOORPLAN_CHECK = python3 scripts/check_floorplan.py

# Drop of a layout stage with the instance powers of a sign-off run, the
# FIFO row study of the Design Specification (section 7.4)
IR_STUDY_STAGE ?= 7_cts
IR_STUDY_POWER ?= build/signoff/txe/power/instances.tsv
IR_STUDY_DIR    = $(PNR_DIR)/ir_study_$(IR_STUDY_STAGE)

ir-study:
	@mkdir -p $(IR_STUDY_DIR)
	python3 scripts/ir_study.py powers --power $(IR_STUDY_POWER) --out $(IR_STUDY_DIR)/powers.txt
	$(PNR_ENV) PNR_STAGE=ir_study PNR_MODE= STUDY_STAGE=$(IR_STUDY_STAGE) STUDY_POWER=$(IR_STUDY_DIR)/powers.txt \
	    STUDY_OUT=$(IR_STUDY_DIR) $(LAYOUT_RUN) scripts/ir_study.tcl >$(IR_STUDY_DIR)/study.log 2>&1 \
	    || { tail -20 $(IR_STUDY_DIR)/study.log; exit 1; }
	@grep '^Study powers' $(IR_STUDY_DIR)/study.log
	python3 scripts/ir_study.py summary --work $(IR_STUDY_DIR)

# Heavy-window cell power of a stage's DEF with a sign-off run's pin
# activity, to compare layouts (scripts/power_estimate.tcl)
ESTIMATE_STAGE   ?= txe_final
ESTIMATE_SIGNOFF ?= build/signoff/txe

power-estimate: $(PNR_DIR)/$(ESTIMATE_STAGE).def
	ESTIMATE_DEF=$< ESTIMATE_SIGNOFF=$(ESTIMATE_SIGNOFF) $(PNR_ENV) \
	    $(PIN) openroad -threads $(THREADS) -no_splash -exit scripts/power_estimate.tcl \
	    >$(PNR_DIR)/power_estimate_$(ESTIMATE_STAGE).log 2>&1 \
	    || { tail -20 $(PNR_DIR)/power_estimate_$(ESTIMATE_STAGE).log; exit 1; }
	@grep '^Power estimate' $(PNR_DIR)/power_estimate_$(ESTIMATE_STAGE).log

check-floorplan: $(PNR_DIR)/6_place.def $(PNR_DIR)/scan_chains.txt
	$(FLOORPLAN_CHECK) --def $(PNR_DIR)/6_place.def --chains $(PNR_DIR)/scan_chains.txt \
	    --settings $(PNR_SETUP) --payq-row $(PAYQ_ROW)

# A floorplan broken on purpose must fail the check by its findings,
# not by a crash
check-floorplan-bad:
	@mkdir -p $(PNR_DIR)
	@$(FLOORPLAN_CHECK) --def tests/cases/floorplan_bad/placed.def \
	    --chains tests/cases/floorplan_bad/scan_chains.txt \
	    --settings tests/cases/floorplan_bad/setup.tcl --payq-row north_edge >$(PNR_DIR)/check_floorplan_bad.log 2>&1; \
	status=$$?; cat $(PNR_DIR)/check_floorplan_bad.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL check_floorplan' $(PNR_DIR)/check_floorplan_bad.log; then \
	    echo "check_floorplan failed the broken floorplan, as it should"; \
	else \
	    echo "check_floorplan did not fail the broken floorplan"; exit 1; \
	fi

# Extracted slack of the paths out of and into the macros at SS and FF,
# with the SRAM branch's lead on the registers (Design Specification,
# section 8)
MACRO_STAGE ?= txe_final

macro-paths: $(PNR_DIR)/$(MACRO_STAGE).odb
	@for corner in slow fast; do \
	    $(PNR_ENV) PNR_STAGE=macro_paths PNR_CORNER=$$corner MACRO_STAGE=$(MACRO_STAGE) \
	        $(LAYOUT_RUN) scripts/macro_paths.tcl >$(PNR_DIR)/macro_paths_$$corner.log 2>&1 \
	        || { tail -20 $(PNR_DIR)/macro_paths_$$corner.log; exit 1; }; \
	    grep '^Macro paths' $(PNR_DIR)/macro_paths_$$corner.log; \
	done

# Extracted slack of the port paths at SS and FF, with the core clock
# inputs of least setup slack (Integration Notes, section 4.4)
PORT_STAGE   ?= txe_final
PORT_COUNT   ?= 6

port-paths: $(PNR_DIR)/$(PORT_STAGE).odb $(PNR_DIR)/$(PORT_STAGE).spef
	@for corner in slow fast; do \
	    $(PNR_ENV) PNR_STAGE=port_paths PNR_CORNER=$$corner PORT_STAGE=$(PORT_STAGE) PORT_COUNT=$(PORT_COUNT) \
	        $(LAYOUT_RUN) scripts/port_paths.tcl >$(PNR_DIR)/port_paths_$$corner.log 2>&1 \
	        || { tail -20 $(PNR_DIR)/port_paths_$$corner.log; exit 1; }; \
	    grep '^Port paths' $(PNR_DIR)/port_paths_$$corner.log; \
	done

