# Kazbek-ED build: synthesis, layout stages, testbench and sign-off
#
# A step is redone when the content of its inputs changes, not their dates: each step has a stamp under
# build/stamps that holds the sha256 of its inputs and is rewritten only when that sum moves.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

LANES ?= 8
THREADS ?= 4
SEED ?= 1
# targets of the project's own checks: SLVT share (%), flops a chain, clock skew, insertion and the spread of
# the lanes' PHY registers (ps)
SLVT_LIMIT := 32
SCAN_CHAIN_LIMIT := 2000
CLOCK_SKEW_LIMIT := 30
CLOCK_INSERTION_LIMIT := 400
CLOCK_LANE_LIMIT := 10
# slew at the SRAM clock pins, behind their clock gates, at TT (ps): the sign-off bar on every clock pin in ASAP7
CLOCK_MACRO_SLEW_LIMIT := 60
TARGET_LIMITS = CHECK_SLVT_LIMIT=$(SLVT_LIMIT) CHECK_CHAIN_LIMIT=$(SCAN_CHAIN_LIMIT) CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) \
  CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) CLOCK_LANE_LIMIT=$(CLOCK_LANE_LIMIT) \
  CLOCK_MACRO_SLEW_LIMIT=$(CLOCK_MACRO_SLEW_LIMIT)

