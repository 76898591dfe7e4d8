include tools/tools.mk

TOP     := uacr
# The layout depends on the thread count, so every build whose figures are reported (CI, make signoff, the
# release) runs with this one.
THREADS := 8
RESETS  := rst_n ring_rst_n

.DEFAULT_GOAL := all

PDK_ROOT ?= /opt/pdk
export PDK_ROOT

# sources: packages first, then the design, then one technology layer
RTL_FILES    := $(sort $(wildcard rtl/*.sv))
RTL_COMMON   := $(filter %_pkg.sv,$(RTL_FILES)) $(filter-out %_pkg.sv,$(RTL_FILES))
RTL_IHP      := $(RTL_COMMON) $(sort $(wildcard rtl/tech/ihp/*.sv))
RTL_SKY130   := $(RTL_COMMON) $(sort $(wildcard rtl/tech/sky130/*.sv))
RTL_INCLUDES := rtl
RTL_DEFINES  :=

# constraints
SDC_FUNC  := constraints/uacr.sdc
SDC_SHIFT := constraints/uacr_shift.sdc
SDC_ALL   := $(SDC_FUNC) $(SDC_SHIFT) constraints/uacr_mailbox.sdc

# IHP SG13G2, slow corner for synthesis
IHP_REF    := $(PDK_ROOT)/ihp-sg13g2/libs.ref
IHP_MACROS := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_64x64_c2_bm_bist
IHP_CELLS_SLOW := $(IHP_REF)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
IHP_LIBS_SLOW  := $(IHP_CELLS_SLOW) $(foreach macro,$(IHP_MACROS),$(IHP_REF)/sg13g2_sram/lib/$(macro)_slow_1p08V_125C.lib)
IHP_LEFS       := $(IHP_REF)/sg13g2_stdcell/lef/sg13g2_tech.lef $(IHP_REF)/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
                  $(foreach macro,$(IHP_MACROS),$(IHP_REF)/sg13g2_sram/lef/$(macro).lef)
IHP_PORT_DRIVER := sg13g2_buf_4

# sky130 reference: slow cells; the SRAMs come with a typical view only
SKY130_REF    := $(PDK_ROOT)/sky130A/libs.ref
SKY130_MACROS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
SKY130_LIBS   := $(SKY130_REF)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
                 $(foreach macro,$(SKY130_MACROS),$(SKY130_REF)/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)
SKY130_LEFS   := $(SKY130_REF)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef \
                 $(SKY130_REF)/sky130_fd_sc_hd/lef/sky130_fd_sc_hd.lef \
                 $(foreach macro,$(SKY130_MACROS),$(SKY130_REF)/sky130_sram_macros/lef/$(macro).lef)
SKY130_PORT_DRIVER := sky130_fd_sc_hd__buf_4

# build folders
SYNTH_DIR      := build/uacr/synth
NETLIST        := $(SYNTH_DIR)/$(TOP).v
SKY130_DIR     := build/sky130
SKY130_NETLIST := $(SKY130_DIR)/$(TOP).v
EQ_DIR         := build/eq
EQ_LIBS        := $(IHP_LIBS_SLOW)
PNR_DIR        := build/uacr/pnr

.PHONY: ci signoff layout-checks clock-report spare-report dac-registers function all synth synth-sky130 equiv-synth layout floorplan grid global-place detail-place place cts global-route detail-route route eco flow-gate check-floorplan \
        early early-synth clean FORCE

# Stage stamps: each stage depends on a file with the sha256 of its inputs and the words of its settings. The
# file is rewritten only when that content changes, so a new date alone never redoes a stage.
define content_stamp
	@mkdir -p $(@D)
	@{ printf '%s\n' $(foreach word,$(1),'$(word)'); sha256sum $(sort $(filter-out FORCE,$^)); } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(@D): inputs changed"; fi
endef

# synthesis for IHP SG13G2
synth: $(NETLIST)

$(SYNTH_DIR)/inputs.sha256: $(RTL_IHP) $(SDC_ALL) $(SYNTH_SCRIPT) $(IHP_LIBS_SLOW) $(IHP_LEFS) FORCE
	$(call content_stamp,$(SYNTH_VERSION) $(SYNTH_EFFORT) $(IHP_DONT_USE) $(IHP_PORT_DRIVER) $(RESETS) $(RTL_DEFINES))

$(NETLIST): $(SYNTH_DIR)/inputs.sha256
	@echo "synthesis: $(SYNTH_DIR)"
	@$(call synth_run,$(SYNTH_DIR),$(IHP_LIBS_SLOW),$(IHP_LEFS),$(RTL_IHP),$(SDC_FUNC),$(IHP_DONT_USE),$(IHP_PORT_DRIVER))
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log

# sky130 reference netlist, never placed
synth-sky130: $(SKY130_NETLIST)

$(SKY130_DIR)/inputs.sha256: $(RTL_SKY130) $(SDC_ALL) $(SYNTH_SCRIPT) $(SKY130_LIBS) $(SKY130_LEFS) FORCE
	$(call content_stamp,$(SYNTH_VERSION) $(SYNTH_EFFORT) $(SKY130_DONT_USE) $(SKY130_PORT_DRIVER) $(RESETS) $(RTL_DEFINES))

$(SKY130_NETLIST): $(SKY130_DIR)/inputs.sha256
	@echo "synthesis: $(SKY130_DIR)"
	@$(call synth_run,$(SKY130_DIR),$(SKY130_LIBS),$(SKY130_LEFS),$(RTL_SKY130),$(SDC_FUNC),$(SKY130_DONT_USE),$(SKY130_PORT_DRIVER))
	@grep -h 'FLOW-040' $(SKY130_DIR)/synth.log

# equivalence of the IHP netlist with the RTL
equiv-synth: $(EQ_DIR)/pass

$(EQ_DIR)/inputs.sha256: $(NETLIST) $(RTL_IHP) $(EQUIV_JOB) FORCE
	$(call content_stamp,$(SYNTH_VERSION) $(EQUIV_VERSION) $(EQ_LIBS) $(EQUIV_WALL) $(RTL_DEFINES))

$(EQ_DIR)/pass: $(EQ_DIR)/inputs.sha256
	@rm -f $@
	@echo "equivalence: $(EQ_DIR)"
	@rm -rf $(EQ_DIR)/in && mkdir -p $(EQ_DIR)/in
	@$(call eq_reference,$(EQ_DIR)/in,$(IHP_LIBS_SLOW),$(RTL_IHP))
	@cp $(NETLIST) $(EQ_DIR)/in/$(TOP).v
	@cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/in/stages
	@$(call eq_run,$$(realpath $(EQ_DIR)))
	@touch $@

# Layout stages. Each runs one script of flow/ in the router's session and passes its database to the next
# through PNR_DIR. A stage's inputs are the database before it, the constraints, its script and what that sources.
FLOW_ENV = DESIGN_NAME=$(TOP) SYNTH_NETLIST_FILES=$(NETLIST) SDC_FILE=$(SDC_FUNC) SHIFT_SDC_FILE=$(SDC_SHIFT) \
           RESULTS_DIR=$(PNR_DIR) REPORTS_DIR=$(PNR_DIR)/reports NUM_CORES=$(THREADS) PDK_ROOT=$(PDK_ROOT)

flow_sourced = $(addprefix flow/,$(shell sed -n 's/.*source \[file join \[file dirname \[info script\]\] \([^]]*\)\].*/\1/p' $(1) 2>/dev/null))
flow_inputs = $(sort $(1) $(call flow_sourced,$(1)) $(foreach file,$(call flow_sourced,$(1)),$(call flow_sourced,$(file))))

# $(call pnr_stage,TARGET,SCRIPT,DATABASE BEFORE,DATABASE AFTER)
define pnr_stage
$(1): $(PNR_DIR)/$(4).def

$(PNR_DIR)/$(4).sha256: $(3) $(SDC_ALL) $(call flow_inputs,$(2)) FORCE
	$$(call content_stamp,$$(PNR_VERSION) $$(THREADS) $$(FLOW_ENV))

$(PNR_DIR)/$(4).def: $(PNR_DIR)/$(4).sha256
	@echo "layout: $(1)"
	@$$(FLOW_ENV) $$(call pnr_run,$(2)) > $(PNR_DIR)/$(4).log 2>&1 || { tail -40 $(PNR_DIR)/$(4).log; exit 1; }
endef

$(eval $(call pnr_stage,floorplan,flow/floorplan.tcl,$(NETLIST),1_floorplan))
$(eval $(call pnr_stage,grid,flow/grid.tcl,$(PNR_DIR)/1_floorplan.def,2_grid))
$(eval $(call pnr_stage,global-place,flow/global_place.tcl,$(PNR_DIR)/2_grid.def,3_2_stitched))
$(eval $(call pnr_stage,detail-place,flow/detail_place.tcl,$(PNR_DIR)/3_2_stitched.def,3_3_detailed))
$(eval $(call pnr_stage,cts,flow/cts.tcl,$(PNR_DIR)/3_3_detailed.def,4_cts))
$(eval $(call pnr_stage,global-route,flow/global_route.tcl,$(PNR_DIR)/4_cts.def,5_1_grt))
$(eval $(call pnr_stage,detail-route,flow/detail_route.tcl,$(PNR_DIR)/5_1_grt.def,5_2_route))
# setup, hold and removal of both modes repaired on the routed layout, which is then routed again where it changed
$(eval $(call pnr_stage,eco,flow/eco.tcl,$(PNR_DIR)/5_2_route.def,5_3_eco))
$(PNR_DIR)/5_3_eco.sha256: flow/spef_scale.py

# the last stage, which the checks, the hand-off and the placed netlist take
FINAL_STAGE  := 5_3_eco
PLACED_STAGE := $(FINAL_STAGE)

place: detail-place

route: detail-route

check-floorplan: $(PNR_DIR)/$(FINAL_STAGE).def
	python3 scripts/check_floorplan.py $< --chains $(PNR_DIR)/scan_chains.tsv --netlist $(NETLIST)

layout: eco

# Hand-off: the GDS and the views of the routed layout. The DEF is read with the LEF files that the layout was made
# with, and every cell and SRAM takes its layout from the kit's GDS.
FINAL_DIR    := build/uacr/final
VIEWS_DIR    := build/uacr/views
IHP_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
LAYOUT_LEFS  := $(IHP_PLATFORM)/lef/sg13g2_tech.lef $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef \
                $(foreach macro,$(IHP_MACROS),$(IHP_REF)/sg13g2_sram/lef/$(macro).lef)
LAYOUT_GDS   := $(IHP_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                $(foreach macro,$(IHP_MACROS),$(IHP_REF)/sg13g2_sram/gds/$(macro).gds)
VIEW_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEW_MODES   := func shift
VIEW_SDC_func  := $(SDC_FUNC)
VIEW_SDC_shift := $(SDC_SHIFT)
VIEW_ENV = $(FLOW_ENV) VIEWS_DIR=$(VIEWS_DIR) VIEW_STAGE=$(FINAL_STAGE)

.PHONY: gds views

gds: $(FINAL_DIR)/$(TOP).gds

# the merge counts masters, vias and port labels against the DEF and fails on any gap
$(FINAL_DIR)/$(TOP).gds: $(PNR_DIR)/$(FINAL_STAGE).def flow/gds_merge.py $(LAYOUT_LEFS) $(LAYOUT_GDS)
	@echo "gds: $@"
	@mkdir -p $(@D)
	@klayout -zz -rd def_file=$< -rd gds_file=$(@D)/$(TOP).partial.gds -rd tech_file=$(IHP_PLATFORM)/sg13g2.lyt \
	  -rd map_file=$(IHP_PLATFORM)/sg13g2.map -rd lef_files='$(LAYOUT_LEFS)' -rd cell_gds='$(LAYOUT_GDS)' \
	  -rd top=$(TOP) -r flow/gds_merge.py > $(@D)/gds_merge.log 2>&1 || { tail -20 $(@D)/gds_merge.log; exit 1; }
	@mv -f $(@D)/$(TOP).partial.gds $@
	@sed -n '/^gds merge/,$$p' $(@D)/gds_merge.log

# timing models, one per mode and corner, where the func mode's leave the mode out of their names
view_model  = $(TOP)_$(if $(filter-out func,$(1)),$(1)_)$(2)
VIEW_MODELS := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(call view_model,$(mode),$(corner))))
MODEL_CHECK_DIR := $(VIEWS_DIR)/model_check

views: $(VIEWS_DIR)/$(TOP).gds $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
       $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).spef) \
       $(foreach model,$(VIEW_MODELS),$(VIEWS_DIR)/$(model).lib $(MODEL_CHECK_DIR)/$(model).txt) \
       $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(TOP)_$(mode).sdc) $(VIEWS_DIR)/checked $(VIEWS_DIR)/figures.txt

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

