# package for chip integration, included by the top Makefile after the views, match and scan variables

HANDOFF_DIR    ?= build/handoff
HANDOFF_REPORT ?= build/signoff/uacr/report.json
HANDOFF_DEF    := $(PNR_DIR)/$(FINAL_STAGE).def

# Each mode's timing models and constraints go in a folder of the mode, as copies of the flat views.
# $(call handoff_model,MODE,CORNER)
handoff_model  = $(1)/$(TOP)_$(1)_$(2).lib
HANDOFF_MODES  := $(foreach mode,$(VIEW_MODES),\
                  $(foreach corner,$(VIEW_CORNERS),$(call handoff_model,$(mode),$(corner))) $(mode)/$(TOP)_$(mode).sdc)
HANDOFF_VIEWS  := $(TOP).gds $(TOP).lef $(TOP).v $(TOP).cdl $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef)
HANDOFF_FILES  := $(HANDOFF_VIEWS) $(HANDOFF_MODES) $(TOP)_sky130.v dac_match.txt dac_match.tsv dac_pins.tsv \
                  scan_chains.tsv feed_points.toml spares.tsv

# LVS netlist of the routed layout: every cell that holds devices, with its supply pins
LVS_NETLIST  := $(VIEWS_DIR)/$(TOP).cdl
LVS_CELLS    := $(IHP_REF)/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl \
                $(foreach macro,$(IHP_MACROS),$(IHP_REF)/sg13g2_sram/cdl/$(macro).cdl)
LVS_LEFS     := $(filter-out %_tech.lef,$(LAYOUT_LEFS))
LVS_LEFT_OUT := sg13g2_fill_*

$(LVS_NETLIST): $(PNR_DIR)/$(FINAL_STAGE).def flow/write_lvs_netlist.tcl flow/settings.tcl
	@mkdir -p $(@D)
	@$(FLOW_ENV) LVS_STAGE=$(FINAL_STAGE) LVS_NETLIST=$@ $(call pnr_run,flow/write_lvs_netlist.tcl) \
	  > $(@D)/lvs_netlist.log 2>&1 || { tail -20 $(@D)/lvs_netlist.log; exit 1; }
	@grep -h '^lvs netlist:' $(@D)/lvs_netlist.log

# the netlist against the routed DEF, instance for instance and pin for pin, supplies included
.PHONY: lvs-netlist

lvs-netlist: $(LVS_NETLIST) $(PNR_DIR)/$(FINAL_STAGE).def scripts/check_lvs_netlist.py
	@python3 scripts/check_lvs_netlist.py $(PNR_DIR)/$(FINAL_STAGE).def $(LVS_NETLIST) --top $(TOP) \
	  --cells $(LVS_CELLS) --lef $(LVS_LEFS) --leave-out '$(LVS_LEFT_OUT)'

.PHONY: handoff

# The package is put together in HANDOFF_DIR.partial and renamed only when every step has passed, so a failed run
# never leaves a folder that looks complete.
handoff: views lvs-netlist gds match synth-sky130 $(HANDOFF_DEF) doc/interface.rst signoff/feed_points.toml \
         scripts/pin_order.py scripts/compare_dac.py scripts/feed_points.py scripts/manifest.py \
         scripts/spare_report.py scripts/check_floorplan.py flow/settings.tcl
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_DIR).partial
	@mkdir -p $(HANDOFF_DIR).partial
	@echo "handoff: $(HANDOFF_DIR)"

# views
	@for file in $(HANDOFF_VIEWS); do cp $(VIEWS_DIR)/$$file $(HANDOFF_DIR).partial/$$file || exit 1; done
	@mkdir -p $(addprefix $(HANDOFF_DIR).partial/,$(VIEW_MODES))
	@$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  cp $(VIEWS_DIR)/$(call view_model,$(mode),$(corner)).lib \
	  $(HANDOFF_DIR).partial/$(call handoff_model,$(mode),$(corner)) && ) \
	  cp $(VIEWS_DIR)/$(TOP)_$(mode).sdc $(HANDOFF_DIR).partial/$(mode)/$(TOP)_$(mode).sdc && ) true
	@cp $(SKY130_NETLIST) $(HANDOFF_DIR).partial/$(TOP)_sky130.v
	@cp $(PNR_DIR)/scan_chains.tsv $(HANDOFF_DIR).partial/scan_chains.tsv

# reference match, set by set
	@python3 scripts/compare_dac.py $(MATCH_DIR)/sky130/$(MATCH_TEST).log $(MATCH_DIR)/ihp/$(MATCH_TEST).log \
	  --table $(HANDOFF_DIR).partial/dac_match.tsv > $(HANDOFF_DIR).partial/dac_match.txt \
	  || { cat $(HANDOFF_DIR).partial/dac_match.txt; exit 1; }
	@cat $(HANDOFF_DIR).partial/dac_match.txt

# dac pins, against the chapter Interface
	@python3 scripts/pin_order.py $(HANDOFF_DEF) doc/interface.rst -o $(HANDOFF_DIR).partial/dac_pins.tsv

# feed points, which must still be those of the routed grid
	@python3 scripts/feed_points.py $(HANDOFF_DEF) $(HANDOFF_DIR).partial/feed_points.grid > /dev/null
	@cmp -s $(HANDOFF_DIR).partial/feed_points.grid signoff/feed_points.toml \
	  || { echo "handoff: signoff/feed_points.toml differs from the feed points of $(HANDOFF_DEF)"; exit 1; }
	@rm -f $(HANDOFF_DIR).partial/feed_points.grid
	@cp signoff/feed_points.toml $(HANDOFF_DIR).partial/feed_points.toml

# spare cells, from the regions that the clock tree stage wrote
	@python3 scripts/spare_report.py $(HANDOFF_DEF) $(PNR_DIR)/regions.tsv --table $(HANDOFF_DIR).partial/spares.tsv \
	  > $(HANDOFF_DIR).partial/spares.txt || { cat $(HANDOFF_DIR).partial/spares.txt; exit 1; }
	@tail -1 $(HANDOFF_DIR).partial/spares.txt
	@rm -f $(HANDOFF_DIR).partial/spares.txt

# manifest and the sign-off that the files come from
	@python3 scripts/manifest.py $(HANDOFF_DIR).partial --files $(HANDOFF_FILES) --report $(HANDOFF_REPORT) \
	  --signed $(TOP).gds=$(FINAL_DIR)/$(TOP).gds \
	  --made-from dac_pins.tsv=$(HANDOFF_DEF) --made-from feed_points.toml=$(HANDOFF_DEF) \
	  --made-from spares.tsv=$(HANDOFF_DEF) --made-from $(TOP).cdl=$(HANDOFF_DEF) --same $(TOP).cdl=$(LVS_NETLIST) \
	  $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  --same $(call handoff_model,$(mode),$(corner))=$(VIEWS_DIR)/$(call view_model,$(mode),$(corner)).lib)) \
	  --same $(TOP).v=$(MATCH_DIR)/ihp/$(TOP).v --same $(TOP)_sky130.v=$(MATCH_DIR)/sky130/$(TOP).v \
	  -o $(HANDOFF_DIR).partial/MANIFEST.tsv
	@mv $(HANDOFF_DIR).partial $(HANDOFF_DIR)
	@echo "handoff: $(words $(HANDOFF_FILES)) files and MANIFEST.tsv in $(HANDOFF_DIR)"