# Speed grade: 106 is the released one (clk_main 677.6 ps, 106.25 Gb/s lanes), 112 the 112 Gb/s one (642.8 ps).
# Both build the same RTL; each has its own design file, constraints, limits, sign-off configurations and build
# folder, and the 112 Gb/s grade has flow settings of its own (flow/g112). make signoff judges both.
GRADE ?= 106
ifeq ($(GRADE),106)
BUILD := build
DESIGN ?= design.json
CONFIG ?= signoff/kazbek_ed.toml
ECO_CONFIG := signoff/kazbek_ed_eco.toml
LIMITS := signoff/kazbek_ed.limits.toml
SDC_DIR := constraints
GRADE_FILES :=
else ifeq ($(GRADE),112)
BUILD := build/g112
DESIGN ?= design_112g.json
CONFIG ?= signoff/kazbek_ed_112g.toml
ECO_CONFIG := signoff/kazbek_ed_112g_eco.toml
LIMITS := signoff/kazbek_ed_112g.limits.toml
SDC_DIR := constraints/g112
GRADE_FILES := $(wildcard flow/g112/*.tcl)
else
$(error GRADE is 106 or 112, not $(GRADE))
endif
# the layout scripts read the grade's constraints and settings from these
export FLOW_CONSTRAINTS := $(SDC_DIR)
export FLOW_GRADE := $(filter flow/g112/settings.tcl,$(GRADE_FILES))
CONFIG_NAME := $(basename $(notdir $(CONFIG)))

STAMPS := $(BUILD)/stamps
SYNTH_DIR := $(BUILD)/synth
FLOW_DIR := $(BUILD)/flow
BENCH_DIR := $(BUILD)/bench

include tools/tools.mk

# design.json: one key path gives a list of words
design_words = $(shell python3 -c 'import json, sys; value = json.load(open(sys.argv[1])); \
  [value := value[int(key) if isinstance(value, list) else key] for key in sys.argv[2:]]; \
  print(" ".join(value or []) if isinstance(value, list) else value)' $(DESIGN) $(1))

ifeq ($(wildcard $(DESIGN)),)
$(warning $(DESIGN) is missing, so the design has no files)
design_words =
endif

RTL_FILES := $(call design_words,files)
SYNTH_SOURCES := $(filter-out rtl/macros/%,$(RTL_FILES))
BENCH_FILES := $(call design_words,bench files)
BENCH_TOP := $(call design_words,bench top)
BENCH_INCLUDES := $(call design_words,inc) $(call design_words,bench inc)
BENCH_TIMESCALE := $(call design_words,bench timescale)
BENCH_PERIOD := $(call design_words,clocks 0 period_ns)
MODEL := $(call design_words,model)
CONSTRAINTS := $(sort $(wildcard $(SDC_DIR)/*.sdc) constraints/kazbek_ed.sdc)

# stamp: write the sum of the files and words given to $@, only when it differs
define stamp
@mkdir -p $(@D)
@{ echo '$(2)'; sha256sum $(1); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: signoff-grade handoff-grade handoff-grade-fail
.PHONY: all synth equiv floorplan pdn scan_swap place cts route finish gds picture clock-report bench model \
  signoff-early signoff-function signoff-timing signoff-layout check-floorplan signoff ci clean versions FORCE

all: gds

# synthesis
SYNTH_NETLIST := $(SYNTH_DIR)/kazbek_ed.v

$(STAMPS)/synth.sha: FORCE
	$(call stamp,$(SYNTH_SOURCES) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk,LANES=$(LANES) THREADS=$(THREADS))

$(SYNTH_NETLIST): $(STAMPS)/synth.sha
	@mkdir -p $(SYNTH_DIR)
	@echo "synthesis of $(words $(SYNTH_SOURCES)) files, log in $(SYNTH_DIR)/synth.log"
	$(call run_synthesis,$(SYNTH_DIR),$(SDC_DIR)/func.sdc,$(SYNTH_SOURCES))
	@grep -h "FLOW-040" $(SYNTH_DIR)/synth.log
	@awk '$$3 == "cells" { total = $$1 } $$3 ~ /_SL$$/ { slvt += $$1 } \
	  END { share = 100 * slvt / total; printf "SLVT cells: %d of %d (%.1f %%, at most %d %%)\n", slvt, total, share, $(SLVT_LIMIT); \
	  exit share > $(SLVT_LIMIT) }' $(SYNTH_DIR)/cells.txt

synth: $(SYNTH_NETLIST)

# equivalence of the netlist with the RTL, in the real folder behind build, since the checker takes no
# path through a link
EQUIV_DIR = $(shell realpath -m $(SYNTH_DIR))/equiv

$(STAMPS)/equiv.sha: $(SYNTH_NETLIST) FORCE
	$(call stamp,$(SYNTH_NETLIST) $(SYNTH_SOURCES) tools/equiv.yaml tools/tools.mk,LANES=$(LANES))

$(SYNTH_DIR)/equivalent: $(STAMPS)/equiv.sha
	@rm -rf $(EQUIV_DIR)
	@mkdir -p $(EQUIV_DIR)/in
	@cp -r $(SYNTH_NETLIST) $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/
	$(call run_reference,$(EQUIV_DIR)/in/ref.v,$(SYNTH_SOURCES))
	$(call run_equivalence,$(EQUIV_DIR)) || { tail -n 3 $(EQUIV_DIR)/run.log; exit 1; }
	@tail -n 1 $(EQUIV_DIR)/run.log
	@touch $@

equiv: $(SYNTH_DIR)/equivalent

# equivalence of the routed netlist with the RTL, in the same way as equiv. The scan chains exist only in the
# layout, so the job holds scan_en at 0 and their outputs are taken off the reference and off a copy of the
# netlist. The stages of synthesis guide the search: without them it found no answer in 13 minutes.
FINAL_NETLIST ?= $(FLOW_DIR)/finish.v
LAYOUT_PORTS := scan_out
EQUIV_FINAL_DIR = $(shell realpath -m $(FLOW_DIR))/equiv

$(STAMPS)/equiv_final.sha: $(FLOW_DIR)/finish.odb FORCE
	$(call stamp,$(FINAL_NETLIST) $(SYNTH_SOURCES) scripts/remove_ports.py tools/equiv_final.yaml tools/tools.mk,LANES=$(LANES) LAYOUT_PORTS=$(LAYOUT_PORTS))

$(FLOW_DIR)/equivalent: $(STAMPS)/equiv_final.sha
	@rm -rf $(EQUIV_FINAL_DIR) $@
	@mkdir -p $(EQUIV_FINAL_DIR)/in
	python3 scripts/remove_ports.py $(FINAL_NETLIST) $(EQUIV_FINAL_DIR)/in/kazbek_ed.v $(LAYOUT_PORTS)
	@cp -r $(SYNTH_DIR)/stages $(EQUIV_FINAL_DIR)/in/
	$(call run_final_reference,$(EQUIV_FINAL_DIR)/in/ref.v,$(SYNTH_SOURCES),$(LAYOUT_PORTS))
	$(call run_final_equivalence,$(EQUIV_FINAL_DIR)) || { tail -n 3 $(EQUIV_FINAL_DIR)/run.log; exit 1; }
	@tail -n 1 $(EQUIV_FINAL_DIR)/run.log
	@touch $@

equiv-final: $(FLOW_DIR)/equivalent

.PHONY: equiv-final signoff-routed

# register gating by unit: each changed unit's RTL proved equal to its RTL at GATING_BASE, with a clock gate
# standing for the enable it replaced, and the unit netlist of that proof proved equal to the new RTL. Golden
# sources come from git, and the proofs run in the real folder behind $(GATING_DIR).
GATING_BASE := c1ad703
GATING_DIR = $(shell realpath -m $(BUILD))/gating
GATING_UNITS := kazbek_lane_stop kazbek_async_fifo kazbek_read_engine kazbek_packet_parser kazbek_fit_engine \
  kazbek_sweep_sequencer
gating_sources_kazbek_lane_stop := kazbek_pkg kazbek_clock_gate kazbek_ram_128x64 kazbek_lane_stop
gating_sources_kazbek_async_fifo := kazbek_clock_gate kazbek_synchronizer kazbek_async_fifo
gating_sources_kazbek_read_engine := kazbek_pkg kazbek_clock_gate kazbek_ram_128x64 kazbek_read_engine
gating_sources_kazbek_packet_parser := kazbek_pkg kazbek_clock_gate kazbek_packet_parser
gating_sources_kazbek_fit_engine := kazbek_pkg kazbek_clock_gate kazbek_ram_256x32 kazbek_fit_multiplier \
  kazbek_fit_divider kazbek_fit_log kazbek_fit_engine
gating_sources_kazbek_sweep_sequencer := kazbek_pkg kazbek_clock_gate kazbek_sweep_sequencer
gating_clocks = $(if $(filter kazbek_async_fifo,$(1)),write_clk read_clk,clk)
gating_control = $(if $(filter kazbek_async_fifo,$(1)),off,on)

# The parser gained a test_mode input for its gates, so its golden gets the same input, unused. Its later
# repair, which issues nothing on the lane bus in a cycle of link reset, goes into the golden as well, so
# that the proof still shows the gating alone.
$(GATING_DIR)/golden/rtl/%.sv:
	@mkdir -p $(@D)
	git show $(GATING_BASE):rtl/$*.sv > $@

$(GATING_DIR)/golden/rtl/kazbek_packet_parser.sv:
	@mkdir -p $(@D)
	git show $(GATING_BASE):rtl/kazbek_packet_parser.sv \
	  | sed -e 's/^  input  logic                link_reset,$$/&\n  input  logic                test_mode,/' \
	    -e 's/^\(  assign request_accept = (state == BUS_ISSUE) & bus_grant & request_ready\);$$/\1 \& ~link_reset;/' \
	    -e 's/^\(    request.valid = (state == BUS_ISSUE) & bus_grant\);$$/\1 \& ~link_reset;/' > $@
	@grep -q 'test_mode' $@
	@test $$(grep -c '& ~link_reset;$$' $@) -eq 2

# one proof folder: $(call gating_proof,FOLDER,TOP,SOURCE_FOLDER)
define gating_proof
$(GATING_DIR)/$(1)/proved: $(foreach file,$(gating_sources_$(2)),$(3)/$(file).sv $(GATING_DIR)/golden/rtl/$(file).sv) \
  tools/equiv_gating.yaml tools/tools.mk
	@rm -rf $(GATING_DIR)/$(1) && mkdir -p $(GATING_DIR)/$(1)/in
	$$(call run_unit_reference,$(GATING_DIR)/$(1)/in/golden.v,$(2),$(foreach file,$(gating_sources_$(2)),$(GATING_DIR)/golden/rtl/$(file).sv))
	$$(call run_unit_reference,$(GATING_DIR)/$(1)/in/rtl.v,$(2),$(foreach file,$(gating_sources_$(2)),$(3)/$(file).sv))
	$$(call run_unit_synthesis,$(GATING_DIR)/$(1)/in/netlist.v,$(GATING_DIR)/$(1)/in/stages,$(2),$(foreach file,$(gating_sources_$(2)),$(3)/$(file).sv))
	@( $$(call run_unit_equivalence,$(GATING_DIR)/$(1),$(2),golden,$(call gating_clocks,$(2)),$(call gating_control,$(2))) ); \
	  status=$$$$?; echo "$(1) against its RTL at $(GATING_BASE): $$$$(sed -n 's/^.*Verdict: //p' $(GATING_DIR)/$(1)/run_golden.log | cut -c 1-120)"; \
	  test $$$$status -eq 0
	@( $$(call run_unit_equivalence,$(GATING_DIR)/$(1),$(2),rtl,$(call gating_clocks,$(2)),$(call gating_control,$(2))) ); \
	  status=$$$$?; echo "$(1) netlist against its new RTL: $$$$(sed -n 's/^.*Verdict: //p' $(GATING_DIR)/$(1)/run_rtl.log | cut -c 1-120)"; \
	  test $$$$status -eq 0
	@touch $$@
endef

$(foreach unit,$(GATING_UNITS),$(eval $(call gating_proof,$(unit),$(unit),rtl)))

equiv-gating:
	@passed=0; failed=0; for unit in $(GATING_UNITS); do \
	  if $(MAKE) --no-print-directory $(GATING_DIR)/$$unit/proved; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "$$unit: failed, see $(GATING_DIR)/$$unit"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# A copy of the lane stop whose read register gate misses LANE_STATE reads must fail its proof.
GATING_WRONG := $(GATING_DIR)/wrong/rtl

$(GATING_WRONG)/%.sv: rtl/%.sv
	@mkdir -p $(@D)
	cp $< $@

$(GATING_WRONG)/kazbek_lane_stop.sv: rtl/kazbek_lane_stop.sv
	@mkdir -p $(@D)
	sed 's/\.enable    (select_valid),/.enable    (select_valid \&\& (select_kind != KIND_STATE)),/' $< > $@
	@! cmp -s $< $@

$(eval $(call gating_proof,wrong_lane_stop,kazbek_lane_stop,$(GATING_WRONG)))

equiv-gating-fail:
	@rm -f $(GATING_DIR)/wrong_lane_stop/proved
	@if $(MAKE) --no-print-directory $(GATING_DIR)/wrong_lane_stop/proved; then \
	  echo "a lane stop with a wrong read gate enable passed its proof"; exit 1; fi
	@echo "a lane stop with a wrong read gate enable failed its proof, as it must"

.PHONY: equiv-gating equiv-gating-fail

# the gating table: flops by unit in the netlists of GATING_BASE and of the RTL now, with each unit's share of
# active cycles in the workload run, measured by a probe bound into the testbench
GATING_BEFORE := $(GATING_DIR)/before
GATING_ACTIVITY := $(GATING_DIR)/activity

$(GATING_DIR)/base/rtl/%.sv:
	@mkdir -p $(@D)
	git show $(GATING_BASE):rtl/$*.sv > $@

$(GATING_BEFORE)/kazbek_ed.v: $(patsubst rtl/%,$(GATING_DIR)/base/rtl/%,$(SYNTH_SOURCES)) tools/synth.tcl tools/tools.mk
	@mkdir -p $(@D)
	@echo "synthesis of the sources at $(GATING_BASE), log in $(@D)/synth.log"
	$(call run_synthesis,$(@D),$(SDC_DIR)/func.sdc,$(patsubst rtl/%,$(GATING_DIR)/base/rtl/%,$(SYNTH_SOURCES)))

$(GATING_ACTIVITY):
	@mkdir -p $@

$(GATING_ACTIVITY)/workload.log: $(RTL_FILES) $(BENCH_FILES) tests/gating_probe.sv $(DESIGN) | $(GATING_ACTIVITY)
	$(file >$(GATING_ACTIVITY)/cells.sv,$(foreach drive,1 2 3 4 5,$(call CLOCK_GATE_MODEL,$(drive))))
	@printf '%s\n' $(BENCH_INCLUDES:%=+incdir+%) $(if $(BENCH_TIMESCALE),--timescale $(BENCH_TIMESCALE)) \
	  $(GATING_ACTIVITY)/cells.sv $(RTL_FILES) $(BENCH_FILES) tests/gating_probe.sv > $(GATING_ACTIVITY)/files.f
	$(call run_simulation,$(GATING_ACTIVITY)/files.f,$(BENCH_TOP),$(SEED),+test=workload +period_ns=$(BENCH_PERIOD),$@.new) \
	  && tail -n 1 $@.new | grep -q '^gating:' && grep -qx 'BENCH PASS' $@.new || { tail -n 5 $@.new; exit 1; }
	@mv $@.new $@

# The counter must fail on a netlist without flops and on one with a statement that it cannot read.
gating-table: $(GATING_BEFORE)/kazbek_ed.v $(SYNTH_NETLIST) $(GATING_ACTIVITY)/workload.log scripts/unit_flops.py \
  scripts/gating_table.py
	@sed '/^  DFFHQN/,/);/d' $(SYNTH_NETLIST) > $(GATING_DIR)/no_flops.v
	@sed '0,/^  wire /s//  always @(posedge clk_main) q <= d;\n  wire /' $(SYNTH_NETLIST) > $(GATING_DIR)/unread.v
	@for bad in no_flops unread; do \
	  if python3 scripts/unit_flops.py $(GATING_DIR)/$$bad.v > /dev/null 2> $(GATING_DIR)/$$bad.log; then \
	    echo "the flop counter passed $$bad.v"; exit 1; fi; sed "s/^/$$bad: /" $(GATING_DIR)/$$bad.log; done
	python3 scripts/gating_table.py $(GATING_BEFORE)/kazbek_ed.v $(SYNTH_NETLIST) $(GATING_ACTIVITY)/workload.log \
	  > $(GATING_DIR)/table.txt
	@cat $(GATING_DIR)/table.txt

.PHONY: gating-table

# layout stages, in order: each reads the last one's database (the first reads the netlist) and writes
# build/flow/STAGE.odb and build/flow/STAGE.def
STAGES := floorplan pdn scan_swap place cts route route_repair finish
FLOW_SHARED = $(filter-out $(STAGES:%=flow/%.tcl) flow/eco.tcl tools/hooks/eco.tcl,$(wildcard flow/*.tcl) $(wildcard tools/hooks/*)) \
  $(GRADE_FILES)

define layout_stage
$(STAMPS)/$(1).sha: $(2) FORCE
	$$(call stamp,flow/$(1).tcl $(FLOW_SHARED) $(CONSTRAINTS) tools/tools.mk $(2),THREADS=$(THREADS) SEED=$(SEED))

$(FLOW_DIR)/$(1).odb $(FLOW_DIR)/$(1).def &: $(STAMPS)/$(1).sha
	@mkdir -p $(FLOW_DIR)
	@echo "$(1), log in $(FLOW_DIR)/$(1).log"
	FLOW_IN=$(2) FLOW_OUT=$(FLOW_DIR)/$(1) FLOW_THREADS=$(THREADS) FLOW_SEED=$(SEED) \
	  $$(call run_stage,flow/$(1).tcl,$(FLOW_DIR)/$(1).log)

$(1): $(FLOW_DIR)/$(1).odb
endef

STAGE_INPUTS := $(SYNTH_NETLIST) $(STAGES:%=$(FLOW_DIR)/%.odb)
$(foreach index,$(shell seq $(words $(STAGES))),$(eval $(call layout_stage,$(word $(index),$(STAGES)),$(word $(index),$(STAGE_INPUTS)))))

# testbench, one run for each plusargs entry of design.json
# The clock gate wrapper instantiates a kit cell of drive 1 to 5, which the simulator needs as a model of its
# own: $(call CLOCK_GATE_MODEL,DRIVE)
define CLOCK_GATE_MODEL
module ICGx$(1)_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);
  logic enabled;
  always_latch if (!CLK) enabled = ENA | SE;
  assign GCLK = CLK & enabled;
endmodule
endef

$(STAMPS)/bench.sha: FORCE
	$(call stamp,$(RTL_FILES) $(BENCH_FILES) $(foreach folder,$(BENCH_INCLUDES),$(wildcard $(folder)/*)) $(DESIGN) tools/tools.mk,SEED=$(SEED))

$(BENCH_DIR):
	@mkdir -p $@

$(BENCH_DIR)/passed: $(STAMPS)/bench.sha | $(BENCH_DIR)
	$(file >$(BENCH_DIR)/cells.sv,$(foreach drive,1 2 3 4 5,$(call CLOCK_GATE_MODEL,$(drive))))
	@printf '%s\n' $(BENCH_INCLUDES:%=+incdir+%) $(if $(BENCH_TIMESCALE),--timescale $(BENCH_TIMESCALE)) \
	  $(BENCH_DIR)/cells.sv $(RTL_FILES) $(BENCH_FILES) > $(BENCH_DIR)/files.f
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"] or [""]))' $(DESIGN) > $(BENCH_DIR)/runs.txt
	@run=0; failed=0; while read -r plusargs; do \
	  run=$$((run + 1)); log=$(BENCH_DIR)/run$$run.log; \
	  if $(call run_simulation,$(BENCH_DIR)/files.f,$(BENCH_TOP),$(SEED),$$plusargs +period_ns=$(BENCH_PERIOD),$$log) \
	    && tail -n 1 $$log | grep -qx 'BENCH PASS'; then echo "bench $$plusargs: passed"; \
	  else echo "bench $$plusargs: failed, see $$log"; failed=$$((failed + 1)); fi; \
	done < $(BENCH_DIR)/runs.txt; \
	echo "$$((run - failed)) passed, $$failed failed"; test $$failed -eq 0
	@touch $@

bench: $(BENCH_DIR)/passed

# cell models for simulations of a netlist, from the functions of the kit's Liberty files
CELL_LIBERTY_DIR ?= $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lib/NLDM
CELL_DIR := $(BUILD)/cells
CELL_MODELS := $(CELL_DIR)/asap7_cells.sv
MACRO_MODELS := $(filter rtl/macros/%,$(RTL_FILES))

$(STAMPS)/cells.sha: FORCE
	$(call stamp,scripts/cell_models.tcl,CELL_LIBERTY_DIR=$(CELL_LIBERTY_DIR))

$(CELL_DIR):
	@mkdir -p $@

$(CELL_MODELS): $(STAMPS)/cells.sha | $(CELL_DIR)
	CELL_LIBERTY_DIR=$(CELL_LIBERTY_DIR) CELL_MODELS=$@ yosys -q -c scripts/cell_models.tcl > $(CELL_DIR)/cells.log 2>&1

# scan flush: every chain of the layout's netlist shifted at 200 MHz and checked against its stitched length,
# $(call scan_flush,LAYOUT,FOLDER,STAMP)
SCAN_LAYOUT ?= $(FLOW_DIR)/$(lastword $(STAGES)).odb
SCAN_DIR := $(BUILD)/scan_flush

define scan_flush
$(STAMPS)/$(3).sha: $(1) $(CELL_MODELS) FORCE
	$$(call stamp,$(1) $(CELL_MODELS) $(MACRO_MODELS) scripts/write_scan_netlist.tcl scripts/scan_chain_walk.tcl \
	  tests/scan_flush_tb.sv tools/tools.mk,SEED=$(SEED))

$(2)/passed: $(STAMPS)/$(3).sha
	@mkdir -p $(2)
	@rm -f $$@
	SCAN_LAYOUT=$(1) SCAN_NETLIST=$(2)/netlist.v SCAN_CHAINS=$(2)/chains.txt \
	  $$(call run_layout_script,scripts/write_scan_netlist.tcl,$(2)/netlist.log)
	@printf '%s\n' --timescale 1ns/1ps $(CELL_MODELS) $(MACRO_MODELS) \
	  $(2)/netlist.v tests/scan_flush_tb.sv > $(2)/files.f
	$$(call run_simulation,$(2)/files.f,scan_flush_tb,$(SEED),+chains=$(2)/chains.txt,$(2)/run.log) \
	  || { grep -E '^chain|passed, [0-9]+ failed|ERROR' $(2)/run.log; exit 1; }
	@grep -E '^chain|passed, [0-9]+ failed' $(2)/run.log
	@touch $$@
endef

$(eval $(call scan_flush,$(SCAN_LAYOUT),$(SCAN_DIR),scan_flush))

scan-flush: $(SCAN_DIR)/passed

# unknown outputs after the shortest resets, on the RTL (or a copy of rtl/ named by RESET_RTL) and the synthesized netlist
RESET_RTL ?= rtl
RESET_NETLIST ?= $(SYNTH_NETLIST)
RESET_DIR := $(BUILD)/reset_x
RESET_SOURCES = $(patsubst rtl/%,$(RESET_RTL)/%,$(RTL_FILES))

$(STAMPS)/reset_x.sha: $(RESET_NETLIST) $(CELL_MODELS) FORCE
	$(call stamp,$(RESET_SOURCES) $(RESET_NETLIST) $(CELL_MODELS) tests/reset_x_tb.sv tools/tools.mk,SEED=$(SEED))

$(RESET_DIR)/passed: $(STAMPS)/reset_x.sha
	@mkdir -p $(RESET_DIR)
	@rm -f $@
	@printf '%s\n' --timescale 1ns/1ps $(CELL_MODELS) $(RESET_SOURCES) tests/reset_x_tb.sv > $(RESET_DIR)/rtl.f
	@printf '%s\n' --timescale 1ns/1ps $(CELL_MODELS) $(MACRO_MODELS) $(RESET_NETLIST) \
	  tests/reset_x_tb.sv > $(RESET_DIR)/netlist.f
	@run=0; failed=0; for view in rtl $(if $(RESET_NETLIST),netlist); do \
	  run=$$((run + 1)); log=$(RESET_DIR)/$$view.log; \
	  if $(call run_simulation,$(RESET_DIR)/$$view.f,reset_x_tb,$(SEED),,$$log); then echo "reset-x $$view: passed"; \
	  else echo "reset-x $$view: failed, see $$log"; grep -E 'ERROR|error:' $$log | head -n 5; failed=$$((failed + 1)); fi; \
	  grep -E '^(resets released|[a-z_]+: |[0-9]+ passed)' $$log | sed 's/^/  /'; \
	done; \
	echo "$$((run - failed)) passed, $$failed failed"; test $$failed -eq 0
	@touch $@

reset-x: $(RESET_DIR)/passed

# timestamp and lane snapshots read after a main reset alone, on the RTL and on a copy whose snapshot clock
# gate lacks its reset term, which must fail
SNAPSHOT_DIR := $(BUILD)/snapshot_reset
SNAPSHOT_PARSER := rtl/kazbek_packet_parser.sv
SNAPSHOT_MUTANT := $(SNAPSHOT_DIR)/mutant/kazbek_packet_parser.sv

$(STAMPS)/snapshot_reset.sha: FORCE
	$(call stamp,$(RTL_FILES) tests/snapshot_reset_tb.sv $(DESIGN) tools/tools.mk,SEED=$(SEED))

$(SNAPSHOT_DIR)/mutant:
	@mkdir -p $@

$(SNAPSHOT_DIR)/passed: $(STAMPS)/snapshot_reset.sha | $(SNAPSHOT_DIR)/mutant
	@rm -f $@
	$(file >$(SNAPSHOT_DIR)/cells.sv,$(foreach drive,1 2 3 4 5,$(call CLOCK_GATE_MODEL,$(drive))))
	@sed '/u_snapshot_gate/,/gated_clk/s/(snapshot_take | main_reset)/(snapshot_take)/' $(SNAPSHOT_PARSER) > $(SNAPSHOT_MUTANT)
	@if cmp -s $(SNAPSHOT_PARSER) $(SNAPSHOT_MUTANT); then echo "snapshot-reset: reset term of u_snapshot_gate not found"; \
	  exit 1; fi
	@printf '%s\n' --timescale 1ns/1ps $(SNAPSHOT_DIR)/cells.sv $(RTL_FILES) tests/snapshot_reset_tb.sv > $(SNAPSHOT_DIR)/rtl.f
	@printf '%s\n' --timescale 1ns/1ps $(SNAPSHOT_DIR)/cells.sv $(patsubst $(SNAPSHOT_PARSER),$(SNAPSHOT_MUTANT),$(RTL_FILES)) \
	  tests/snapshot_reset_tb.sv > $(SNAPSHOT_DIR)/mutant.f
	@failed=0; \
	log=$(SNAPSHOT_DIR)/rtl.log; \
	if $(call run_simulation,$(SNAPSHOT_DIR)/rtl.f,snapshot_reset_tb,$(SEED),+period_ns=$(BENCH_PERIOD),$$log) \
	  && tail -n 1 $$log | grep -qx 'BENCH PASS'; then echo "snapshot-reset rtl: passed"; \
	else echo "snapshot-reset rtl: failed, see $$log"; grep -E 'BENCH FAIL|ERROR|error:' $$log | head -n 5; failed=1; fi; \
	grep -E '^(timestamp|lane 0|run ended)' $$log | sed 's/^/  /'; \
	log=$(SNAPSHOT_DIR)/mutant.log; \
	$(call run_simulation,$(SNAPSHOT_DIR)/mutant.f,snapshot_reset_tb,$(SEED),+period_ns=$(BENCH_PERIOD),$$log); \
	if grep -q '^BENCH FAIL' $$log && ! tail -n 1 $$log | grep -qx 'BENCH PASS'; then \
	  echo "snapshot-reset without the reset term: failed as it must"; \
	  grep '^BENCH FAIL' $$log | head -n 1 | sed 's/^/  /'; \
	else echo "snapshot-reset without the reset term: no BENCH FAIL line, see $$log"; failed=1; fi; \
	test $$failed -eq 0
	@touch $@

snapshot-reset: $(SNAPSHOT_DIR)/passed

.PHONY: scan-flush reset-x snapshot-reset

# reference model, compiled on its own through the simulator with the package that it imports
$(STAMPS)/model.sha: FORCE
	$(call stamp,rtl/kazbek_pkg.sv $(MODEL) tools/tools.mk,)

$(BENCH_DIR)/model.log: $(STAMPS)/model.sha | $(BENCH_DIR)
	$(call run_elaboration,rtl/kazbek_pkg.sv $(MODEL),$@) || { cat $@; rm -f $@; exit 1; }
	@echo "model $(MODEL): compiled"

model: $(BENCH_DIR)/model.log

# layout views of the routed design: the GDS with the kit's cells, a picture, and the clock figures of each mode
PYTHON_EXE ?= python3
FINAL_LAYOUT := $(FLOW_DIR)/finish.def

$(FLOW_DIR)/finish.gds: $(FINAL_LAYOUT) scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $(FINAL_LAYOUT) $@ > $(FLOW_DIR)/stream_gds.log 2>&1 || { tail -n 3 $(FLOW_DIR)/stream_gds.log; exit 1; }

gds: $(FLOW_DIR)/finish.gds

$(FLOW_DIR)/finish.png: $(FINAL_LAYOUT) scripts/layout_picture.tcl
	LAYOUT_DEF=$(FINAL_LAYOUT) LAYOUT_PICTURE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(FLOW_DIR)/picture.log 2>&1

picture: $(FLOW_DIR)/finish.png

# the README's picture, committed: make readme-picture after a layout run that the README's figures come from
README_PICTURE := doc/images/layout$(if $(filter 112,$(GRADE)),_112g).png

readme-picture: $(FINAL_LAYOUT) scripts/layout_picture.tcl
	@mkdir -p doc/images
	LAYOUT_DEF=$(FINAL_LAYOUT) LAYOUT_PICTURE=$(README_PICTURE) LAYOUT_WIDTH=1200 QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit scripts/layout_picture.tcl > $(FLOW_DIR)/readme_picture.log 2>&1

# clock figures of both modes at every corner, held to the limits above. A target that misses passes only as
# an open item: a clock-report row of signoff/pending names it and gives a figure at that corner that the
# report does not exceed (scripts/open_targets.py prints it as OPEN). An unlisted miss, a worse figure, a
# row that nothing fails, or a report without its summary line fails.
CLOCK_LOGS := $(FLOW_DIR)/clocks_func.log $(FLOW_DIR)/clocks_shift.log
# the 112 Gb/s grade's open clock targets are the pending rows clock-report-112g:...
OPEN_PREFIX := $(if $(filter 112,$(GRADE)),--prefix clock-report-112g)

$(FLOW_DIR)/clocks.txt: $(FINAL_LAYOUT) scripts/clock_report.tcl scripts/open_targets.py scripts/clock_leaves.py \
  signoff/pending $(CONSTRAINTS) Makefile
	@rm -f $@
	@for mode in func shift; do \
	  CLOCK_DEF=$(FINAL_LAYOUT) SDC_FILE=$(SDC_DIR)/$$mode.sdc CLOCK_ARRIVALS=$(FLOW_DIR)/clock_arrivals_$$mode.txt \
	    $(TARGET_LIMITS) openroad -no_init -no_splash -exit \
	    -threads $(THREADS) scripts/clock_report.tcl > $(FLOW_DIR)/clocks_$$mode.log 2>&1; \
	  sed -n '/^mode /,/^[0-9]* passed/p' $(FLOW_DIR)/clocks_$$mode.log | grep -v "^PASS" > $(FLOW_DIR)/clocks_$$mode.txt; \
	  cat $(FLOW_DIR)/clocks_$$mode.txt; \
	done
	python3 scripts/clock_leaves.py $(FLOW_DIR)/clock_arrivals_func.txt clk_main SS > $(FLOW_DIR)/clock_leaves.txt
	cat $(FLOW_DIR)/clock_leaves.txt
	python3 scripts/open_targets.py $(OPEN_PREFIX) signoff/pending $(CLOCK_LOGS) | tee $(FLOW_DIR)/clocks_open.txt; \
	  test $${PIPESTATUS[0]} -eq 0
	cat $(FLOW_DIR)/clocks_func.txt $(FLOW_DIR)/clocks_shift.txt $(FLOW_DIR)/clock_leaves.txt \
	  $(FLOW_DIR)/clocks_open.txt > $@

clock-report: $(FLOW_DIR)/clocks.txt

# sign-off; the configuration finds the layout under $(FLOW_DIR)
EARLY_LAYOUT := $(FLOW_DIR)/place.def

signoff-early: $(EARLY_LAYOUT)
	signoff run $(CONFIG) --early $(EARLY_LAYOUT)

# The whole sign-off: the command on the base and on the late change, and the project's own checks. Every step
# runs even after one fails. SIGNOFF_FLAGS=--record writes both runs to runs/signoff.csv, whose rows the
# record check compares later runs with. A whole run took up to 36 GB at 4 jobs.
SIGNOFF_FLAGS ?=
WHOLE_JOBS ?= 4
SIGNOFF_STEPS_106 := signoff-base check-floorplan check-targets check-targets-fail final-checks-fail scan-flush reset-x \
  snapshot-reset bench-periods bench-periods-fail equiv-final equiv-gating equiv-gating-fail fill-trace fill-trace-fail eco-grid \
  signoff-eco handoff-check
# The 112 Gb/s grade runs the checks of its own netlists and layouts. The RTL checks (snapshot-reset, bench-periods,
# equiv-gating, fill-trace) and the demonstrations that a check fails on a faulty input are the released grade's:
# they run the same sources and scripts.
# Its own checks come first, so that its whole runs start about a quarter of an hour after the released
# grade's and their memory peaks do not meet: the grade's base run at four jobs took the machine to 25.5 GB,
# with a hand-off and a clock-report run beside it, in its first quarter hour.
SIGNOFF_STEPS_112 := check-floorplan check-targets scan-flush reset-x equiv-final signoff-base eco-grid signoff-eco \
  handoff-check
SIGNOFF_STEPS := $(SIGNOFF_STEPS_$(GRADE))

# Each whole run ends with its worst paths: five setup paths at SS in func and five hold paths at FF each mode.
signoff-base: $(SYNTH_NETLIST) $(FINAL_LAYOUT) $(FLOW_DIR)/finish.gds
	signoff run $(CONFIG) -D layout=$(FLOW_DIR) -j $(WHOLE_JOBS) $(SIGNOFF_FLAGS); status=$$?; \
	  python3 scripts/signoff_paths.py build/signoff/$(CONFIG_NAME) --text || status=1; exit $$status

# one grade's steps
signoff-grade:
	@passed=0; failed=0; for step in $(SIGNOFF_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; passed=$$((passed + 1)); \
	  else result=failed; failed=$$((failed + 1)); fi; \
	  echo "signoff $$step: $$result in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# Both grades side by side, each line marked with its grade, then the 112 Gb/s grade's views against the
# released grade's. GRADES_JOBS sign-off jobs run in each grade's whole runs.
GRADES := 106 112
GRADES_JOBS ?= 3

# The 112 Gb/s grade's frozen check reads the released grade's routed layout, so both layouts are built first.
layouts:
	@mkdir -p build
	@for grade in $(GRADES); do \
	  { $(MAKE) --no-print-directory GRADE=$$grade gds; echo $$? > build/layout_status_$$grade; } 2>&1 \
	    | sed -u "s/^/$$grade | /" & \
	done; wait
	@for grade in $(GRADES); do test "$$(cat build/layout_status_$$grade)" = 0 || echo "grade $$grade: layout failed"; done

signoff: layouts
	@for grade in $(GRADES); do \
	  { $(MAKE) --no-print-directory GRADE=$$grade WHOLE_JOBS=$(GRADES_JOBS) signoff-grade; \
	    echo $$? > build/signoff_status_$$grade; } 2>&1 | sed -u "s/^/$$grade | /" & \
	done; wait
	@status=0; for grade in $(GRADES); do \
	  if test "$$(cat build/signoff_status_$$grade 2>/dev/null)" = 0; then echo "grade $$grade: passed"; \
	  else echo "grade $$grade: failed"; status=1; fi; \
	done; \
	start=$$(date +%s); \
	if $(MAKE) --no-print-directory GRADE=112 handoff-grade; then echo "signoff handoff-grade: passed in $$(($$(date +%s) - start)) s"; \
	else echo "signoff handoff-grade: failed in $$(($$(date +%s) - start)) s"; status=1; fi; \
	test $$status -eq 0

# timing and layout checks of the routed design, each in a folder of its own
signoff-timing: $(FINAL_LAYOUT)
	signoff run $(CONFIG) -D layout=$(FLOW_DIR) --only slack,electrical,clocks --out $(FLOW_DIR)/signoff_timing

signoff-layout: $(FINAL_LAYOUT)
	signoff run $(CONFIG) -D layout=$(FLOW_DIR) --only placement,macros,grid,routing,antenna --out $(FLOW_DIR)/signoff_layout

# the routed design's constraints, layout and slack, as CI judges them
# The constraint checks (constrained, sdc, exceptions) take over half an hour on the routed design, so CI
# takes them from the early run, and the layout flow's final checks fail on unconstrained endpoints and on
# constraints that name nothing. make signoff runs them all.
comma := ,
SIGNOFF_ROUTED := placement,macros,grid,routing,slack$(if $(filter 112,$(GRADE)),$(comma)frozen)

signoff-routed: $(FINAL_LAYOUT)
	signoff run $(CONFIG) -D layout=$(FLOW_DIR) --only $(SIGNOFF_ROUTED) --out $(BUILD)/signoff/routed

# the specification's checks on the sources alone, in a folder of their own
SIGNOFF_FUNCTION := lock,design,bench,mutants,coverage
SIGNOFF_JOBS ?= 6

signoff-function:
	signoff run $(CONFIG) --only $(SIGNOFF_FUNCTION) -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/function

# floorplan, scan and Vt targets on a layout: $(call check_layout,DEF,LOG,STAGE)
define check_layout
CHECK_DEF=$(1) CHECK_STAGE=$(3) $(TARGET_LIMITS) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl \
  > $(2) 2>&1 || { grep -E '^FAIL|passed' $(2); exit 1; }
@grep -E '^INFO|^(PASS|FAIL) utilisation|passed, [0-9]+ failed' $(2)
endef

check-floorplan: $(EARLY_LAYOUT)
	$(call check_layout,$(FLOW_DIR)/scan_swap.def,$(FLOW_DIR)/check_netlist.log,netlist)
	$(call check_layout,$(EARLY_LAYOUT),$(FLOW_DIR)/check_floorplan.log,placed)

# the same on the routed design, with the clock targets
check-targets: $(FINAL_LAYOUT) clock-report
	$(call check_layout,$(FINAL_LAYOUT),$(FLOW_DIR)/check_routed.log,routed)

# each target check once on a layout with a fault of its kind, on which that target must fail
BAD_DIR := $(BUILD)/bad_layouts
BAD_KINDS := outline utilisation slvt pins chains clock
bad_targets_outline := outline
bad_targets_utilisation := utilisation
bad_targets_slvt := SLVT+share
bad_targets_pins := pin+places pin+layers
bad_targets_chains := scan+chains scan+chain+lengths
bad_targets_clock := func+clk_main+SS+insertion func+clk_main+SS+skew func+clk_main+SS+port+registers \
  func+clk_main+SS+lanes func+SRAM+clock+slew+TT

check-targets-fail: $(EARLY_LAYOUT) $(FLOW_DIR)/cts.def clock-report
	@mkdir -p $(BAD_DIR)
	@failed=0; $(foreach kind,$(BAD_KINDS),\
	  BAD_IN=$(if $(filter clock,$(kind)),$(FLOW_DIR)/cts.def,$(EARLY_LAYOUT)) BAD_KIND=$(kind) BAD_OUT=$(BAD_DIR)/$(kind).def \
	    openroad -no_init -no_splash -exit scripts/bad_layout.tcl > $(BAD_DIR)/$(kind).log 2>&1 || exit 1; \
	  $(if $(filter clock,$(kind)),CLOCK_DEF=$(BAD_DIR)/$(kind).def SDC_FILE=$(SDC_DIR)/func.sdc,CHECK_DEF=$(BAD_DIR)/$(kind).def) \
	    $(TARGET_LIMITS) openroad -no_init -no_splash -exit -threads $(THREADS) \
	    scripts/$(if $(filter clock,$(kind)),clock_report,check_floorplan).tcl > $(BAD_DIR)/check_$(kind).log 2>&1; \
	  status=$$?; grep '^FAIL' $(BAD_DIR)/check_$(kind).log | sed 's/^/$(kind): /'; \
	  for target in $(bad_targets_$(kind)); do \
	    if test $$status -ne 0 && grep -q "^FAIL $${target//+/ }:" $(BAD_DIR)/check_$(kind).log; then \
	      echo "$(kind): $${target//+/ } failed as it must"; \
	    else echo "$(kind): $${target//+/ } did not fail"; failed=$$((failed + 1)); fi; \
	  done;) \
	if python3 scripts/open_targets.py signoff/pending $(BAD_DIR)/check_clock.log > $(BAD_DIR)/open_clock.txt; then \
	  echo "clock: the open items let unlisted misses pass"; failed=$$((failed + 1)); \
	else echo "clock: $$(grep -c 'not listed' $(BAD_DIR)/open_clock.txt) unlisted misses failed the open items as they must"; fi; \
	{ cat signoff/pending; echo "clock-report:clk_fabric:skew  0.0 ps at SS, a row that nothing fails"; } \
	  > $(BAD_DIR)/pending_stale; \
	if python3 scripts/open_targets.py $(BAD_DIR)/pending_stale $(CLOCK_LOGS) > $(BAD_DIR)/open_stale.txt; then \
	  echo "routed layout: a stale open item passed"; failed=$$((failed + 1)); \
	else echo "routed layout: $$(grep -c 'stale row)' $(BAD_DIR)/open_stale.txt) stale open item failed as it must"; fi; \
	test $$failed -eq 0

# each final check of the layout flow once with a fault of its kind, on which the check must fail
FINAL_FAULTS := sdc unrouted slack
final-checks-fail: $(FINAL_LAYOUT)
	@mkdir -p $(BAD_DIR)
	@for fault in $(FINAL_FAULTS); do \
	  cp $(FLOW_DIR)/finish.drc.rpt $(BAD_DIR)/final_$$fault.drc.rpt; \
	  if FINAL_CHECK_FAULT=$$fault FINAL_CHECK_SPEF=$(FLOW_DIR)/finish.spef FLOW_IN=$(FLOW_DIR)/finish.odb \
	    FLOW_OUT=$(BAD_DIR)/final_$$fault FLOW_THREADS=$(THREADS) \
	    $(call run_layout_script,scripts/final_checks_fault.tcl,$(BAD_DIR)/final_$$fault.log); then \
	    echo "final checks with fault $$fault: passed, which they must not"; exit 1; fi; \
	  grep 'FAILED' $(BAD_DIR)/final_$$fault.log | sed "s/^/fault $$fault: /"; \
	done

.PHONY: check-targets check-targets-fail final-checks-fail

# CI: every step runs even after one fails; a step that needs a failed one fails too
CI_STEPS_106 := model equiv gds signoff-early check-floorplan equiv-final bench bench-periods bench-periods-fail fill-trace \
  snapshot-reset signoff-function signoff-routed
# the 112 Gb/s grade: its netlists, layout and bench at its period; the RTL checks are the released grade's
CI_STEPS_112 := equiv gds check-floorplan equiv-final bench signoff-routed
CI_STEPS := $(CI_STEPS_$(GRADE))

ci-grade:
	@passed=0; failed=0; for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $$step; then result=passed; passed=$$((passed + 1)); \
	  else result=failed; failed=$$((failed + 1)); fi; \
	  echo "ci $$step: $$result in $$(($$(date +%s) - start)) s"; \
	done; \
	echo "$$passed passed, $$failed failed"; test $$failed -eq 0

# both grades side by side, each line marked with its grade
ci: layouts
	@for grade in $(GRADES); do \
	  { $(MAKE) --no-print-directory GRADE=$$grade ci-grade; echo $$? > build/ci_status_$$grade; } 2>&1 \
	    | sed -u "s/^/$$grade | /" & \
	done; wait
	@status=0; for grade in $(GRADES); do \
	  if test "$$(cat build/ci_status_$$grade 2>/dev/null)" = 0; then echo "grade $$grade: passed"; \
	  else echo "grade $$grade: failed"; status=1; fi; \
	done; test $$status -eq 0

.PHONY: ci-grade layouts

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(STAMPS) $(SYNTH_DIR) $(BENCH_DIR)
	rm -f $(foreach stage,$(STAGES),$(FLOW_DIR)/$(stage).odb $(FLOW_DIR)/$(stage).def $(FLOW_DIR)/$(stage).log)
	rm -f $(FLOW_DIR)/finish.gds $(FLOW_DIR)/finish.png $(FLOW_DIR)/clocks.txt

# late change: the patches of eco/ applied to a copy of the sources, its testbench and its synthesis
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PATCHES := eco/overflow.patch eco/overflow_bench.patch

$(ECO_SRC)/patched: $(ECO_PATCHES) $(RTL_FILES) $(BENCH_FILES) $(wildcard tb/*) $(DESIGN)
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb model $(DESIGN) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	@touch $@

# The reader stops once the sources are compiled, because its netlist stage takes neither the assertions
# nor the memory models' testbench hooks.
ECO_STANDARD_FILES = $(ECO_DIR)/cells.sv $(addprefix $(ECO_SRC)/,$(RTL_FILES))

$(ECO_DIR)/bench_passed: $(ECO_SRC)/patched
	$(file >$(ECO_DIR)/cells.sv,$(foreach drive,1 2 3 4 5,$(call CLOCK_GATE_MODEL,$(drive))))
	@echo "patched sources in a reader that holds to IEEE 1800, log in $(ECO_DIR)/standard.log"
	@yosys -q -l $(ECO_DIR)/standard.log -p "read_slang --ast-compilation-only --top kazbek_ed -G LANES=$(LANES) $(ECO_STANDARD_FILES)" \
	  > /dev/null 2>&1 || { grep -E -A2 'error:' $(ECO_DIR)/standard.log; exit 1; }
	@printf '%s\n' $(BENCH_INCLUDES:%=+incdir+$(ECO_SRC)/%) $(if $(BENCH_TIMESCALE),--timescale $(BENCH_TIMESCALE)) \
	  $(ECO_DIR)/cells.sv $(addprefix $(ECO_SRC)/,$(RTL_FILES) $(BENCH_FILES)) > $(ECO_DIR)/files.f
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"] or [""]))' \
	  $(ECO_SRC)/$(notdir $(DESIGN)) > $(ECO_DIR)/runs.txt
	@run=0; failed=0; while read -r plusargs; do \
	  run=$$((run + 1)); log=$(ECO_DIR)/run$$run.log; \
	  if $(call run_simulation,$(ECO_DIR)/files.f,$(BENCH_TOP),$(SEED),$$plusargs +period_ns=$(BENCH_PERIOD),$$log) \
	    && tail -n 1 $$log | grep -qx 'BENCH PASS'; then echo "eco bench $$plusargs: passed"; \
	  else echo "eco bench $$plusargs: failed, see $$log"; failed=$$((failed + 1)); fi; \
	done < $(ECO_DIR)/runs.txt; \
	echo "$$((run - failed)) passed, $$failed failed"; test $$failed -eq 0
	@touch $@

$(ECO_SYNTH_DIR)/kazbek_ed.v: $(ECO_SRC)/patched tools/synth.tcl tools/tools.mk $(CONSTRAINTS)
	@mkdir -p $(ECO_SYNTH_DIR)
	@echo "synthesis of the patched sources, log in $(ECO_SYNTH_DIR)/synth.log"
	$(call run_synthesis,$(ECO_SYNTH_DIR),$(SDC_DIR)/func.sdc,$(addprefix $(ECO_SRC)/,$(SYNTH_SOURCES)))
	@grep -h "FLOW-040" $(ECO_SYNTH_DIR)/synth.log

# the base synthesized again beside it, so that both netlists come from the same script and constraints
ECO_BASE_DIR := $(ECO_DIR)/synth_base

$(ECO_BASE_DIR)/kazbek_ed.v: $(SYNTH_SOURCES) tools/synth.tcl tools/tools.mk $(CONSTRAINTS)
	@mkdir -p $(ECO_BASE_DIR)
	@echo "synthesis of the base sources, log in $(ECO_BASE_DIR)/synth.log"
	$(call run_synthesis,$(ECO_BASE_DIR),$(SDC_DIR)/func.sdc,$(SYNTH_SOURCES))
	@grep -h "FLOW-040" $(ECO_BASE_DIR)/synth.log

# cells of the patched netlist that the base netlist has no match for, and the reverse, over the whole netlist
# and over the input cones of the registers whose function the change touches
ECO_REGISTERS := 'g_lane*.u_accumulator.write_stage*' 'g_lane*.u_accumulator.sum_flag*' 'g_lane*.u_stop.overflow*' \
  'g_lane*.u_stop.read_data?7?*' 'u_fit_engine.stage_admitted?1?*'

$(ECO_DIR)/cells_changed.txt: $(ECO_BASE_DIR)/kazbek_ed.v $(ECO_SYNTH_DIR)/kazbek_ed.v scripts/compare_netlists.py
	python3 scripts/compare_netlists.py $(ECO_BASE_DIR)/kazbek_ed.v $(ECO_SYNTH_DIR)/kazbek_ed.v $(ECO_REGISTERS) > $@
	@sed '/^$$/q' $@

eco-rtl: $(ECO_DIR)/bench_passed $(ECO_DIR)/cells_changed.txt

# Every run of the bench and of the late change's bench at the main periods of the speed grades, with
# clk_fabric at its own period. The periods run side by side, each revision's runs one after the other.
BENCH_PERIODS := 0.6776 0.6428 0.6207
FABRIC_PERIOD := $(call design_words,clocks 1 period_ns)
PERIODS_DIR := $(BUILD)/bench_periods

$(PERIODS_DIR)/passed: $(BENCH_DIR)/passed $(ECO_DIR)/bench_passed scripts/check_bench_periods.py $(LIMITS)
	@rm -rf $(PERIODS_DIR)
	@mkdir -p $(PERIODS_DIR)
	@for period in $(BENCH_PERIODS); do \
	  for revision in base eco; do \
	    folder=$(BENCH_DIR); test $$revision = eco && folder=$(ECO_DIR); run=0; \
	    while read -r plusargs; do \
	      run=$$((run + 1)); log=$$revision-$$period-run$$run.log; \
	      echo "$$revision $$period $$log $$plusargs" >> $(PERIODS_DIR)/runs-$$period.txt; \
	    done < $$folder/runs.txt; \
	  done; \
	done
	@for period in $(BENCH_PERIODS); do \
	  ( while read -r revision period log plusargs; do \
	      folder=$(BENCH_DIR); test $$revision = eco && folder=$(ECO_DIR); \
	      $(call run_simulation,$$folder/files.f,$(BENCH_TOP),$(SEED),$$plusargs +fabric_period_ns=$(FABRIC_PERIOD) \
	        +period_ns=$$period,$(PERIODS_DIR)/$$log); \
	    done < $(PERIODS_DIR)/runs-$$period.txt ) & \
	done; wait
	@cat $(foreach period,$(BENCH_PERIODS),$(PERIODS_DIR)/runs-$(period).txt) > $(PERIODS_DIR)/runs.txt
	python3 scripts/check_bench_periods.py $(PERIODS_DIR) $(LIMITS)
	@touch $@

bench-periods: $(PERIODS_DIR)/passed

# the judgement of those runs must fail on a run that did not pass and on a workload figure over its goal
bench-periods-fail: $(PERIODS_DIR)/passed
	@rm -rf $(PERIODS_DIR)/bad
	@mkdir -p $(PERIODS_DIR)/bad
	@cp $(PERIODS_DIR)/runs.txt $(PERIODS_DIR)/*.log $(PERIODS_DIR)/bad/
	@sed -i '$$d' $(PERIODS_DIR)/bad/base-0.6207-run2.log
	@sed -i 's/^FIGURE bin_update_cycles .*/FIGURE bin_update_cycles 11/' $(PERIODS_DIR)/bad/eco-0.6428-run1.log
	@if python3 scripts/check_bench_periods.py $(PERIODS_DIR)/bad $(LIMITS) > $(PERIODS_DIR)/bad/judgement.txt; then \
	  echo "bench-periods-fail: a faulty set of runs passed"; exit 1; fi
	@grep '^FAIL' $(PERIODS_DIR)/bad/judgement.txt
	@test $$(grep -c '^FAIL' $(PERIODS_DIR)/bad/judgement.txt) -eq 2 || \
	  { echo "bench-periods-fail: expected exactly the two faults"; exit 1; }
	@echo "bench-periods-fail: both faults failed as they must"

.PHONY: bench-periods bench-periods-fail

# memory fills: the trace of tests/fill_trace.sv on the base and late-change benches, where every fill must
# reach all SRAM models in time; models that refill on their own (gated) clock must come out short
FILL_DIR := $(BUILD)/fill_trace
FILL_RUNS := base:memory_start eco:memory_start eco:long_count

fill-trace: $(BENCH_DIR)/passed $(ECO_DIR)/bench_passed tests/fill_trace.sv scripts/check_fill_trace.py
	@mkdir -p $(FILL_DIR)
	@failed=0; for run in $(FILL_RUNS); do \
	  bench=$${run%%:*}; test=$${run##*:}; log=$(FILL_DIR)/$${bench}_$${test}.log; \
	  if [ $$bench = eco ]; then files=$(ECO_DIR)/files.f; else files=$(BENCH_DIR)/files.f; fi; \
	  { cat $$files; echo tests/fill_trace.sv; } > $(FILL_DIR)/$$bench.f; \
	  $(call run_simulation,$(FILL_DIR)/$$bench.f,$(BENCH_TOP),$(SEED),+test=$$test +period_ns=$(BENCH_PERIOD),$$log) \
	    || { echo "fill trace $$bench $$test: bench failed, see $$log"; failed=$$((failed + 1)); continue; }; \
	  python3 scripts/check_fill_trace.py $$log | sed "s/^/$$bench $$test: /" || failed=$$((failed + 1)); \
	done; test $$failed -eq 0

# the same trace with models that refill on their clock, as before the SRAM clocks were gated
fill-trace-fail: $(BENCH_DIR)/passed tests/fill_trace.sv scripts/check_fill_trace.py
	@mkdir -p $(FILL_DIR)/clocked
	@for model in $(MACRO_MODELS); do \
	  sed 's/always @(fakeram_trace_pkg::fill_epoch)/always @(posedge clk)/' $$model > $(FILL_DIR)/clocked/$$(basename $$model); \
	  grep -q 'always @(posedge clk)' $(FILL_DIR)/clocked/$$(basename $$model) || exit 1; \
	done
	@sed $(foreach model,$(MACRO_MODELS),-e 's#^$(model)$$#$(FILL_DIR)/clocked/$(notdir $(model))#') $(BENCH_DIR)/files.f \
	  > $(FILL_DIR)/clocked.f && echo tests/fill_trace.sv >> $(FILL_DIR)/clocked.f
	@$(call run_simulation,$(FILL_DIR)/clocked.f,$(BENCH_TOP),$(SEED),+test=memory_start +period_ns=$(BENCH_PERIOD),$(FILL_DIR)/clocked.log) || true
	python3 scripts/check_fill_trace.py --expect-short $(FILL_DIR)/clocked.log

.PHONY: fill-trace fill-trace-fail

# The same change on the routed base: a target netlist with the base's scan chains, each new register behind
# its lane's read_data[7], then flow/eco.tcl on the base database.
ECO_BASE ?= $(FLOW_DIR)/$(lastword $(STAGES)).odb
ECO_LAYOUT_DIR := $(ECO_DIR)/layout
# Each lane's new register joins its chain behind a register of the free leaf that the router hangs it on,
# whose follower is on that leaf too, so the scan hop sees no clock skew. The lanes' read registers are now
# gated and late, and the hop between two of them missed hold by 8.7 ps. The names follow the base layout's
# leaves, and the stage's final checks fail on a hold miss after a rebuild. On the layout of the repaired
# RTL lane 6's register hangs on another leaf than its former neighbour, whose hop kept 4.7 ps of hold at FF,
# so its neighbour is a register of that leaf.
eco_neighbour = 'g_lane[$(1)].u_lane.u_stop.overflow$$_DFF_P_=g_lane[$(1)].u_lane.$(2)'
ECO_NEIGHBOURS := $(call eco_neighbour,0,u_stop.clear_counters$$_DFF_P_) \
  $(call eco_neighbour,1,u_front.u_counters.eye_bits[44]$$_DFF_P_) \
  $(call eco_neighbour,2,u_stop.response_out[11]$$_DFF_P_) \
  $(call eco_neighbour,3,u_stop.select_kind[0]$$_DFF_P_) \
  $(call eco_neighbour,4,u_stop.read_valid$$_DFF_P_) \
  $(call eco_neighbour,5,u_stop.select_kind[2]$$_DFF_P_) \
  $(call eco_neighbour,6,u_front.u_counters.eye_bits[10]$$_DFF_P_) \
  $(call eco_neighbour,7,u_stop.response_out[20]$$_DFF_P_)

# The 112 Gb/s grade's tree is its own, so are the neighbours: where it can, each shares the leaf that the
# router hangs the lane's new register on, and so does the register behind it. A neighbour moves the new
# register, and with it the net it hangs on, so they were found by trial changes on the grade's routed
# layout: behind lane 5's former neighbour its register hung on a net of the tree's fifth level, 80 ps
# early, and its scan hop missed hold by 35 ps at FF (runs/fault_repair.rst). On the layout of the evened
# tree lane 1's register hung on a net above its neighbour's leaf, 15 ps early, with 2.2 ps of hold left
# on its hop out, and lane 5's on the leaf beside its neighbour's (8.0 ps), so both now follow a register
# of the leaf they land on (runs/clock_targets.rst).
ifeq ($(GRADE),112)
ECO_NEIGHBOURS := $(call eco_neighbour,0,u_sequencer.drain_cycles[0]$$_DFFE_PP_) \
  $(call eco_neighbour,1,u_front.u_counters.eye_bits[44]$$_DFF_P_) \
  $(call eco_neighbour,2,u_sequencer.move_point[0]$$_DFF_P_) \
  $(call eco_neighbour,3,u_sequencer.point[0]$$_DFFE_PP_) \
  $(call eco_neighbour,4,u_accumulator.old_count[5]$$_DFFE_PP_) \
  $(call eco_neighbour,5,u_front.u_counters.link_errors[34]$$_DFF_P_) \
  $(call eco_neighbour,6,u_sequencer.tag_line[0][14]$$_DFF_P_) \
  $(call eco_neighbour,7,u_accumulator.old_count[35]$$_DFFE_PP_)
endif

# The neighbour list is an input of the target netlist, written again only when it changes.
$(ECO_DIR)/neighbours.txt: FORCE
	@mkdir -p $(ECO_DIR)
	@printf '%s\n' $(ECO_NEIGHBOURS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_DIR)/target.v: $(ECO_SYNTH_DIR)/kazbek_ed.v $(ECO_BASE) scripts/eco_netlist.py $(ECO_DIR)/neighbours.txt
	python3 scripts/eco_netlist.py $(ECO_SYNTH_DIR)/kazbek_ed.v $(ECO_BASE:.odb=.v) $@ $(ECO_NEIGHBOURS)

$(ECO_LAYOUT_DIR)/eco.odb $(ECO_LAYOUT_DIR)/eco.def &: $(ECO_DIR)/target.v $(ECO_BASE) flow/eco.tcl $(FLOW_SHARED) $(CONSTRAINTS)
	@mkdir -p $(ECO_LAYOUT_DIR)
	@echo "eco, log in $(ECO_LAYOUT_DIR)/eco.log"
	FLOW_IN=$(ECO_BASE) FLOW_OUT=$(ECO_LAYOUT_DIR)/eco ECO_NETLIST=$(ECO_DIR)/target.v FLOW_THREADS=$(THREADS) \
	  $(call run_stage,flow/eco.tcl,$(ECO_LAYOUT_DIR)/eco.log)

# A stale except list would only show after an hour of sign-off, so the change stops here on one.
$(ECO_LAYOUT_DIR)/except_checked: $(ECO_LAYOUT_DIR)/eco.def $(ECO_CONFIG) scripts/check_eco_except.py
	python3 scripts/check_eco_except.py $(ECO_CONFIG) $(ECO_LAYOUT_DIR)/eco.removed.txt
	@touch $@

$(ECO_LAYOUT_DIR)/eco.gds: $(ECO_LAYOUT_DIR)/eco.def $(ECO_LAYOUT_DIR)/except_checked scripts/stream_gds.py
	$(PYTHON_EXE) scripts/stream_gds.py $< $@ > $(ECO_LAYOUT_DIR)/stream_gds.log 2>&1 || { tail -n 3 $(ECO_LAYOUT_DIR)/stream_gds.log; exit 1; }

eco: $(ECO_LAYOUT_DIR)/eco.gds

# The sign-off's [frozen] table compares V7 to M9, which only the grid uses; this compares every supply
# shape and via of the two layouts, and a copy with one strap moved must fail it.
eco-grid: $(ECO_LAYOUT_DIR)/eco.def $(FINAL_LAYOUT) scripts/compare_supply.py
	python3 scripts/compare_supply.py $(FINAL_LAYOUT) $(ECO_LAYOUT_DIR)/eco.def | tail -n 1
	@if python3 scripts/compare_supply.py $(FINAL_LAYOUT) $(ECO_LAYOUT_DIR)/eco.def --demo-moved-strap \
	  > $(ECO_DIR)/grid_moved_strap.log; then echo "a moved strap passed the grid comparison"; exit 1; fi
	@grep -E '^demonstration|differs' $(ECO_DIR)/grid_moved_strap.log

# what the change left of the base, with its equivalence to the changed RTL
eco-frozen: $(ECO_LAYOUT_DIR)/eco.def
	signoff run $(ECO_CONFIG) -D base=$(patsubst %/,%,$(dir $(ECO_BASE))) --only frozen,equiv --out $(ECO_DIR)/signoff_frozen

# the patched copy's design file, with its paths from the project's root
$(ECO_DIR)/design.json: $(ECO_SRC)/patched
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); root = sys.argv[2] + "/"; bench = design["bench"]; \
	  design["files"], design["inc"], design["model"] = [root + f for f in design["files"]], [root + f for f in design["inc"]], root + design["model"]; \
	  bench["files"], bench["inc"] = [root + f for f in bench["files"]], [root + f for f in bench["inc"]]; \
	  json.dump(design, open(sys.argv[3], "w"), indent=2)' $(ECO_SRC)/$(notdir $(DESIGN)) $(ECO_SRC) $@

# the whole sign-off of the late change, in a folder of its own
signoff-eco: $(ECO_LAYOUT_DIR)/eco.gds $(ECO_SYNTH_DIR)/kazbek_ed.v $(ECO_DIR)/design.json
	signoff run $(ECO_CONFIG) -D base=$(patsubst %/,%,$(dir $(ECO_BASE))) -j $(WHOLE_JOBS) \
	  $(SIGNOFF_FLAGS) --out $(ECO_DIR)/signoff; status=$$?; \
	  python3 scripts/signoff_paths.py $(ECO_DIR)/signoff --text || status=1; exit $$status

.PHONY: eco-rtl eco eco-frozen eco-grid signoff-eco signoff-base

# The path classes that bind the 112 Gb/s grade (the fit divider, the link error counters, the SRAM clock-gate
# enables, the PRBS and bin-add loops, the late change's admission test and sum_flag), read by the layout
# flow's timer on each revision's routed database and, once their whole sign-off runs exist, by the sign-off's
# own netlist, parasitics and constraints
PATHS_DIR := $(BUILD)/paths
path_signoff_base := build/signoff/$(CONFIG_NAME)/timing/func/SS
path_signoff_eco := $(ECO_DIR)/signoff/timing/func/SS

path-classes: $(FLOW_DIR)/finish.odb $(ECO_LAYOUT_DIR)/eco.odb scripts/path_classes.tcl
	@mkdir -p $(PATHS_DIR)
	@for revision in base eco; do \
	  if test $$revision = base; then layout=$(FLOW_DIR)/finish; else layout=$(ECO_LAYOUT_DIR)/eco; fi; \
	  PATHS_FROM=flow FLOW_IN=$$layout.odb PATHS_SPEF=$$layout.spef \
	    $(call run_layout_script,scripts/path_classes.tcl,$(PATHS_DIR)/$${revision}_flow.log) \
	    || { grep FAIL $(PATHS_DIR)/$${revision}_flow.log; exit 1; }; \
	  grep '^PATH' $(PATHS_DIR)/$${revision}_flow.log | sed "s/^PATH/$$revision flow:/"; \
	done
	@for revision in base eco; do \
	  if test $$revision = base; then folder=$(path_signoff_base); else folder=$(path_signoff_eco); fi; \
	  test -e $$folder/sta.tcl || { echo "$$revision sign-off: no whole run in $$folder"; continue; }; \
	  PATHS_FROM=signoff PATHS_SIGNOFF=$$folder openroad -no_init -no_splash -exit -threads $(THREADS) \
	    scripts/path_classes.tcl > $(PATHS_DIR)/$${revision}_signoff.log 2>&1 \
	    || { grep FAIL $(PATHS_DIR)/$${revision}_signoff.log; exit 1; }; \
	  grep '^PATH' $(PATHS_DIR)/$${revision}_signoff.log | sed "s/^PATH/$$revision sign-off:/"; \
	done

.PHONY: path-classes

# hand-off views of both revisions for chip integration, each in build/handoff/REVISION: the routed database
# (.odb and .def), GDS, abstract LEF, netlist, Liberty and SPEF at each corner, the constraints of both modes and
# the PHY pin order; and in build/handoff the PHY black box that faces the south edge
HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_REVISIONS := base eco
handoff_layout_base := $(FLOW_DIR)/finish
handoff_layout_eco := $(ECO_LAYOUT_DIR)/eco
# the netlist and parasitics that the last stage of each revision writes beside its database
$(FLOW_DIR)/finish.v $(FLOW_DIR)/finish.spef: $(FLOW_DIR)/finish.odb ;
$(ECO_LAYOUT_DIR)/eco.v $(ECO_LAYOUT_DIR)/eco.spef: $(ECO_LAYOUT_DIR)/eco.odb ;
handoff_views = $(addprefix $(HANDOFF_DIR)/$(1)/kazbek_ed,.odb .def .gds .lef .v _func.sdc _shift.sdc _phy_pins.txt \
  _scan_chains.txt) \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(1)/kazbek_ed_$(corner).lib $(HANDOFF_DIR)/$(1)/kazbek_ed_$(corner).spef)