# abstract of the bounding box with its pin cut-outs, then the L outline
$(VIEWS_DIR)/$(TOP).lef: $(PNR_DIR)/$(FINAL_STAGE).def flow/view_abstract.tcl flow/pin_margin.tcl flow/abstract_outline.py \
                         flow/settings.tcl
	@mkdir -p $(@D)
	@$(VIEW_ENV) $(call pnr_run,flow/view_abstract.tcl) > $(@D)/abstract.log 2>&1 || { tail -20 $(@D)/abstract.log; exit 1; }
	@grep -h '^abstract:' $(@D)/abstract.log
	python3 flow/abstract_outline.py $< $(@D)/$(TOP).abstract.lef $@ --macro $(TOP) --cutouts $(@D)/$(TOP).cutouts.tsv

# The abstract in a chip of its own, 20 um larger on each side: chip pins on the die edge for the outer pins,
# buffers in the notch for the DAC pins, routed by the router and judged on its log and violation report.
# ABSTRACT_LEF takes another abstract.
ABSTRACT_LEF       ?= $(VIEWS_DIR)/$(TOP).lef
ABSTRACT_ROUTE_DIR := $(VIEWS_DIR)/abstract_route

.PHONY: abstract-route

abstract-route: $(ABSTRACT_LEF) flow/abstract_route.tcl flow/settings.tcl scripts/abstract_route_judge.py
	@rm -rf $(ABSTRACT_ROUTE_DIR) && mkdir -p $(ABSTRACT_ROUTE_DIR)
	@$(FLOW_ENV) ROUTE_DIR=$(ABSTRACT_ROUTE_DIR) ABSTRACT_LEF=$(ABSTRACT_LEF) $(call pnr_run,flow/abstract_route.tcl) \
	  > $(ABSTRACT_ROUTE_DIR)/route.log 2>&1; python3 scripts/abstract_route_judge.py $(ABSTRACT_ROUTE_DIR) --status $$?

