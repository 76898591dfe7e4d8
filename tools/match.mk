# gate-level match of the two kits, kit check and four-state check, included by the top Makefile after its
# kit and netlist variables

MATCH_DIR         := build/match
MATCH_THREADS     ?= 4
MATCH_TEST        := workload
MATCH_IHP_NETLIST ?= build/scan/netlist/$(TOP).v
XCHECK_PERIODS    ?= 100

# functional cell and memory models
IHP_SIM_MODELS := $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                  $(foreach macro,$(IHP_MACROS),$(IHP_REF)/sg13g2_sram/verilog/$(macro).v) \
                  $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(IHP_REF)/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
SKY130_SIM_MODELS := $(foreach macro,$(SKY130_MACROS),$(SKY130_REF)/sky130_sram_macros/verilog/$(macro).v) \
                     $(SKY130_REF)/sky130_fd_sc_hd/verilog/primitives.v \
                     $(SKY130_REF)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v

# four states, no timing; registers and memories start unknown
gate_sim = $(SIM) sim --threads $(MATCH_THREADS) -nospecify --timescale 1ns/1ps

# $(call timed_sim,LOG,COMMAND,VERDICT): run, append the wall time, keep the log only with exit 0 and the verdict
define timed_sim
	@start=$$(date +%s%N); $(2) > $(1).run 2>&1; status=$$?; \
	  echo "simulation wall time: $$(( ($$(date +%s%N) - start) / 1000000 )) ms, exit $$status" >> $(1).run; \
	  if [ $$status -ne 0 ] || ! grep -qx '$(3)' $(1).run; then \
	    grep -v '^DAC ' $(1).run | tail -25; echo "failed: $(1).run"; exit 1; fi
	@mv -f $(1).run $(1)
	@grep -h -e '^checked:' -e '^$(3)' -e '^simulation wall time' $(1)
endef

.PHONY: match match-ihp match-sky130 check-kits xcheck match-faults

# reference match on the sustained workload
match: $(MATCH_DIR)/match.txt

match-ihp: $(MATCH_DIR)/ihp/$(MATCH_TEST).log

match-sky130: $(MATCH_DIR)/sky130/$(MATCH_TEST).log