PHY_VIEWS := $(HANDOFF_DIR)/kazbek_ed_phy.lef $(HANDOFF_DIR)/kazbek_ed_phy.v
HANDOFF_VIEWS := $(foreach revision,$(HANDOFF_REVISIONS),$(call handoff_views,$(revision))) $(PHY_VIEWS)

# The timing views are written from the delivered constraints without their driving cell, which the model
# would count into every arc. ASAP7 has one set of RC rules, so every corner takes the same extraction.
define handoff_revision
$(HANDOFF_DIR)/$(1) $(HANDOFF_DIR)/$(1)/work:
	@mkdir -p $$@

$(HANDOFF_DIR)/$(1)/kazbek_ed.%: $(2).% | $(HANDOFF_DIR)/$(1)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/kazbek_ed_%.spef: $(2).spef | $(HANDOFF_DIR)/$(1)
	cp $$< $$@

$(HANDOFF_DIR)/$(1)/kazbek_ed_%.sdc: $(2).odb $(2).spef $(SDC_DIR)/%.sdc constraints/kazbek_ed.sdc \
  scripts/write_constraints.tcl flow/settings.tcl | $(HANDOFF_DIR)/$(1)/work
	CONSTRAINTS_MODE=$$* CONSTRAINTS_OUT=$$@ VIEW_LAYOUT=$(2).odb VIEW_SPEF=$(2).spef FLOW_THREADS=$(THREADS) \
	  $$(call run_layout_script,scripts/write_constraints.tcl,$(HANDOFF_DIR)/$(1)/work/constraints_$$*.log)