# netlist without fill
$(VIEWS_DIR)/$(TOP).v: $(PNR_DIR)/$(FINAL_STAGE).def flow/write_netlist.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@$(FLOW_ENV) NETLIST_STAGE=$(FINAL_STAGE) NETLIST_FILE=$@ $(call pnr_run,flow/write_netlist.tcl) \
	  > $(@D)/netlist.log 2>&1 || { tail -20 $(@D)/netlist.log; exit 1; }

# One nominal extraction with the platform's rules. The slow and fast corners take its capacitance 12% up and down,
# as sign-off's max and min RC do, because the rules hold no other model.
VIEW_CAP_slow_1p08V_125C := 1.12
VIEW_CAP_typ_1p20V_25C   := 1.0
VIEW_CAP_fast_1p32V_m40C := 0.88

$(VIEWS_DIR)/parasitics/$(TOP)_nominal.spef: $(PNR_DIR)/$(FINAL_STAGE).def flow/view_extract.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@$(VIEW_ENV) $(call pnr_run,flow/view_extract.tcl) > $(@D)/extract.log 2>&1 || { tail -20 $(@D)/extract.log; exit 1; }

$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/parasitics/$(TOP)_nominal.spef flow/spef_scale.py
	python3 flow/spef_scale.py $< $@ --factor $(VIEW_CAP_$*)

