# unit benches of single RTL modules, included by the top Makefile after its source lists

UNIT_DIR     := build/unit
UNIT_THREADS ?= 1
REGFILE_RTL  := rtl/uacr_regfile.sv
RING_RTL     := rtl/uacr_ring_node.sv rtl/tech/ihp/uacr_reset_sync.sv rtl/tech/ihp/uacr_sync.sv
IHP_LAYER    := $(filter rtl/tech/ihp/%,$(RTL_IHP))
# the clock gate wrapper instantiates the kit's gate cell, which the simulator takes from the kit's model
IHP_MODELS   := $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v

unit_sim = $(SIM) sim --threads $(UNIT_THREADS) --build-threads $(UNIT_THREADS) --timescale 1ns/1ps

.PHONY: regfile-bench ring-bench

# W1C writes against same-cycle events, the underrun counter's saturation, and registers that share a clock gate
regfile-bench: $(UNIT_DIR)/regfile.log

$(UNIT_DIR)/regfile.log: tests/regfile_tb.sv $(REGFILE_RTL) $(IHP_LAYER) $(IHP_MODELS)
	@echo "unit bench: $(REGFILE_RTL)"
	@mkdir -p $(@D)
	$(call timed_sim,$@,$(unit_sim) --top uacr_regfile_tb tests/regfile_tb.sv $(REGFILE_RTL) $(IHP_LAYER) $(IHP_MODELS),REGFILE PASS)

# forwarding, responses, the pending rule and the ring reset, predicted byte for byte
ring-bench: $(UNIT_DIR)/ring.log

$(UNIT_DIR)/ring.log: tests/ring_stimulus.sv tests/ring_tb.sv $(RING_RTL)
	@echo "unit bench: $(firstword $(RING_RTL))"
	@mkdir -p $(@D)
	$(call timed_sim,$@,$(unit_sim) --top uacr_ring_tb tests/ring_stimulus.sv tests/ring_tb.sv $(RING_RTL),RING PASS)