$(HANDOFF_DIR)/$(1)/kazbek_ed_phy_pins.txt: $(2).def scripts/phy_pin_order.py | $(HANDOFF_DIR)/$(1)
	python3 scripts/phy_pin_order.py $$< $$@

$(HANDOFF_DIR)/$(1)/work/model_func.sdc: $(HANDOFF_DIR)/$(1)/kazbek_ed_func.sdc | $(HANDOFF_DIR)/$(1)/work
	grep -v '^set_driving_cell' $$< > $$@
endef

# one session a corner, the abstract with the first: $(call handoff_corner,REVISION,LAYOUT,CORNER,LEF)
define handoff_corner
$(HANDOFF_DIR)/$(1)/kazbek_ed_$(3).lib $(4) &: $(2).odb $(2).spef $(HANDOFF_DIR)/$(1)/work/model_func.sdc \
  scripts/write_timing_view.tcl flow/settings.tcl | $(HANDOFF_DIR)/$(1)
	VIEW_CORNER=$(3) VIEW_LAYOUT=$(2).odb VIEW_SPEF=$(2).spef VIEW_SDC=$(HANDOFF_DIR)/$(1)/work/model_func.sdc \
	  VIEW_LIBERTY=$(HANDOFF_DIR)/$(1)/kazbek_ed_$(3).lib VIEW_LEF=$(4) FLOW_THREADS=$(THREADS) \
	  $$(call run_layout_script,scripts/write_timing_view.tcl,$(HANDOFF_DIR)/$(1)/work/view_$(3).log)