# $(call view_timing,MODE,CORNER): the timing model of one mode at one corner, in a session with only that corner's
# libraries, then its check against the block. The block and the model are timed in sessions of their own with the
# same port constraints, and every port's slack must agree within MODEL_TOLERANCE ns. The models of the routed layout
# differ from the block by 4.3 ps at most, while leaving out the 5% derates moves clock-to-output by 17.8 ps or more.
MODEL_TOLERANCE := 0.010

define view_timing
$(VIEWS_DIR)/$(call view_model,$(1),$(2)).lib: $(VIEWS_DIR)/$(TOP)_$(2).spef $(PNR_DIR)/$(FINAL_STAGE).def \
                                                flow/view_timing.tcl flow/settings.tcl $(SDC_ALL)
	@echo "views: $(1) timing model at $(2)"
	@$$(VIEW_ENV) VIEW_CORNER=$(2) VIEW_SDC=$(VIEW_SDC_$(1)) VIEW_LIBRARY=$(call view_model,$(1),$(2)) \
	  $$(call pnr_run,flow/view_timing.tcl) > $$(@D)/timing_$(1)_$(2).log 2>&1 \
	  || { tail -20 $$(@D)/timing_$(1)_$(2).log; exit 1; }
	@grep -h -e '^worst slack' -e '^model area' $$(@D)/timing_$(1)_$(2).log

$(MODEL_CHECK_DIR)/$(call view_model,$(1),$(2))_block.tsv: $(VIEWS_DIR)/$(TOP)_$(2).spef $(PNR_DIR)/$(FINAL_STAGE).def \
    $(VIEWS_DIR)/$(TOP)_$(1).sdc flow/check_model.tcl flow/settings.tcl
	@mkdir -p $$(@D)
	@$$(VIEW_ENV) VIEW_CORNER=$(2) VIEW_SDC=$(VIEWS_DIR)/$(TOP)_$(1).sdc CHECK_SIDE=block CHECK_TABLE=$$@ \
	  $$(call pnr_run,flow/check_model.tcl) > $$(@:.tsv=.log) 2>&1 || { tail -20 $$(@:.tsv=.log); exit 1; }

$(MODEL_CHECK_DIR)/$(call view_model,$(1),$(2))_model.tsv: $(VIEWS_DIR)/$(call view_model,$(1),$(2)).lib \
    $(VIEWS_DIR)/$(TOP)_$(1).sdc flow/check_model.tcl flow/model_wrapper.tcl flow/settings.tcl
	@mkdir -p $$(@D)
	@$$(VIEW_ENV) VIEW_CORNER=$(2) VIEW_SDC=$(VIEWS_DIR)/$(TOP)_$(1).sdc CHECK_SIDE=model CHECK_MODEL=$$< \
	  CHECK_TABLE=$$@ $$(call pnr_run,flow/check_model.tcl) > $$(@:.tsv=.log) 2>&1 || { tail -20 $$(@:.tsv=.log); exit 1; }

$(MODEL_CHECK_DIR)/$(call view_model,$(1),$(2)).txt: $(MODEL_CHECK_DIR)/$(call view_model,$(1),$(2))_block.tsv \
    $(MODEL_CHECK_DIR)/$(call view_model,$(1),$(2))_model.tsv $(VIEWS_DIR)/$(TOP)_$(1).sdc scripts/compare_model.py
	@python3 scripts/compare_model.py $$(word 1,$$^) $$(word 2,$$^) --constraints $(VIEWS_DIR)/$(TOP)_$(1).sdc \
	  --tolerance $(MODEL_TOLERANCE) --table $$(@:.txt=.tsv) --name $(call view_model,$(1),$(2)) > $$@.run; \
	  status=$$$$?; cat $$@.run; [ $$$$status -eq 0 ] && mv -f $$@.run $$@
endef

$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_timing,$(mode),$(corner)))))

