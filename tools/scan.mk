# netlist of the placed layout, scan shift simulation and equivalence with the scan stitched in, included by the
# top Makefile after match.mk

SCAN_DIR       := build/scan
SCAN_THREADS   ?= 4
PLACED_STAGE   ?= 5_3_eco
PLACED_NETLIST := $(SCAN_DIR)/netlist/$(TOP).v
SCAN_CHAINS    := $(SCAN_DIR)/netlist/scan_chains.tsv
SCAN_CLOCKS    := clk ring_clk
PLACED_HINTS   ?= $(SYNTH_DIR)/stages
PLACED_EQ_DIR  := $(SCAN_DIR)/eq
PLACED_EQ_JOB  := tools/eqcheck_placed.yaml
SCAN_FAULT_DIR := $(SCAN_DIR)/faults

.PHONY: netlist-placed scan-sim equiv-placed scan-faults

# netlist and chain order of the same layout
netlist-placed: $(PLACED_NETLIST)

$(PLACED_NETLIST): $(PNR_DIR)/$(PLACED_STAGE).def flow/write_netlist.tcl flow/settings.tcl
	@echo "netlist: $(PNR_DIR)/$(PLACED_STAGE).odb"
	@mkdir -p $(@D)
	@$(FLOW_ENV) NETLIST_STAGE=$(PLACED_STAGE) NETLIST_FILE=$@.new $(call pnr_run,flow/write_netlist.tcl) \
	  > $(@D)/write.log 2>&1 || { tail -20 $(@D)/write.log; exit 1; }
	@cp $(PNR_DIR)/scan_chains.tsv $(SCAN_CHAINS)
	@mv -f $@.new $@

# shift through every chain, then scan_en low in test and functional mode
scan_sim = $(SIM) sim --threads $(SCAN_THREADS) -nospecify --timescale 1ns/1ps -DFUNCTIONAL --top uacr_scan_tb

scan-sim: $(SCAN_DIR)/sim/scan.log

$(SCAN_DIR)/sim/scan_chains.svh: $(PLACED_NETLIST) scripts/scan_chains.py
	@mkdir -p $(@D)
	@python3 scripts/scan_chains.py header $(SCAN_CHAINS) $(PLACED_NETLIST) -o $@ --clocks $(SCAN_CLOCKS)

$(SCAN_DIR)/sim/scan.log: $(SCAN_DIR)/sim/scan_chains.svh tests/scan_tb.sv $(IHP_SIM_MODELS)
	@echo "scan shift simulation: $(PLACED_NETLIST)"
	$(call timed_sim,$@,$(scan_sim) +incdir+$(@D) tests/scan_tb.sv $(PLACED_NETLIST) $(IHP_SIM_MODELS),SCAN PASS)

# Equivalence in functional mode. The scan outputs are no port of the RTL's reference nor of the netlist's copy,
# and scan_en and test_mode are held low by the job.
equiv-placed: $(PLACED_EQ_DIR)/pass

# $(call placed_reference,OUT)
placed_reference = $(SYNTH) ref --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) $(addprefix -I,$(RTL_INCLUDES)) \
                   $(addprefix -D,$(RTL_DEFINES)) --remove-port scan_out --findings $(1)/ref.findings \
                   --threads $(THREADS) -o $(1)/ref.v $(RTL_IHP) > $(1)/ref.log 2>&1 || { tail -40 $(1)/ref.log; exit 1; }

# $(call placed_eq_run,FOLDER): FOLDER holds the job, its inputs lie in FOLDER/in
placed_eq_run = cd $(1) && sed -e 's/@TOP@/$(TOP)/g' -e 's/@THREADS@/$(THREADS)/g' -e 's/@WALL@/$(EQUIV_WALL)/g' \
                -e 's|@LIBS@|$(eq_libs)|g' $(abspath $(PLACED_EQ_JOB)) > job.yaml && start=$$(date +%s) && \
                { $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -20 eqcheck.log; \
                  echo "equivalence wall time: $$(( $$(date +%s) - start )) s, exit $$status"; exit $$status; }

$(PLACED_EQ_DIR)/inputs.sha256: $(PLACED_NETLIST) $(RTL_IHP) $(PLACED_EQ_JOB) scripts/scan_chains.py FORCE
	$(call content_stamp,$(SYNTH_VERSION) $(EQUIV_VERSION) $(EQ_LIBS) $(EQUIV_WALL) $(RTL_DEFINES) $(PLACED_HINTS))

$(PLACED_EQ_DIR)/pass: $(PLACED_EQ_DIR)/inputs.sha256
	@rm -f $@
	@echo "equivalence: $(PLACED_NETLIST) in $(PLACED_EQ_DIR)"
	@rm -rf $(PLACED_EQ_DIR)/in && mkdir -p $(PLACED_EQ_DIR)/in
	@$(call placed_reference,$(PLACED_EQ_DIR)/in)
	@python3 scripts/scan_chains.py drop-port $(PLACED_NETLIST) $(PLACED_EQ_DIR)/in/$(TOP).v --port scan_out
	@cp -r $(PLACED_HINTS) $(PLACED_EQ_DIR)/in/stages
	@$(call placed_eq_run,$$(realpath $(PLACED_EQ_DIR)))
	@touch $@