endef

$(foreach revision,$(HANDOFF_REVISIONS),\
  $(eval $(call handoff_revision,$(revision),$(handoff_layout_$(revision))))\
  $(eval $(call handoff_corner,$(revision),$(handoff_layout_$(revision)),$(firstword $(HANDOFF_CORNERS)),$(HANDOFF_DIR)/$(revision)/kazbek_ed.lef))\
  $(foreach corner,$(wordlist 2,$(words $(HANDOFF_CORNERS)),$(HANDOFF_CORNERS)),\
    $(eval $(call handoff_corner,$(revision),$(handoff_layout_$(revision)),$(corner),))))

# The PHY black box is drawn from the base; the late change keeps every pin, and the check below holds both.
$(PHY_VIEWS) &: $(FLOW_DIR)/finish.def scripts/phy_blackbox.py | $(HANDOFF_DIR)/base
	python3 scripts/phy_blackbox.py $< $(PHY_VIEWS)

# Scan chain description of each revision, walked on its routed database, and the late change's own scan
# flush, which the description is read back against
ECO_SCAN_DIR := $(ECO_DIR)/scan_flush
scan_flush_dir_base := $(SCAN_DIR)
scan_flush_dir_eco := $(ECO_SCAN_DIR)

$(eval $(call scan_flush,$(ECO_LAYOUT_DIR)/eco.odb,$(ECO_SCAN_DIR),scan_flush_eco))