# Each fault must fail the model check: the shift model at the slow corner without the hold group of scan_en on
# ring_clk, the same with every table of scan_out[0] 1% slower, and the shift model at the fast corner timed without
# the derates, where they change the figures least.
MODEL_FAULT_DIR  := $(MODEL_CHECK_DIR)/faults
MODEL_FAULT_SLOW := $(VIEWS_DIR)/$(call view_model,shift,slow_1p08V_125C).lib
MODEL_FAULT_FAST := $(VIEWS_DIR)/$(call view_model,shift,fast_1p32V_m40C).lib
MODEL_FAULT_SDC  := $(MODEL_FAULT_DIR)/$(TOP)_shift_no_derates.sdc

# $(call model_fault,NAME,CORNER,MODEL FILE,CONSTRAINTS)
define model_fault
	@$(VIEW_ENV) VIEW_CORNER=$(2) VIEW_SDC=$(4) CHECK_SIDE=model CHECK_MODEL=$(3) \
	  CHECK_TABLE=$(MODEL_FAULT_DIR)/$(1)_model.tsv $(call pnr_run,flow/check_model.tcl) \
	  > $(MODEL_FAULT_DIR)/$(1)_model.log 2>&1 || { tail -20 $(MODEL_FAULT_DIR)/$(1)_model.log; exit 1; }
	@if python3 scripts/compare_model.py $(MODEL_CHECK_DIR)/$(call view_model,shift,$(2))_block.tsv \
	  $(MODEL_FAULT_DIR)/$(1)_model.tsv --constraints $(VIEWS_DIR)/$(TOP)_shift.sdc --tolerance $(MODEL_TOLERANCE) \
	  --table $(MODEL_FAULT_DIR)/$(1).tsv --name $(1) > $(MODEL_FAULT_DIR)/$(1).log 2>&1; then \
	  echo "NOT CAUGHT: $(1)"; tail -5 $(MODEL_FAULT_DIR)/$(1).log; exit 1; fi; \
	  echo "caught: $(1)"; grep -v ' left out: ' $(MODEL_FAULT_DIR)/$(1).log | tail -4
endef

.PHONY: model-faults

model-faults: $(MODEL_FAULT_SLOW) $(MODEL_FAULT_FAST) $(VIEWS_DIR)/$(TOP)_shift.sdc \
              $(patsubst $(VIEWS_DIR)/%.lib,$(MODEL_CHECK_DIR)/%_block.tsv,$(MODEL_FAULT_SLOW) $(MODEL_FAULT_FAST)) \
              flow/check_model.tcl scripts/compare_model.py scripts/make_faults.py
	@rm -rf $(MODEL_FAULT_DIR) && mkdir -p $(MODEL_FAULT_DIR)
	@python3 scripts/make_faults.py liberty-drop $(MODEL_FAULT_SLOW) $(MODEL_FAULT_DIR)/scan_en_hold.lib --pin scan_en \
	  --type hold_rising --related ring_clk
	$(call model_fault,scan_en_hold,slow_1p08V_125C,$(MODEL_FAULT_DIR)/scan_en_hold.lib,$(VIEWS_DIR)/$(TOP)_shift.sdc)
	@python3 scripts/make_faults.py liberty-scale $(MODEL_FAULT_SLOW) $(MODEL_FAULT_DIR)/scan_out_slower.lib \
	  --pin 'scan_out[0]' --factor 1.01
	$(call model_fault,scan_out_slower,slow_1p08V_125C,$(MODEL_FAULT_DIR)/scan_out_slower.lib,$(VIEWS_DIR)/$(TOP)_shift.sdc)
	@grep -v '^set_timing_derate' $(VIEWS_DIR)/$(TOP)_shift.sdc > $(MODEL_FAULT_SDC)
	$(call model_fault,no_derates,fast_1p32V_m40C,$(MODEL_FAULT_FAST),$(MODEL_FAULT_SDC))
	@echo "every model fault caught"

# Clock insertion and DAC clock-to-output of each func model, read in a wrapper with the clocks driven by the port
# driver and 10 fF on each output, one corner to a session
$(VIEWS_DIR)/figures/%.tsv: $(VIEWS_DIR)/$(TOP)_%.lib flow/view_figures.tcl flow/model_wrapper.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@$(VIEW_ENV) VIEW_CORNER=$* FIGURES_MODEL=$< FIGURES_TABLE=$@ $(call pnr_run,flow/view_figures.tcl) \
	  > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

$(VIEWS_DIR)/figures.txt: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/figures/$(corner).tsv) scripts/view_figures.py
	@python3 scripts/view_figures.py \
	  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(TOP)_$(corner).lib=$(VIEWS_DIR)/figures/$(corner).tsv) > $@.run; \
	  status=$$?; cat $@.run; [ $$status -eq 0 ] && mv -f $@.run $@