$(MATCH_DIR)/ihp/$(MATCH_TEST).log: $(MATCH_IHP_NETLIST) $(IHP_SIM_MODELS) tb/uacr_tb.sv \
                                    $(wildcard tests/cases/$(MATCH_TEST)/*.hex)
	@echo "gate-level simulation: IHP SG13G2 netlist $(MATCH_IHP_NETLIST)"
	@mkdir -p $(@D)
	@cp $(MATCH_IHP_NETLIST) $(@D)/uacr.v
	$(call timed_sim,$@,$(gate_sim) -DFUNCTIONAL --top uacr_tb tb/uacr_tb.sv $(@D)/uacr.v $(IHP_SIM_MODELS) \
	  +test=$(MATCH_TEST) +dac_log,BENCH PASS)

# The sky130 memory model prints every access unless its VERBOSE parameter is 0, which only silences those
# messages. The defparams are written from the netlist's own instance names.
$(MATCH_DIR)/sky130/$(MATCH_TEST).log: $(SKY130_NETLIST) $(SKY130_SIM_MODELS) tb/uacr_tb.sv \
                                       $(wildcard tests/cases/$(MATCH_TEST)/*.hex)
	@echo "gate-level simulation: sky130 netlist $(SKY130_NETLIST)"
	@mkdir -p $(@D)
	@cp $(SKY130_NETLIST) $(@D)/uacr.v
	@{ echo 'module quiet_memories;'; \
	   awk '$$1 ~ /^sky130_sram_/ { print "  defparam uacr_tb.dut." $$2 (substr($$2, 1, 1) == "\\" ? " " : "") ".VERBOSE = 0;" }' \
	     $(@D)/uacr.v; \
	   echo 'endmodule'; } > $(@D)/quiet_memories.sv
	@grep -c defparam $(@D)/quiet_memories.sv | sed 's/$$/ memories quieted/'
	$(call timed_sim,$@,$(gate_sim) -DFUNCTIONAL -DUNIT_DELAY= --top uacr_tb --top quiet_memories tb/uacr_tb.sv \
	  $(@D)/uacr.v $(@D)/quiet_memories.sv $(SKY130_SIM_MODELS) +test=$(MATCH_TEST) +dac_log,BENCH PASS)

$(MATCH_DIR)/match.txt: $(MATCH_DIR)/sky130/$(MATCH_TEST).log $(MATCH_DIR)/ihp/$(MATCH_TEST).log scripts/compare_dac.py
	@python3 scripts/compare_dac.py $(MATCH_DIR)/sky130/$(MATCH_TEST).log $(MATCH_DIR)/ihp/$(MATCH_TEST).log > $@.run; \
	  status=$$?; cat $@.run; [ $$status -eq 0 ] && mv -f $@.run $@

# kit cells only in their own technology layer and netlist
check-kits: $(NETLIST) $(MATCH_IHP_NETLIST) $(SKY130_NETLIST)
	@python3 scripts/check_kits.py rtl $(shell find rtl -name '*.sv' -o -name '*.svh' -o -name '*.v' | sort)
	@python3 scripts/check_kits.py netlist --kit ihp $(sort $(NETLIST) $(MATCH_IHP_NETLIST))
	@python3 scripts/check_kits.py netlist --kit sky130 $(SKY130_NETLIST)

# control outputs known after the reset, from an unknown start
xcheck: $(MATCH_DIR)/xcheck/xcheck.log

$(MATCH_DIR)/xcheck/xcheck.log: $(MATCH_IHP_NETLIST) $(IHP_SIM_MODELS) tests/xcheck_tb.sv
	@echo "four-state check: IHP SG13G2 netlist $(MATCH_IHP_NETLIST)"
	@mkdir -p $(@D)
	@cp $(MATCH_IHP_NETLIST) $(@D)/uacr.v
	$(call timed_sim,$@,$(gate_sim) -DFUNCTIONAL --top uacr_xcheck_tb tests/xcheck_tb.sv $(@D)/uacr.v $(IHP_SIM_MODELS) \
	  +periods=$(XCHECK_PERIODS),XCHECK PASS)

# Each check must fail on a copy with one fault. A fault that passes its check fails this target.
FAULT_DIR := $(MATCH_DIR)/faults

# $(call expect_fail,NAME,COMMAND)
define expect_fail
	@if $(2) > $(FAULT_DIR)/$(1).log 2>&1; then echo "NOT CAUGHT: $(1)"; tail -5 $(FAULT_DIR)/$(1).log; exit 1; fi; \
	  echo "caught: $(1)"; grep -m 2 -e '^ERROR' $(FAULT_DIR)/$(1).log
endef

match-faults: $(MATCH_DIR)/match.txt $(NETLIST) $(SKY130_NETLIST)
	@rm -rf $(FAULT_DIR) && mkdir -p $(FAULT_DIR)/rtl $(FAULT_DIR)/ihp_layer
	@python3 scripts/make_faults.py netlist-cell $(SKY130_NETLIST) $(FAULT_DIR)/sky130_with_ihp_cell.v \
	  --cell sky130_fd_sc_hd__nand2_1 --to sg13g2_nand2_1
	$(call expect_fail,kits_sky130_netlist,python3 scripts/check_kits.py netlist --kit sky130 $(FAULT_DIR)/sky130_with_ihp_cell.v)
	@python3 scripts/make_faults.py rtl-cell rtl/uacr_writer.sv $(FAULT_DIR)/rtl/uacr_writer.sv --cell sg13g2_buf_1
	$(call expect_fail,kits_common_rtl,python3 scripts/check_kits.py rtl $(FAULT_DIR)/rtl/uacr_writer.sv)
	@cp rtl/tech/ihp/*.sv $(FAULT_DIR)/ihp_layer/
	@python3 scripts/make_faults.py rtl-cell rtl/tech/ihp/uacr_clock_gate.sv $(FAULT_DIR)/ihp_layer/uacr_clock_gate.sv \
	  --cell sky130_fd_sc_hd__dlclkp_1
	$(call expect_fail,kits_ihp_layer,python3 scripts/check_kits.py rtl --layer ihp=$(FAULT_DIR)/ihp_layer \
	  $(FAULT_DIR)/ihp_layer/*.sv)
	@python3 scripts/make_faults.py dac-log $(MATCH_DIR)/sky130/$(MATCH_TEST).log $(FAULT_DIR)/bit.log --set 123 --bit 77
	$(call expect_fail,dac_bit,python3 scripts/compare_dac.py $(FAULT_DIR)/bit.log $(MATCH_DIR)/ihp/$(MATCH_TEST).log)
	@python3 scripts/make_faults.py dac-log $(MATCH_DIR)/sky130/$(MATCH_TEST).log $(FAULT_DIR)/unknown.log --set 150 \
	  --bit 9 --unknown
	$(call expect_fail,dac_unknown,python3 scripts/compare_dac.py $(FAULT_DIR)/unknown.log $(MATCH_DIR)/ihp/$(MATCH_TEST).log)
	@python3 scripts/make_faults.py dac-log $(MATCH_DIR)/sky130/$(MATCH_TEST).log $(FAULT_DIR)/drop.log --set 200 --drop
	$(call expect_fail,dac_missing_set,python3 scripts/compare_dac.py $(FAULT_DIR)/drop.log $(MATCH_DIR)/ihp/$(MATCH_TEST).log)
	@python3 scripts/make_faults.py netlist-unknown $(NETLIST) $(FAULT_DIR)/ihp_tx_ready_unknown.v --port tx_ready
	$(call expect_fail,xcheck_tx_ready,$(gate_sim) -DFUNCTIONAL --top uacr_xcheck_tb tests/xcheck_tb.sv \
	  $(FAULT_DIR)/ihp_tx_ready_unknown.v $(IHP_SIM_MODELS) +periods=$(XCHECK_PERIODS))
	@python3 scripts/make_faults.py netlist-unknown $(NETLIST) $(FAULT_DIR)/ihp_dac_unknown.v --port 'dac_data[77]'
	$(call expect_fail,xcheck_dac_data,$(gate_sim) -DFUNCTIONAL --top uacr_xcheck_tb tests/xcheck_tb.sv \
	  $(FAULT_DIR)/ihp_dac_unknown.v $(IHP_SIM_MODELS) +periods=$(XCHECK_PERIODS))
	@echo "every fault caught"