scan-flush-eco: $(ECO_SCAN_DIR)/passed

define handoff_scan_chains
$(HANDOFF_DIR)/$(1)/kazbek_ed_scan_chains.txt: $(2).odb scripts/write_scan_chains.tcl scripts/scan_chain_walk.tcl \
  | $(HANDOFF_DIR)/$(1)/work
	SCAN_LAYOUT=$(2).odb SCAN_DESCRIPTION=$$@ \
	  $$(call run_layout_script,scripts/write_scan_chains.tcl,$(HANDOFF_DIR)/$(1)/work/scan_chains.log) \
	  || { grep -E '^FAIL|ERROR' $(HANDOFF_DIR)/$(1)/work/scan_chains.log; exit 1; }
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_scan_chains,$(revision),$(handoff_layout_$(revision)))))

scan-chains-check: $(foreach revision,$(HANDOFF_REVISIONS),$(HANDOFF_DIR)/$(revision)/kazbek_ed_scan_chains.txt \
  $(scan_flush_dir_$(revision))/passed) scripts/check_scan_chains.py
	@$(foreach revision,$(HANDOFF_REVISIONS),\
	  python3 scripts/check_scan_chains.py $(HANDOFF_DIR)/$(revision)/kazbek_ed_scan_chains.txt \
	    $(scan_flush_dir_$(revision))/chains.txt $(scan_flush_dir_$(revision))/run.log \
	    | sed 's/^/$(revision) scan chains: /' || exit 1;)