# constraints of one mode as applied to the routed layout, then read back: the slack must not move
$(VIEWS_DIR)/$(TOP)_%.sdc: $(PNR_DIR)/$(FINAL_STAGE).def flow/view_sdc.tcl flow/settings.tcl $(SDC_ALL) \
                           $(VIEWS_DIR)/$(TOP)_slow_1p08V_125C.spef $(VIEWS_DIR)/$(TOP)_fast_1p32V_m40C.spef
	@echo "views: $* constraints"
	@$(VIEW_ENV) VIEW_MODE=$* VIEW_SDC=$(VIEW_SDC_$*) $(call pnr_run,flow/view_sdc.tcl) > $(@D)/sdc_$*.log 2>&1 \
	  || { tail -20 $(@D)/sdc_$*.log; exit 1; }
	@$(VIEW_ENV) VIEW_MODE=$* VIEW_SDC=$(VIEW_SDC_$*) VIEW_CHECK=1 $(call pnr_run,flow/view_sdc.tcl) \
	  > $(@D)/sdc_$*_check.log 2>&1 || { tail -20 $(@D)/sdc_$*_check.log; exit 1; }
	@cmp -s $(@D)/$(TOP)_$*.slack $(@D)/$(TOP)_$*.check || { echo "$@ times differently:"; \
	  diff $(@D)/$(TOP)_$*.slack $(@D)/$(TOP)_$*.check; rm -f $@; exit 1; }

# every view read again by OpenROAD: the abstract's blockage and pin cut-outs, its pins against each timing model
# and the netlist
$(VIEWS_DIR)/checked: flow/check_views.tcl flow/pin_margin.tcl $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP).v \
                      $(foreach model,$(VIEW_MODELS),$(VIEWS_DIR)/$(model).lib)
	@rm -f $@
	@$(VIEW_ENV) VIEW_MODELS='$(VIEW_MODELS)' openroad -threads $(THREADS) -exit flow/check_views.tcl \
	  > $(@D)/check.log 2>&1 || { tail -20 $(@D)/check.log; exit 1; }
	@grep -h '^views:' $(@D)/check.log
	@touch $@

# Placement legality, the supply grid and the signal wires of the routed layout, from the router's own checks in
# a session of its own. The log is kept only when the session ends, so a crash leaves no report for the gate.
LAYOUT_REPORT := $(PNR_DIR)/reports/$(FINAL_STAGE)_layout.log
SUPPLY_NETS   := VDD VSS

$(PNR_DIR)/$(FINAL_STAGE).odb: $(PNR_DIR)/$(FINAL_STAGE).def ;

$(PNR_DIR)/layout_report.sha256: $(PNR_DIR)/$(FINAL_STAGE).def $(PNR_DIR)/$(FINAL_STAGE).odb \
                                 $(call flow_inputs,flow/layout_report.tcl) FORCE
	$(call content_stamp,$(PNR_VERSION) $(THREADS) $(FLOW_ENV) $(FINAL_STAGE))

$(LAYOUT_REPORT): $(PNR_DIR)/layout_report.sha256
	@echo "layout report: $@"
	@$(FLOW_ENV) LAYOUT_STAGE=$(FINAL_STAGE) $(call pnr_run,flow/layout_report.tcl) > $@.new 2>&1 \
	  || { tail -20 $@.new; exit 1; }
	@mv -f $@.new $@

# negative slack, router violations, illegal placement, unconnected supplies or unrouted nets of the routed layout
# fail unless signoff/pending lists them
flow-gate: $(PNR_DIR)/$(FINAL_STAGE).def $(LAYOUT_REPORT)
	python3 scripts/flow_gate.py --log $(PNR_DIR)/$(FINAL_STAGE).log --stage $(FINAL_STAGE) \
	  --drc $(PNR_DIR)/reports/$(FINAL_STAGE)_drc.rpt --layout $(LAYOUT_REPORT) $(addprefix --supply ,$(SUPPLY_NETS))

all: synth synth-sky130 equiv-synth layout

# constraints and taps before routing, in every mode
early: $(PNR_DIR)/3_3_detailed.def
	signoff run signoff/uacr.toml --early $(PNR_DIR)/3_3_detailed.def

early-synth: $(NETLIST)
	signoff run signoff/uacr.toml --early $(NETLIST)

clean:
	rm -rf $(SYNTH_DIR) $(SKY130_DIR) $(EQ_DIR) $(PNR_DIR)

# The sign-off command's macro, supply and routing checks on the routed layout. They take most of an hour, so CI
# leaves them to make signoff and relies on the flow gate's layout report instead; this target runs them by hand.
layout-checks: $(PNR_DIR)/$(FINAL_STAGE).def
	signoff run signoff/uacr.toml --only macros,grid,routing -j $(THREADS) --out build/signoff/layout-checks

# distance of the dac registers to their pins, and clock-to-output at the slow and fast corners, each corner in a
# session of its own
DAC_DIR := build/uacr/dac

dac-registers: $(DAC_DIR)/slow.tsv $(DAC_DIR)/fast.tsv scripts/dac_registers.py
	python3 scripts/dac_registers.py $(DAC_DIR)/slow.tsv $(DAC_DIR)/fast.tsv --table $(DAC_DIR)/dac.tsv

