SYNTH   := gatesyn
PNR     := laypnr
SIM     := poppy
EQCHECK := eqcheck

SYNTH_VERSION   := $(shell $(SYNTH) --version 2>/dev/null)
PNR_VERSION     := $(shell $(PNR) -version 2>/dev/null)
EQUIV_VERSION := $(shell $(EQCHECK) --version 2>/dev/null)

# synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_EFFORT ?= medium

# Delay cells are left to hold repair and scan flops to the layout's scan swap. The rest are three-state,
# physical-only or reserved cells.
IHP_DONT_USE := sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dlygate4sd* sg13g2_sdf* \
                sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
SKY130_DONT_USE := sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dlygate* \
                   sky130_fd_sc_hd__clkdly* sky130_fd_sc_hd__sdf* sky130_fd_sc_hd__sedf* sky130_fd_sc_hd__ebufn_* \
                   sky130_fd_sc_hd__einv* sky130_fd_sc_hd__diode_* sky130_fd_sc_hd__decap_* \
                   sky130_fd_sc_hd__macro_sparecell

# $(call synth_run,OUT,LIBS,LEFS,FILES,SDC,DONT_USE,PORT_DRIVER)
synth_env = SYNTH_TOP='$(TOP)' SYNTH_OUT='$(1)' SYNTH_THREADS='$(THREADS)' SYNTH_LIBS='$(2)' SYNTH_LEFS='$(3)' \
            SYNTH_FILES='$(4)' SYNTH_INCLUDES='$(RTL_INCLUDES)' SYNTH_DEFINES='$(RTL_DEFINES)' SYNTH_SDC='$(5)' \
            SYNTH_DONT_USE='$(6)' SYNTH_PORT_DRIVER='$(7)' SYNTH_RESETS='$(RESETS)' SYNTH_EFFORT='$(SYNTH_EFFORT)'
synth_run = $(synth_env) $(SYNTH) --run-record $(1)/run.json $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
            || { tail -40 $(1)/synth.log; exit 1; }

# equivalence with the RTL
# The checker refuses paths through symbolic links and inputs in its working folder, so the job runs in the real
# folder behind build/ with its inputs one folder below. Only exit 0 is a pass.
EQUIV_JOB  := tools/eqcheck_netlist.yaml
EQUIV_WALL ?= 3000

# $(call eq_reference,OUT,LIBS,FILES)
eq_reference = $(SYNTH) ref --top $(TOP) $(foreach lib,$(2),--lib $(lib)) $(addprefix -I,$(RTL_INCLUDES)) \
               $(addprefix -D,$(RTL_DEFINES)) --findings $(1)/ref.findings --threads $(THREADS) -o $(1)/ref.v $(3) \
               > $(1)/ref.log 2>&1 || { tail -40 $(1)/ref.log; exit 1; }

# $(call eq_run,FOLDER): FOLDER holds the job, its inputs lie in FOLDER/in
comma := ,
eq_libs = $(subst " ","$(comma) ",$(strip $(patsubst %,"%",$(EQ_LIBS))))
eq_run = cd $(1) && sed -e 's/@TOP@/$(TOP)/g' -e 's/@THREADS@/$(THREADS)/g' -e 's/@WALL@/$(EQUIV_WALL)/g' \
         -e 's|@LIBS@|$(eq_libs)|g' $(abspath $(EQUIV_JOB)) > job.yaml && \
         $(EQCHECK) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -20 eqcheck.log; exit $$status

# layout: each flow script runs in one session
pnr_run = $(PNR) -threads $(THREADS) -exit $(1)

# every tool that the build runs must be installed
.PHONY: tools-present
tools-present:
	@for tool in $(SYNTH) $(PNR) $(SIM) $(EQCHECK); do \
	  command -v $$tool > /dev/null 2>&1 || { echo "missing tool: $$tool"; exit 1; }; \
	done
