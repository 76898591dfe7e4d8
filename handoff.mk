# package for chip integration, included by the top Makefile after the views, match and scan variables

HANDOFF_DIR    ?= build/handoff
HANDOFF_REPORT ?= build/signoff/uacr/report.json
HANDOFF_DEF    := $(PNR_DIR)/$(FINAL_STAGE).def

HANDOFF_VIEWS := $(TOP).gds $(TOP).lef $(TOP).v $(foreach model,$(VIEW_MODELS),$(model).lib) \
                 $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).spef) \
                 $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc)
HANDOFF_FILES := $(HANDOFF_VIEWS) $(TOP)_sky130.v dac_match.txt dac_match.tsv dac_pins.tsv scan_chains.tsv \
                 feed_points.toml spares.tsv

.PHONY: handoff

# The package is put together in HANDOFF_DIR.partial and renamed only when every step has passed, so a failed run
# never leaves a folder that looks complete.
handoff: views gds match synth-sky130 $(HANDOFF_DEF) doc/interface.rst signoff/feed_points.toml \
         scripts/pin_order.py scripts/compare_dac.py scripts/feed_points.py scripts/manifest.py \
         scripts/spare_report.py scripts/check_floorplan.py flow/settings.tcl
	@rm -rf $(HANDOFF_DIR) $(HANDOFF_DIR).partial
	@mkdir -p $(HANDOFF_DIR).partial
	@echo "handoff: $(HANDOFF_DIR)"

# views
	@for file in $(HANDOFF_VIEWS); do cp $(VIEWS_DIR)/$$file $(HANDOFF_DIR).partial/$$file || exit 1; done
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
	  --made-from spares.tsv=$(HANDOFF_DEF) \
	  --same $(TOP).v=$(MATCH_DIR)/ihp/$(TOP).v --same $(TOP)_sky130.v=$(MATCH_DIR)/sky130/$(TOP).v \
	  -o $(HANDOFF_DIR).partial/MANIFEST.tsv
	@mv $(HANDOFF_DIR).partial $(HANDOFF_DIR)
	@echo "handoff: $(words $(HANDOFF_FILES)) files and MANIFEST.tsv in $(HANDOFF_DIR)"
