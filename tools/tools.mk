# Command lines of the team's tools, included by the top Makefile

# synthesis: $(call run_synthesis,OUT_DIR,SDC,SOURCES)
run_synthesis = gatesyn --run-record $(1)/run.json tools/synth.tcl $(1) $(2) $(LANES) $(THREADS) $(3) > $(1)/synth.log 2>&1

# the router, one stage script of flow/: $(call run_stage,SCRIPT,LOG)
run_stage = laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1) > /dev/null

# the simulator: $(call run_simulation,FILE_LIST,TOP,SEED,PLUSARGS,LOG)
run_simulation = poppy sim -f $(1) --top $(2) --seed $(3) --threads $(THREADS) $(4) > $(5) 2>&1

# reference of the RTL for the equivalence check: $(call run_reference,FILE,SOURCES)
REFERENCE_LIBS = $(foreach view,fakeram_256x64 fakeram7_128x64 fakeram7_256x32 asap7sc7p5t_SEQ_LVT_SS_nldm_220123,\
  --lib /opt/orfs/flow/platforms/asap7/lib/NLDM/$(view).lib)
run_reference = gatesyn ref --top kazbek_ed -G LANES=$(LANES) $(REFERENCE_LIBS) -o $(1) --findings $(1).findings $(2) > $(1).log 2>&1

# the simulator's elaboration alone: $(call run_elaboration,FILES,LOG)
run_elaboration = poppy elab $(1) > $(2) 2>&1

# equivalence of the netlist with that reference, in a real folder that holds both under in/:
# $(call run_equivalence,FOLDER)
run_equivalence = cp tools/equiv.yaml $(1)/job.yaml && cd $(1) && eqcheck --config job.yaml > run.log 2>&1

TOOL_VERSIONS = gatesyn --version; laypnr --version; poppy --version; eqcheck --version

# the router on a script that reads a layout and writes files of its own: $(call run_layout_script,SCRIPT,LOG)
run_layout_script = laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1) > /dev/null

# the routed netlist against a reference without the outputs that the layout adds:
# $(call run_final_reference,FILE,SOURCES,PORTS) and $(call run_final_equivalence,FOLDER)
run_final_reference = gatesyn ref --top kazbek_ed -G LANES=$(LANES) $(REFERENCE_LIBS) $(addprefix --remove-port ,$(3)) \
  -o $(1) --findings $(1).findings $(2) > $(1).log 2>&1
run_final_equivalence = cp tools/equiv_final.yaml $(1)/job.yaml && cd $(1) && eqcheck --config job.yaml > run.log 2>&1

# register gating of one unit, proved unit by unit: the unit's RTL as a reference, the unit synthesized alone
# with its registers kept, and the reference named GOLDEN (in/GOLDEN.v) against that netlist in FOLDER
# $(call run_unit_reference,FILE,TOP,SOURCES), $(call run_unit_synthesis,FILE,STAGES,TOP,SOURCES),
# $(call run_unit_equivalence,FOLDER,TOP,GOLDEN,CLOCKS,CONTROL_RULE), CLOCKS separated by spaces
UNIT_LIBS = $(foreach view,asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  fakeram_256x64.lib fakeram7_128x64.lib fakeram7_256x32.lib,--lib /opt/orfs/flow/platforms/asap7/lib/NLDM/$(view))
run_unit_reference = gatesyn ref --top $(2) $(REFERENCE_LIBS) -o $(1) --findings $(1).findings $(3) > $(1).log 2>&1
run_unit_synthesis = gatesyn --top $(3) $(UNIT_LIBS) --period 678 --registers keep --same-polarity --stages $(2) \
  -o $(1) $(4) > $(1).log 2>&1
unit_clocks = $(subst ' ','$(unit_comma) ',$(foreach clock,$(1),'$(clock)'))
unit_comma := ,
run_unit_equivalence = sed -e 's/@TOP@/$(2)/g' -e 's/@GOLDEN@/$(3)/g' -e "s/@CLOCKS@/$(call unit_clocks,$(4))/" -e 's/@CONTROL@/$(5)/' \
  tools/equiv_gating.yaml > $(1)/job_$(3).yaml && cd $(1) && eqcheck --config job_$(3).yaml > run_$(3).log 2>&1