# Each fault must fail its check with the check's own verdict, so that a copy that does not compile or a check
# that runs out of time is not taken for a catch.
# $(call scan_expect_fail,NAME,VERDICT,COMMAND)
define scan_expect_fail
	@if ( $(3) ) > $(SCAN_FAULT_DIR)/$(1).log 2>&1; then echo "NOT CAUGHT: $(1)"; tail -5 $(SCAN_FAULT_DIR)/$(1).log; exit 1; fi; \
	  if ! grep -q -e '$(2)' $(SCAN_FAULT_DIR)/$(1).log; then echo "NOT JUDGED: $(1)"; tail -5 $(SCAN_FAULT_DIR)/$(1).log; exit 1; fi; \
	  echo "caught: $(1)"; grep -m 2 -e '^ERROR' -e 'Verdict' $(SCAN_FAULT_DIR)/$(1).log
endef

scan_fault_sim = $(scan_sim) +incdir+$(SCAN_DIR)/sim tests/scan_tb.sv $(1) $(IHP_SIM_MODELS)

scan-faults: $(SCAN_DIR)/sim/scan.log $(PLACED_EQ_DIR)/pass
	@rm -rf $(SCAN_FAULT_DIR) && mkdir -p $(SCAN_FAULT_DIR)/length $(SCAN_FAULT_DIR)/eq/in
	@python3 scripts/scan_chains.py swap-scan-inputs $(SCAN_CHAINS) $(PLACED_NETLIST) $(SCAN_FAULT_DIR)/swapped.v \
	  --chain 3 --positions 700 701
	$(call scan_expect_fail,scan_swapped,^SCAN FAIL,$(call scan_fault_sim,$(SCAN_FAULT_DIR)/swapped.v))
	@python3 scripts/scan_chains.py move-flop $(SCAN_CHAINS) $(SCAN_FAULT_DIR)/length/scan_chains.tsv \
	  --chain 5 --position 10 --to 6
	@python3 scripts/scan_chains.py header $(SCAN_FAULT_DIR)/length/scan_chains.tsv $(PLACED_NETLIST) \
	  -o $(SCAN_FAULT_DIR)/length/scan_chains.svh --clocks $(SCAN_CLOCKS) > /dev/null
	$(call scan_expect_fail,scan_length,^SCAN FAIL,$(scan_sim) +incdir+$(SCAN_FAULT_DIR)/length tests/scan_tb.sv \
	  $(PLACED_NETLIST) $(IHP_SIM_MODELS))
	@python3 scripts/scan_chains.py reconnect $(SCAN_CHAINS) $(PLACED_NETLIST) $(SCAN_FAULT_DIR)/ring_flop_on_clk.v \
	  --chain 8 --position 50 --pin CLK --net clk
	$(call scan_expect_fail,scan_ring_flop_on_clk,^SCAN FAIL,$(call scan_fault_sim,$(SCAN_FAULT_DIR)/ring_flop_on_clk.v))
	@python3 scripts/scan_chains.py reconnect $(SCAN_CHAINS) $(PLACED_NETLIST) $(SCAN_FAULT_DIR)/clk_flop_on_ring.v \
	  --chain 2 --position 100 --pin CLK --net ring_clk
	$(call scan_expect_fail,scan_clk_flop_on_ring,^SCAN FAIL,$(call scan_fault_sim,$(SCAN_FAULT_DIR)/clk_flop_on_ring.v))
	@python3 scripts/scan_chains.py ungate $(PLACED_NETLIST) $(SCAN_FAULT_DIR)/ungated.v --chain 4 --pin B
	$(call scan_expect_fail,scan_out_ungated,^SCAN FAIL,$(call scan_fault_sim,$(SCAN_FAULT_DIR)/ungated.v))
	@cp $(PLACED_EQ_DIR)/in/ref.v $(PLACED_EQ_DIR)/in/ref.v.boxes $(SCAN_FAULT_DIR)/eq/in/
	@cp -r $(PLACED_EQ_DIR)/in/stages $(SCAN_FAULT_DIR)/eq/in/stages
	@# tx_ready drives a port, so its scan enable held high shows there at once and the proof decides it; a flop
	@# taken by chain position moves with every layout, and one deep in the lanes left the proof undecided
	@python3 scripts/scan_chains.py reconnect $(SCAN_CHAINS) $(PLACED_EQ_DIR)/in/$(TOP).v $(SCAN_FAULT_DIR)/eq/in/$(TOP).v \
	  --instance 'u_writer.tx_ready$$_DFF_PP0_' --pin SCE --net "1'b1"
	$(call scan_expect_fail,equiv_scan_enable_stuck,NOT-EQUIVALENT (exit 1),$(call placed_eq_run,$$(realpath $(SCAN_FAULT_DIR)/eq)))
	@echo "every scan fault caught"