# The description of the base with one length changed, and with two scan outputs swapped, must fail the
# read-back. Each layout fault below must stop the description with its own message and leave no file.
SCAN_FAULT_DIR := $(HANDOFF_DIR)/base/work/scan_faults
SCAN_LAYOUT_FAULTS := break fork swap unconnected
scan_fault_break := FAIL chain 3: breaks after
scan_fault_fork := FAIL chain 6: forks after
scan_fault_swap := FAIL chain 1: ends on scan_out\[2\]
scan_fault_unconnected := FAIL chain 4: scan_in\[4\] is not connected

scan-chains-check-fail: $(HANDOFF_DIR)/base/kazbek_ed_scan_chains.txt $(SCAN_DIR)/passed scripts/check_scan_chains.py \
  scripts/scan_chain_faults.tcl scripts/write_scan_chains.tcl
	@mkdir -p $(SCAN_FAULT_DIR)
	@awk '$$1 == 3 { $$5 += 1 } { print }' $< > $(SCAN_FAULT_DIR)/length.txt
	@awk '$$1 == 5 { $$3 = "scan_out[6]" } $$1 == 6 { $$3 = "scan_out[5]" } { print }' $< > $(SCAN_FAULT_DIR)/ports.txt
	@for fault in length ports; do \
	  if cmp -s $< $(SCAN_FAULT_DIR)/$$fault.txt || python3 scripts/check_scan_chains.py $(SCAN_FAULT_DIR)/$$fault.txt \
	    $(SCAN_DIR)/chains.txt $(SCAN_DIR)/run.log > $(SCAN_FAULT_DIR)/$$fault.log; then \
	    echo "a description with a wrong $$fault passed the read-back"; exit 1; fi; \
	  grep -E '^FAIL|passed' $(SCAN_FAULT_DIR)/$$fault.log | sed "s/^/wrong $$fault: /"; \
	done
	@$(foreach fault,$(SCAN_LAYOUT_FAULTS),\
	  SCAN_LAYOUT=$(handoff_layout_base).odb SCAN_FAULT=$(fault) SCAN_FAULT_OUT=$(SCAN_FAULT_DIR)/$(fault).odb \
	    $(call run_layout_script,scripts/scan_chain_faults.tcl,$(SCAN_FAULT_DIR)/$(fault).log) || exit 1; \
	  rm -f $(SCAN_FAULT_DIR)/$(fault).txt; \
	  if SCAN_LAYOUT=$(SCAN_FAULT_DIR)/$(fault).odb SCAN_DESCRIPTION=$(SCAN_FAULT_DIR)/$(fault).txt \
	    $(call run_layout_script,scripts/write_scan_chains.tcl,$(SCAN_FAULT_DIR)/chains_$(fault).log); then \
	    echo "layout fault $(fault): the description was written"; exit 1; fi; \
	  grep '^FAIL chain' $(SCAN_FAULT_DIR)/chains_$(fault).log | sed 's/^/layout fault $(fault): /'; \
	  grep -q '^$(scan_fault_$(fault))' $(SCAN_FAULT_DIR)/chains_$(fault).log && test ! -e $(SCAN_FAULT_DIR)/$(fault).txt \
	    || { echo "layout fault $(fault): no '$(scan_fault_$(fault))'"; exit 1; };)
	@rm -f $(SCAN_FAULT_DIR)/*.odb

.PHONY: scan-flush-eco scan-chains-check scan-chains-check-fail

handoff: $(HANDOFF_VIEWS)

# each revision's views read back by the open timer, one corner or mode a session: pins of LEF, Liberty and
# netlist with a small top around the block, the netlist with its parasitics and each mode's constraints, and
# the PHY black box abutted to the block
TECH_LEF := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7/lef/asap7_tech_1x_201209.lef
phy_check = python3 scripts/check_abutment.py --block-lef $(HANDOFF_DIR)/$(1)/kazbek_ed.lef \
  --phy-lef $(HANDOFF_DIR)/kazbek_ed_phy.lef --block-verilog $(HANDOFF_DIR)/$(1)/kazbek_ed.v \
  --phy-verilog $(HANDOFF_DIR)/kazbek_ed_phy.v --order $(HANDOFF_DIR)/$(1)/kazbek_ed_phy_pins.txt \
  --tech-lef $(TECH_LEF) --work $(HANDOFF_DIR)/$(1)/work
# Yosys only warns when a port width differs, so -e makes that warning an error.
phy_elaborate = read_verilog -lib $(HANDOFF_DIR)/$(1)/kazbek_ed.v; read_verilog -lib $(HANDOFF_DIR)/kazbek_ed_phy.v; \
  read_verilog tests/phy_top.v; hierarchy -check -top phy_top; check -assert

handoff-check: $(HANDOFF_VIEWS) scripts/check_handoff_views.tcl scripts/check_handoff_netlist.tcl tests/handoff_top.v \
  scripts/check_abutment.py tests/phy_top.v scripts/check_view_corners.py scan-chains-check scan-chains-check-fail
	@for revision in $(HANDOFF_REVISIONS); do \
	  work=$(HANDOFF_DIR)/$$revision/work; \
	  for corner in $(HANDOFF_CORNERS); do \
	    HANDOFF_DIR=$(HANDOFF_DIR)/$$revision HANDOFF_TOP=tests/handoff_top.v CHECK_CORNER=$$corner openroad -no_init \
	      -no_splash -exit -threads $(THREADS) scripts/check_handoff_views.tcl > $$work/check_$$corner.log 2>&1; status=$$?; \
	    grep -E '^(FAIL|Error|[0-9]+ passed)' $$work/check_$$corner.log | sed "s/^/$$revision $$corner: /"; \
	    test $$status -eq 0 || exit 1; \
	  done; \
	  python3 scripts/check_view_corners.py $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$$revision/kazbek_ed_$(corner).lib) \
	    > $$work/corners.log 2>&1 || { grep FAIL $$work/corners.log | head -n 5; exit 1; }; \
	    tail -n 1 $$work/corners.log | sed "s/^/$$revision views by corner: /"; \
	  for mode in func shift; do \
	    HANDOFF_DIR=$(HANDOFF_DIR)/$$revision CHECK_MODE=$$mode openroad -no_init -no_splash -exit -threads $(THREADS) \
	      scripts/check_handoff_netlist.tcl > $$work/check_$$mode.log 2>&1 || { tail -n 3 $$work/check_$$mode.log; exit 1; }; \
	    grep -E '^(Found [0-9]+ unann|unannotated|worst slack)' $$work/check_$$mode.log | sed "s/^/$$revision $$mode: /"; \
	  done; \
	done
	@# Read without its parasitics, the netlist has loaded drivers without them, which must fail.
	@HANDOFF_DIR=$(HANDOFF_DIR)/base CHECK_MODE=func CHECK_WITHOUT_SPEF=1 openroad -no_init -no_splash -exit -threads $(THREADS) \
	  scripts/check_handoff_netlist.tcl > $(HANDOFF_DIR)/base/work/unannotated_demo.log 2>&1; test $$? -eq 1 \
	  && grep -q '^FAIL unannotated drivers: [0-9]* of [0-9]* have loads' $(HANDOFF_DIR)/base/work/unannotated_demo.log \
	  && grep '^FAIL unannotated' $(HANDOFF_DIR)/base/work/unannotated_demo.log | cut -c 1-100 \
	  | sed 's/^/netlist without parasitics: /'
	@$(foreach revision,$(HANDOFF_REVISIONS),\
	  $(call phy_check,$(revision)) > $(HANDOFF_DIR)/$(revision)/work/abutment.log \
	    || { grep FAIL $(HANDOFF_DIR)/$(revision)/work/abutment.log; exit 1; }; \
	  grep -E 'passed, [0-9]+ failed' $(HANDOFF_DIR)/$(revision)/work/abutment.log | sed 's/^/$(revision) abutment: /'; \
	  yosys -q -e Resizing -l $(HANDOFF_DIR)/$(revision)/work/elaborate.log -p '$(call phy_elaborate,$(revision))' \
	    || exit 1; echo "$(revision) top with the PHY black box: elaborated";)
	@# The slow view given in place of the fast one, as a session with several corners loaded writes it, must fail.
	@python3 scripts/check_view_corners.py $(foreach corner,$(filter-out $(lastword $(HANDOFF_CORNERS)),$(HANDOFF_CORNERS)),\
	  $(HANDOFF_DIR)/base/kazbek_ed_$(corner).lib) $(HANDOFF_DIR)/base/kazbek_ed_$(firstword $(HANDOFF_CORNERS)).lib \
	  > $(HANDOFF_DIR)/base/work/corners_demo.log; test $$? -eq 1 \
	  && tail -n 1 $(HANDOFF_DIR)/base/work/corners_demo.log | sed 's/^/slow view as the fast one: /'
	@# A copy of the PHY view with two pins swapped must fail the order check.
	@$(call phy_check,base) --swap-demo $(HANDOFF_DIR)/base/work/kazbek_ed_phy_swapped.lef \
	  > $(HANDOFF_DIR)/base/work/swap_demo.log; status=$$?; grep '^FAIL' $(HANDOFF_DIR)/base/work/swap_demo.log \
	  | sed 's/^/two pins swapped: /'; test $$status -eq 1 && grep -q '^FAIL same order along x' $(HANDOFF_DIR)/base/work/swap_demo.log

.PHONY: handoff handoff-check

# The 112 Gb/s grade's views against the released grade's, built first if they are missing: each revision's
# LEF equal to the released one, its SS view's clk_main minimum period within the grade's period, and its mean
# clk_main arrivals (all registers, and the PHY registers) within ARRIVAL_TOLERANCE ps of the released ones at
# SS, TT and FF. Then the same check on a copy of the base views with a pin moved in the LEF, a minimum period
# of 999 ps and a mean arrival 999 ps at SS, which must fail on exactly those three.
RELEASED_HANDOFF := build/handoff
ARRIVAL_TOLERANCE := 5
GRADE_PERIOD_PS = $(shell python3 -c 'print(round(1000 * $(BENCH_PERIOD), 1))')
GRADE_BAD_DIR := $(HANDOFF_DIR)/bad

handoff-grade: $(HANDOFF_VIEWS) scripts/check_grade_handoff.py
	@test $(GRADE) != 106 || { echo "handoff-grade compares another grade with the released one: GRADE=112"; exit 1; }
	$(MAKE) --no-print-directory GRADE=106 handoff
	python3 scripts/check_grade_handoff.py $(RELEASED_HANDOFF) $(HANDOFF_DIR) $(GRADE_PERIOD_PS) $(ARRIVAL_TOLERANCE) \
	  $(HANDOFF_REVISIONS) | tee $(HANDOFF_DIR)/grade_check.txt; test $${PIPESTATUS[0]} -eq 0
	@rm -rf $(GRADE_BAD_DIR) && mkdir -p $(GRADE_BAD_DIR)/base
	@sed '0,/RECT /s/RECT \([0-9.]*\) /RECT 1\1 /' $(HANDOFF_DIR)/base/kazbek_ed.lef > $(GRADE_BAD_DIR)/base/kazbek_ed.lef
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	  open(sys.argv[2], "w").write(re.sub(r"(minimum_period;\s*(?:rise|fall)_constraint\(scalar\) \{\s*values\(\")[0-9.]+", r"\g<1>999.0", text))' \
	  $(HANDOFF_DIR)/base/kazbek_ed_SS.lib $(GRADE_BAD_DIR)/base/kazbek_ed_SS.lib
	@sed 's/^# clk_main mean arrival: SS [0-9.]*,/# clk_main mean arrival: SS 999.0,/' $(HANDOFF_DIR)/base/kazbek_ed_func.sdc \
	  > $(GRADE_BAD_DIR)/base/kazbek_ed_func.sdc
	@if python3 scripts/check_grade_handoff.py $(RELEASED_HANDOFF) $(GRADE_BAD_DIR) $(GRADE_PERIOD_PS) $(ARRIVAL_TOLERANCE) base \
	  > $(GRADE_BAD_DIR)/check.txt; then echo "handoff-grade: the faulty views passed"; exit 1; fi
	@grep '^FAIL' $(GRADE_BAD_DIR)/check.txt | sed 's/^/faulty views: /'
	@test "$$(grep '^FAIL' $(GRADE_BAD_DIR)/check.txt | cut -d: -f1 | tr '\n' ,)" = \
	  "FAIL base LEF equals the released one,FAIL base SS minimum period,FAIL base mean arrival SS," \
	  || { echo "handoff-grade: the faulty views must fail on exactly the LEF, the period and the SS arrival"; exit 1; }