$(DAC_DIR)/%.tsv: $(PNR_DIR)/$(FINAL_STAGE).def flow/dac_report.tcl flow/settings.tcl $(SDC_FUNC)
	@mkdir -p $(@D)
	@$(FLOW_ENV) DAC_DIR=$(DAC_DIR) DAC_CORNER=$* DAC_STAGE=$(FINAL_STAGE) $(call pnr_run,flow/dac_report.tcl) \
	  > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }

# each clock gate at the slow corner: its registers and tree, its place against theirs, its clock arrival against
# theirs, and the setup slack of its enable
GATES_DIR := build/uacr/gates

.PHONY: gate-report

gate-report: $(GATES_DIR)/gates.tsv

$(GATES_DIR)/gates.tsv: $(PNR_DIR)/$(FINAL_STAGE).def flow/gate_report.tcl flow/clock_arrival.tcl flow/settings.tcl $(SDC_FUNC)
	@mkdir -p $(@D)
	@$(FLOW_ENV) GATE_TABLE=$@.partial GATE_STAGE=$(FINAL_STAGE) $(call pnr_run,flow/gate_report.tcl) > $(@D)/gates.log 2>&1 \
	  || { tail -20 $(@D)/gates.log; exit 1; }
	@mv -f $@.partial $@
	@grep -h '^gates:' $(@D)/gates.log

# every port at the slow corner: the registers that it reaches first, the cells on the way, and its worst setup
# path against its budget, one row a port and one a group
PORTS_DIR := build/uacr/ports

.PHONY: port-report

port-report: $(PORTS_DIR)/ports.tsv

$(PORTS_DIR)/ports.tsv: $(PNR_DIR)/$(FINAL_STAGE).def flow/port_report.tcl flow/settings.tcl $(SDC_FUNC)
	@mkdir -p $(@D)
	@$(FLOW_ENV) PORT_DIR=$(@D) PORT_STAGE=$(FINAL_STAGE) $(call pnr_run,flow/port_report.tcl) > $(@D)/ports.log 2>&1 \
	  || { tail -20 $(@D)/ports.log; exit 1; }
	@grep -h '^ports:' $(@D)/ports.log | grep -v 'blocked by case analysis'

# The port report on doctored inputs. A bypassed register on frame_valid's path must change frame_valid's row, and
# a loop, an open port, a cell without Liberty or an untimed port must stop the report.
PORT_FAULTS_DIR := $(PORTS_DIR)/faults

.PHONY: port-faults

# $(call port_fault_run,NAME,SETTINGS)
port_fault_run = $(FLOW_ENV) PORT_DIR=$(PORT_FAULTS_DIR)/$(1) PORT_STAGE=$(FINAL_STAGE) $(2) \
                 $(call pnr_run,flow/port_report.tcl) > $(PORT_FAULTS_DIR)/$(1).log 2>&1

# $(call port_fault_db,NAME)
port_fault_db = $(FLOW_ENV) PORT_STAGE=$(FINAL_STAGE) PORT_FAULT=$(1) PORT_FAULT_DB=$(PORT_FAULTS_DIR)/$(1).odb \
                $(call pnr_run,flow/port_fault.tcl) > $(PORT_FAULTS_DIR)/$(1)_db.log 2>&1 \
                || { tail -20 $(PORT_FAULTS_DIR)/$(1)_db.log; exit 1; }

# $(call port_expect_fail,NAME,SETTINGS,MESSAGE)
define port_expect_fail
	@if $(call port_fault_run,$(1),$(2)); then echo "NOT CAUGHT: $(1)"; exit 1; fi; \
	  grep -q -e '$(3)' $(PORT_FAULTS_DIR)/$(1).log || { echo "$(1) stopped for another reason:"; \
	  tail -5 $(PORT_FAULTS_DIR)/$(1).log; exit 1; }; \
	  echo "caught: $(1)"; grep -m 1 -e '$(3)' $(PORT_FAULTS_DIR)/$(1).log
endef

