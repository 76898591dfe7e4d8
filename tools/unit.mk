# unit benches of single RTL modules, included by the top Makefile after its source lists

UNIT_DIR     := build/unit
UNIT_THREADS ?= 1
REGFILE_RTL  := rtl/uacr_regfile.sv
IHP_LAYER    := $(filter rtl/tech/ihp/%,$(RTL_IHP))
# the clock gate wrapper instantiates the kit's gate cell, which the simulator takes from the kit's model
IHP_MODELS   := $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_stdcell.v $(IHP_REF)/sg13g2_stdcell/verilog/sg13g2_udp.v

unit_sim = $(SIM) sim --threads $(UNIT_THREADS) --build-threads $(UNIT_THREADS) --timescale 1ns/1ps

.PHONY: regfile-bench

# W1C writes against same-cycle events, the underrun counter's saturation, and registers that share a clock gate
regfile-bench: $(UNIT_DIR)/regfile.log

$(UNIT_DIR)/regfile.log: tests/regfile_tb.sv $(REGFILE_RTL) $(IHP_LAYER) $(IHP_MODELS)
	@echo "unit bench: $(REGFILE_RTL)"
	@mkdir -p $(@D)
	$(call timed_sim,$@,$(unit_sim) --top uacr_regfile_tb tests/regfile_tb.sv $(REGFILE_RTL) $(IHP_LAYER) $(IHP_MODELS),REGFILE PASS)