port-faults: $(PORTS_DIR)/ports.tsv flow/port_fault.tcl scripts/make_faults.py
	@rm -rf $(PORT_FAULTS_DIR) && mkdir -p $(PORT_FAULTS_DIR)/constraints $(PORT_FAULTS_DIR)/platform/lib
	@$(call port_fault_db,bypass)
	@$(call port_fault_run,bypass,PORT_DB=$(PORT_FAULTS_DIR)/bypass.odb) \
	  || { tail -5 $(PORT_FAULTS_DIR)/bypass.log; exit 1; }
	@awk -F '\t' '$$1 == "frame_valid"' $(PORTS_DIR)/groups.tsv > $(PORT_FAULTS_DIR)/frame_valid.tsv
	@awk -F '\t' '$$1 == "frame_valid"' $(PORT_FAULTS_DIR)/bypass/groups.tsv >> $(PORT_FAULTS_DIR)/frame_valid.tsv
	@test $$(sort -u $(PORT_FAULTS_DIR)/frame_valid.tsv | wc -l) -eq 2 \
	  || { echo "NOT CAUGHT: bypass"; cat $(PORT_FAULTS_DIR)/frame_valid.tsv; exit 1; }
	@echo "caught: bypass, frame_valid's row differs"; cut -f 1,5,6,8,14 $(PORT_FAULTS_DIR)/frame_valid.tsv
	@$(call port_fault_db,loop)
	$(call port_expect_fail,loop,PORT_DB=$(PORT_FAULTS_DIR)/loop.odb,loop through)
	@$(call port_fault_db,open)
	$(call port_expect_fail,open,PORT_DB=$(PORT_FAULTS_DIR)/open.odb,frame_last reaches no register)
	@ln -s $(IHP_PLATFORM)/lef $(PORT_FAULTS_DIR)/platform/lef
	@python3 scripts/make_faults.py liberty-cell $(IHP_PLATFORM)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	  $(PORT_FAULTS_DIR)/platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib --cell sg13g2_xnor2_1
	$(call port_expect_fail,liberty,PLATFORM_DIR=$(PORT_FAULTS_DIR)/platform,has no Liberty cell)
	@cp constraints/uacr_mailbox.sdc $(PORT_FAULTS_DIR)/constraints/
	@sed 's/{frame_valid frame_data\[\*\] frame_last}/{frame_valid frame_data[*]}/' $(SDC_FUNC) \
	  > $(PORT_FAULTS_DIR)/constraints/uacr.sdc
	@! cmp -s $(SDC_FUNC) $(PORT_FAULTS_DIR)/constraints/uacr.sdc || { echo "frame_last's budget not found"; exit 1; }
	$(call port_expect_fail,untimed,SDC_FILE=$(PORT_FAULTS_DIR)/constraints/uacr.sdc,frame_last is not timed)
	@echo "every port fault caught"

# picture of the routed layout by cell class, with the registers behind a clock gate apart
PYTHON_EXE ?= python3
PICTURE_LEFS := $(IHP_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(IHP_MACROS),$(IHP_REF)/sg13g2_sram/lef/$(macro).lef)

.PHONY: picture

picture: build/uacr/picture/uacr_cells.png build/uacr/picture/uacr_cells_small.png

build/uacr/picture/uacr_cells%png: $(PNR_DIR)/$(FINAL_STAGE).def scripts/layout_picture.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/layout_picture.py $< build/uacr/picture/uacr_cells.png --width 1600 --lef $(PICTURE_LEFS)
	$(PYTHON_EXE) scripts/layout_picture.py $< build/uacr/picture/uacr_cells_small.png --width 480 --lef $(PICTURE_LEFS)

# scan_en in the shift mode at the slow and fast corners, each corner in a session of its own: the worst setup and
# hold slack from each clock's budget to each clock's loads, and its buffer tree
SCAN_ENABLE_DIR := build/uacr/scan_enable

.PHONY: scan-enable-report

scan-enable-report: $(SCAN_ENABLE_DIR)/slow.tsv $(SCAN_ENABLE_DIR)/fast.tsv

$(SCAN_ENABLE_DIR)/%.tsv: $(PNR_DIR)/$(FINAL_STAGE).def flow/scan_enable_report.tcl flow/settings.tcl $(SDC_ALL)
	@mkdir -p $(@D)
	@$(FLOW_ENV) SCAN_ENABLE_CORNER=$* SCAN_ENABLE_STAGE=$(FINAL_STAGE) SCAN_ENABLE_TABLE=$@.partial \
	  $(call pnr_run,flow/scan_enable_report.tcl) > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }
	@mv -f $@.partial $@
	@grep -h '^scan enable:' $(@D)/$*.log

# insertion delay and skew of the core clock, and the macros' early clock
clock-report: $(PNR_DIR)/$(FINAL_STAGE).def
	python3 scripts/clock_report.py $(PNR_DIR)/$(FINAL_STAGE).log --stage $(FINAL_STAGE)

# spare groups, their reach from the registers, and the decap cells
SPARES_DIR := build/spares

spare-report: $(PNR_DIR)/$(FINAL_STAGE).def
	@mkdir -p $(SPARES_DIR)
	python3 scripts/spare_report.py $< $(PNR_DIR)/regions.tsv --table $(SPARES_DIR)/spares.tsv

# every level from a clean checkout to GDS and the views, the project's own checks, then the whole sign-off with
# the release bars
signoff: ci clock-report scan-enable-report gds views
	signoff run signoff/uacr.toml --release

# lock, bench, coverage and mutants on the RTL
function:
	signoff run signoff/uacr.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff/function

# every landing: the RTL checks, then the flow at full size as far as it goes, its netlist's equivalence, the
# routed layout's slack, router violations, placement legality, supply grid and unrouted nets (flow-gate), the
# constraints on the placed layout and the floorplan targets
ci: tools-present function regfile-bench ring-bench equiv-synth check-kits match xcheck match-faults flow-gate clock-report spare-report dac-registers check-floorplan early scan-sim equiv-placed scan-faults abstract-route lvs-netlist

# reference match, kit check and four-state check
include tools/match.mk

# placed netlist, scan shift simulation and equivalence with the scan stitched in
include tools/scan.mk

# unit benches
include tools/unit.mk

include handoff.mk
