# ----------------------------------------------------------------------------
# Makefile   build, layout, checks and sign-off of gusty_tof
# ----------------------------------------------------------------------------

include tools/tools.mk

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DATA_WIDTH    ?= 14
THREADS       ?= 4
BUILD         ?= build
SCAN_SWAP_TCL ?= flow/scan_swap.tcl
SCAN_STITCH_TCL ?= flow/scan_stitch.tcl
OPENROAD      ?= openroad

SYNTH_DIR  := $(BUILD)/synth
LAYOUT_DIR := $(BUILD)/layout
REPORT_DIR := $(BUILD)/reports

RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SDC  := constraints/flow.sdc
SDC_FILES := $(wildcard constraints/*.sdc)

.PHONY: all synth floorplan place check-floorplan picture versions clean FORCE
all: place

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage depends on a stamp that holds the hashes of its inputs and its
# settings. The stamp is rewritten only when they change, so a stage runs
# again on new content and not on a new file date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Runs one step with its log, and shows the end of the log when it fails
define run
	@mkdir -p $(@D) $(REPORT_DIR)
	@echo "$(2): $(3)"
	@$(1) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
endef

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synth: $(SYNTH_DIR)/gusty_tof.v

# Register-level clock gates: the smallest bank, and the registers whose
# enable is not shown high during their reset (scripts/gate_reset.py)
GATE_MIN_BITS := 4
GATE_EXCEPT   := constraints/gating_except.txt
SYNTH_VIEWS   := tools/clock_mux_synth.sv
SYNTH_SDC     := constraints/synth.sdc
GATE_ENV       = SYNTH_GATE_MIN_BITS=$(GATE_MIN_BITS) SYNTH_GATE_EXCEPT=$(GATE_EXCEPT)
GATE_RESET_LIBS = $(foreach lib,$(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                    $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                    $(foreach size,512x32 512x64 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_typ_1p20V_25C.lib),\
                    --liberty $(lib))
SYNTH_ENV      = SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(THREADS) DATA_WIDTH=$(DATA_WIDTH) \
                 SYNTH_SOURCES="$(RTL_FILES)" SYNTH_SDC=$(SYNTH_SDC) $(GATE_ENV)

$(SYNTH_DIR)/inputs.sha256: $(RTL_FILES) $(SDC_FILES) $(GATE_EXCEPT) $(SYNTH_VIEWS) tools/synth.tcl \
                            scripts/clock_mux_insert.py design.json FORCE
	$(call stamp,DATA_WIDTH=$(DATA_WIDTH) GATE_MIN_BITS=$(GATE_MIN_BITS))

# The test clock muxes go back in after synthesis, and every inferred gate
# must be open while its registers are in reset
$(SYNTH_DIR)/gusty_tof.v: $(SYNTH_DIR)/inputs.sha256
	$(call run,$(SYNTH_ENV) $(SYNTHESIS),synthesis,$(SYNTH_DIR)/synth.log)
	python3 scripts/clock_mux_insert.py $(SYNTH_DIR)/gusty_tof.synth.v $(SYNTH_DIR)/gusty_tof.v.new
	python3 scripts/gate_reset.py --netlist $(SYNTH_DIR)/gusty_tof.v.new $(GATE_RESET_LIBS) \
	  --report $(SYNTH_DIR)/gate_reset.txt --except $(SYNTH_DIR)/gating_except.txt --check
	mv $(SYNTH_DIR)/gusty_tof.v.new $@
	@cat $(SYNTH_DIR)/summary.txt

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

LAYOUT_ENV  = SDC_FILE=$(FLOW_SDC) NUM_THREADS=$(THREADS) REPORT_DIR=$(REPORT_DIR) SCAN_SWAP_TCL=$(SCAN_SWAP_TCL) \
              SCAN_STITCH_TCL=$(SCAN_STITCH_TCL)
LAYOUT_DEPS = flow/setup.tcl $(SDC_FILES)

floorplan: $(LAYOUT_DIR)/1_floorplan.odb

$(LAYOUT_DIR)/1_floorplan.sha256: $(SYNTH_DIR)/gusty_tof.v flow/floorplan.tcl flow/pads.tcl flow/macros.tcl flow/pdn.tcl \
                                  $(SCAN_SWAP_TCL) $(LAYOUT_DEPS) FORCE
	$(call stamp,SCAN_SWAP_TCL=$(SCAN_SWAP_TCL))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha256
	$(call run,$(LAYOUT_ENV) NETLIST=$(SYNTH_DIR)/gusty_tof.v LAYOUT_OUT=$(basename $@) \
	  $(LAYOUT) flow/floorplan.tcl,floorplan,$(basename $@).log)

place: $(LAYOUT_DIR)/2_3_place_detail.odb

$(LAYOUT_DIR)/2_1_place_global.sha256: $(LAYOUT_DIR)/1_floorplan.odb flow/place_global.tcl $(SCAN_STITCH_TCL) $(LAYOUT_DEPS) FORCE
	$(call stamp,SCAN_STITCH_TCL=$(SCAN_STITCH_TCL))

$(LAYOUT_DIR)/2_1_place_global.odb: $(LAYOUT_DIR)/2_1_place_global.sha256
	$(call run,$(LAYOUT_ENV) LAYOUT_IN=$(LAYOUT_DIR)/1_floorplan.odb LAYOUT_OUT=$(basename $@) \
	  $(LAYOUT) flow/place_global.tcl,global placement,$(basename $@).log)

$(LAYOUT_DIR)/2_2_place_repair.sha256: $(LAYOUT_DIR)/2_1_place_global.odb flow/place_repair.tcl $(LAYOUT_DEPS) FORCE
	$(call stamp)

$(LAYOUT_DIR)/2_2_place_repair.odb: $(LAYOUT_DIR)/2_2_place_repair.sha256
	$(call run,$(LAYOUT_ENV) LAYOUT_IN=$(LAYOUT_DIR)/2_1_place_global.odb LAYOUT_OUT=$(basename $@) \
	  $(LAYOUT) flow/place_repair.tcl,repair,$(basename $@).log)

$(LAYOUT_DIR)/2_3_place_detail.sha256: $(LAYOUT_DIR)/2_2_place_repair.odb flow/place_detail.tcl $(LAYOUT_DEPS) FORCE
	$(call stamp)

$(LAYOUT_DIR)/2_3_place_detail.odb: $(LAYOUT_DIR)/2_3_place_detail.sha256
	$(call run,$(LAYOUT_ENV) LAYOUT_IN=$(LAYOUT_DIR)/2_2_place_repair.odb LAYOUT_OUT=$(basename $@) \
	  $(LAYOUT) flow/place_detail.tcl,detailed placement,$(basename $@).log)
	@grep -E "^(worst slack|tns)" $(basename $@).log

# ----------------------------------------------------------------------------
# Clock tree, routing and final views
# ----------------------------------------------------------------------------

FINAL_DIR := $(BUILD)/final
GDS_DIR   := $(BUILD)/gds

.PHONY: cts route-global route eco finish gds signoff

cts:          $(LAYOUT_DIR)/3_cts.odb
route-global: $(LAYOUT_DIR)/4_route_global.odb
route:        $(LAYOUT_DIR)/5_route_detail.odb
eco:          $(LAYOUT_DIR)/6_eco.odb
finish:       $(FINAL_DIR)/gusty_tof.def $(FINAL_DIR)/gusty_tof.png
gds:          $(FINAL_DIR)/gusty_tof.gds

$(LAYOUT_DIR)/3_cts.sha256: $(LAYOUT_DIR)/2_3_place_detail.odb flow/cts.tcl flow/clock_balance.tcl flow/sram_clock.tcl flow/sram_schedule.tcl \
                          flow/gate_first.tcl flow/delay_chains.tcl flow/scan_clock.tcl flow/wire_rc.tcl $(LAYOUT_HOOKS) $(LAYOUT_DEPS) FORCE
	$(call stamp,$(LAYOUT_OPTIONS))

$(LAYOUT_DIR)/3_cts.odb: $(LAYOUT_DIR)/3_cts.sha256
	$(call run,$(LAYOUT_ENV) $(LAYOUT_OPTIONS) LAYOUT_IN=$(LAYOUT_DIR)/2_3_place_detail.odb LAYOUT_OUT=$(basename $@) \
	  $(LAYOUT) flow/cts.tcl,clock tree,$(basename $@).log)
	@grep -E "^(worst slack|tns)" $(basename $@).log | tail -n 4

$(LAYOUT_DIR)/4_route_global.sha256: $(LAYOUT_DIR)/3_cts.odb flow/route_global.tcl flow/wire_rc.tcl $(LAYOUT_DEPS) FORCE
	$(call stamp,$(LAYOUT_OPTIONS))

$(LAYOUT_DIR)/4_route_global.odb: $(LAYOUT_DIR)/4_route_global.sha256
	$(call run,$(LAYOUT_ENV) $(LAYOUT_OPTIONS) LAYOUT_IN=$(LAYOUT_DIR)/3_cts.odb LAYOUT_OUT=$(basename $@) \
	  $(LAYOUT) flow/route_global.tcl,global route,$(basename $@).log)
	@grep -E "^(worst slack|tns)|GRT-9011" $(basename $@).log | tail -n 5

$(LAYOUT_DIR)/5_route_detail.sha256: $(LAYOUT_DIR)/4_route_global.odb flow/route_detail.tcl $(LAYOUT_DEPS) FORCE
	$(call stamp,$(LAYOUT_OPTIONS))

$(LAYOUT_DIR)/5_route_detail.odb: $(LAYOUT_DIR)/5_route_detail.sha256
	$(call run,$(LAYOUT_ENV) $(LAYOUT_OPTIONS) LAYOUT_IN=$(LAYOUT_DIR)/4_route_global.odb LAYOUT_OUT=$(basename $@) \
	  $(LAYOUT) flow/route_detail.tcl,detailed route,$(basename $@).log)
	@grep -E "DRT-0199" $(basename $@).log | tail -n 1

$(LAYOUT_DIR)/6_eco.sha256: $(LAYOUT_DIR)/5_route_detail.odb flow/eco.tcl flow/extract.tcl flow/wire_rc.tcl $(LAYOUT_DEPS) FORCE
	$(call stamp,$(LAYOUT_OPTIONS))

# Each mode is repaired in a session of its own, on its own constraints and
# on parasitics extracted as sign-off extracts them (spec 5.4)
ECO_MODE_RUN = $(LAYOUT_ENV) $(LAYOUT_OPTIONS) OPENROAD="$(OPENROAD)" SDC_FILE=constraints/$(1).sdc ECO_MODE=$(1) \
               LAYOUT_IN=$(2) LAYOUT_OUT=$(3) $(LAYOUT) flow/eco.tcl

$(LAYOUT_DIR)/6_eco.odb: $(LAYOUT_DIR)/6_eco.sha256
	$(call run,$(call ECO_MODE_RUN,func,$(LAYOUT_DIR)/5_route_detail.odb,$(LAYOUT_DIR)/6_eco_func),timing repair in func mode,$(LAYOUT_DIR)/6_eco_func.log)
	@grep -E "^(routed|after repair):" $(LAYOUT_DIR)/6_eco_func.log
	$(call run,$(call ECO_MODE_RUN,shift,$(LAYOUT_DIR)/6_eco_func.odb,$(basename $@)),timing repair in shift mode,$(basename $@).log)
	@grep -E "^(routed|after repair):" $(basename $@).log
	@$(MAKE) --no-print-directory eco-timing

# The repair's own timer reads setup 14 to 20 ps under sign-off's on the same
# parasitics (run 034), so the ECO's figures come from the open timer, each
# mode and corner in a session of its own on the ECO's last extraction
ECO_TIMING_DIR := $(REPORT_DIR)/eco_timing

.PHONY: eco-timing
eco-timing:
	@mkdir -p $(ECO_TIMING_DIR)
	@for view in func:slow func:fast shift:slow shift:fast; do \
	  mode=$${view%%:*}; corner=$${view#*:}; out=$(ECO_TIMING_DIR)/$${mode}_$$corner.txt; \
	  TIMING_DEF=$(LAYOUT_DIR)/6_eco.def TIMING_SPEF=$(LAYOUT_DIR)/6_eco_$$corner.spef TIMING_SDC=constraints/$$mode.sdc \
	    TIMING_CORNER=$$corner TIMING_MODE=$$mode TIMING_THREADS=$(THREADS) TIMING_OUT=$$out \
	    $(OPENROAD) -no_init -exit scripts/timing_view.tcl > $$out.log 2>&1 || { tail -n 5 $$out.log; exit 1; }; \
	  grep -E "^worst" $$out | sed "s/^/ECO $$mode $$corner: /"; \
	done

$(LAYOUT_DIR)/7_finish.sha256: $(LAYOUT_DIR)/6_eco.odb flow/finish.tcl $(LAYOUT_DEPS) FORCE
	$(call stamp)

$(FINAL_DIR)/gusty_tof.def: $(LAYOUT_DIR)/7_finish.sha256
	$(call run,$(LAYOUT_ENV) LAYOUT_IN=$(LAYOUT_DIR)/6_eco.odb FINAL_DIR=$(FINAL_DIR) \
	  $(LAYOUT) flow/finish.tcl,fill cells and final views,$(LAYOUT_DIR)/7_finish.log)
	@grep -E "check_drc|ANT-0002" $(LAYOUT_DIR)/7_finish.log

$(FINAL_DIR)/gusty_tof.png: $(FINAL_DIR)/gusty_tof.def flow/picture.tcl
	$(call run,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$< PICTURE_PNG=$(abspath $@) \
	  $(OPENROAD) -no_init -exit flow/picture.tcl,picture,$(FINAL_DIR)/gusty_tof.png.log)
	@test -s $@ || { echo "no picture written"; exit 1; }

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The routed DEF is streamed with the kit's layouts of its cells, the kit's
# seal ring is added around the die, and density fill goes inside it.
PLATFORM_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2
KIT_DIR        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_KLAYOUT    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
SRAM_MACROS    := RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)

GDS_LEF   := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
             $(PLATFORM_DIR)/lef/sg13g2_io.lef $(PLATFORM_DIR)/lef/bondpad_70x70.lef \
             $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/lef/$(macro).lef)
CELL_GDS  := $(KIT_DIR)/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(KIT_DIR)/sg13g2_io/gds/sg13g2_io.gds \
             $(PLATFORM_DIR)/gds/bondpad_70x70.gds \
             $(foreach macro,$(SRAM_MACROS),$(KIT_DIR)/sg13g2_sram/gds/$(macro).gds)
PAD_CELLS := sg13g2_IOPad.*|sg13g2_Corner|sg13g2_Filler.*|bondpad_.*

$(GDS_DIR)/sealring.gds: $(FINAL_DIR)/gusty_tof.def
	@mkdir -p $(@D)
	die=$$(awk '/^UNITS DISTANCE/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit; exit}' $<); \
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts/sealring.py \
	  -rd width=$${die% *} -rd height=$${die#* } -rd output=$(abspath $@) > $(GDS_DIR)/sealring.log 2>&1
	@test -s $@ || { echo "no seal ring written"; exit 1; }

$(GDS_DIR)/merged.gds: $(FINAL_DIR)/gusty_tof.def $(GDS_DIR)/sealring.gds scripts/gds_merge.py
	$(call run,$(KLAYOUT_PYTHON) scripts/gds_merge.py --def $< $(addprefix --lef ,$(GDS_LEF)) \
	  $(addprefix --gds ,$(CELL_GDS)) --map $(PLATFORM_DIR)/sg13g2.map --allow-empty 'RM_IHPSG13_1P_BITKIT_.*' \
	  --seal $(GDS_DIR)/sealring.gds --out $@,GDS merge,$(GDS_DIR)/merge.log)

$(FINAL_DIR)/gusty_tof.gds: $(GDS_DIR)/merged.gds $(FINAL_DIR)/gusty_tof.def scripts/fill.py
	$(call run,$(KLAYOUT_PYTHON) scripts/fill.py --gds $< --def $(FINAL_DIR)/gusty_tof.def \
	  --blocks 'RM_IHPSG13_.*' --pads '$(PAD_CELLS)' --jobs $(THREADS) --out $@,density fill,$(GDS_DIR)/fill.log)
	@grep density $(GDS_DIR)/fill.log

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# Views of the routed chip for integration, with the reports of the own
# checks that go along with them. Each Liberty model is written in a session
# of its own corner and mode.
HANDOFF_DIR     := $(BUILD)/handoff
HANDOFF_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
HANDOFF_MODES   := func shift
HANDOFF_REPORTS := power.txt power_kinds.txt decap_cap.txt gated_share.txt ir.txt ir_VDD.png ir_VSS.png \
                   port_skew.txt scan_chains.txt wide_space.txt

.PHONY: handoff

handoff: $(FINAL_DIR)/gusty_tof.gds flow/views.tcl
	@for report in $(HANDOFF_REPORTS); do \
	  test -s $(REPORT_DIR)/$$report || { echo "handoff: no $(REPORT_DIR)/$$report (make own-checks)"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR)
	@for corner in $(HANDOFF_CORNERS); do for mode in $(HANDOFF_MODES); do \
	  log=$(LAYOUT_DIR)/views_$${mode}_$$corner.log; \
	  echo "views, $$mode at $$corner: $$log"; \
	  $(LAYOUT_ENV) OPENROAD="$(OPENROAD)" VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEWS_DIR=$(HANDOFF_DIR) \
	    LAYOUT_IN=$(FINAL_DIR)/gusty_tof.odb $(LAYOUT) flow/views.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	  test -s $(HANDOFF_DIR)/gusty_tof_$${mode}_$$corner.lib || { echo "no model written, see $$log"; exit 1; }; \
	done; done
	cp $(FINAL_DIR)/gusty_tof.gds $(FINAL_DIR)/gusty_tof.def $(addprefix $(REPORT_DIR)/,$(HANDOFF_REPORTS)) $(HANDOFF_DIR)/
	cd $(HANDOFF_DIR) && sha256sum $$(ls | grep -v SHA256SUMS) > SHA256SUMS
	@ls $(HANDOFF_DIR)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# The configuration reads the default build folder. Every check runs, and the
# own checks, the scan shift, the mutant proofs, the gate assertions and the
# BIST fault run follow it even where it failed. Make runs a line that calls
# $(MAKE) even under -n, so the sign-off command keeps a line of its own, and
# a preview never starts it.
SIGNOFF_JOBS   ?= $(THREADS)
SIGNOFF_ARGS   ?=
SIGNOFF_FAILED := $(BUILD)/signoff.failed

signoff: $(FINAL_DIR)/gusty_tof.gds $(FINAL_DIR)/gusty_tof.png
	@test "$(FINAL_DIR)" = build/final || { echo "sign-off reads build/final: run it with BUILD=build"; exit 1; }
	@rm -f $(SIGNOFF_FAILED)
	signoff run signoff/gusty_tof.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory timing-compare || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory own-checks || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory scan-shift || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory mutant-proofs || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory gate-asserts || touch $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory bist-fault || touch $(SIGNOFF_FAILED)
	@test ! -e $(SIGNOFF_FAILED)

# ----------------------------------------------------------------------------
# Checks and pictures
# ----------------------------------------------------------------------------

check-floorplan: $(LAYOUT_DIR)/2_3_place_detail.odb
	CHECK_DEF=$(LAYOUT_DIR)/2_3_place_detail.def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl \
	  | grep -E "^(PASS|FAIL)|passed"

picture: $(LAYOUT_DIR)/2_3_place_detail.png

# The committed picture of the routed chip, reduced to 1,000 pixels
doc/layout.png: $(FINAL_DIR)/gusty_tof.png
	convert $< -resize 1000x1000 -colors 128 $@

$(LAYOUT_DIR)/%.png: $(LAYOUT_DIR)/%.odb flow/picture.tcl
	$(call run,QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LAYOUT_DIR)/$*.def PICTURE_PNG=$(abspath $@) \
	  $(OPENROAD) -no_init -exit flow/picture.tcl,picture,$(LAYOUT_DIR)/$*.png.log)
	@test -s $@ || { echo "no picture written"; exit 1; }

# The chains are traced and shifted on the routed layout once it exists, else
# on the placed one
SCAN_SHIFT_DEF ?= $(firstword $(wildcard $(BUILD)/final/gusty_tof.def) $(LAYOUT_DIR)/2_3_place_detail.def)

.PHONY: scan-shift
scan-shift: $(LAYOUT_DIR)/2_3_place_detail.odb
	OPENROAD=$(OPENROAD) python3 scripts/scan_shift.py --def $(SCAN_SHIFT_DEF) \
	  --chains $(REPORT_DIR)/scan_chains.txt --out $(BUILD)/scan_shift --simulator "$(GATE_SIM)"

versions:
	@$(TOOL_VERSIONS)

clean:
	rm -rf $(SYNTH_DIR) $(LAYOUT_DIR) $(REPORT_DIR)

# ----------------------------------------------------------------------------
# Own checks
# ----------------------------------------------------------------------------

# Checks of targets that the sign-off command does not measure. They read the
# routed layout once it exists, else the placed one, whose figures are then
# marked as estimates.
CHECK_DEF     ?= $(firstword $(wildcard $(BUILD)/final/gusty_tof.def) $(LAYOUT_DIR)/2_3_place_detail.def)
CHECK_SPEF    ?=
CHECK_SPEF_FAST ?=
SRAM_SCHEDULE ?= flow/sram_schedule.tcl
CHECK_NETLIST ?= $(SYNTH_DIR)/gusty_tof.v
CHECK_DIR     := $(BUILD)/checks

.PHONY: own-checks gated-share xprop-check port-skew clock-tree power-report power-kinds ir-map decap-cap \
  own-checks-inputs

# Every check runs, and the target fails if any of them failed
own-checks:
	@status=0; for check in gated-share clock-mux-check xprop-check port-skew power-report clock-tree clock-tree-shift power-kinds ir-map \
	  decap-cap reset-window wide-space; do \
	  $(MAKE) --no-print-directory $$check || status=1; done; exit $$status

gated-share: $(CHECK_NETLIST)
	python3 scripts/gated_share.py $(CHECK_NETLIST) --report $(REPORT_DIR)/gated_share.txt

# The test clock muxes traced to their pads, after synthesis and, once it
# exists, in the routed netlist
.PHONY: clock-mux-check
clock-mux-check: $(SYNTH_DIR)/gusty_tof.v
	@mkdir -p $(REPORT_DIR)
	python3 scripts/clock_mux_check.py $(SYNTH_DIR)/gusty_tof.v $(wildcard $(BUILD)/final/gusty_tof.v) \
	  --report $(REPORT_DIR)/clock_mux.txt

xprop-check: $(CHECK_NETLIST)
	python3 scripts/xprop_check.py --netlist $(CHECK_NETLIST) --rtl --work $(CHECK_DIR)/xprop \
	  --simulator "$(GATE_SIM)" --report $(REPORT_DIR)/xprop.txt

port-skew:
	@mkdir -p $(REPORT_DIR)
	SKEW_DEF=$(CHECK_DEF) SKEW_SPEF="$(CHECK_SPEF)" SKEW_REPORT=$(REPORT_DIR)/port_skew.txt \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/port_skew.tcl

# Clock power by level is added when the power work folder holds the
# per-instance power of every load
CLOCK_POWER ?= $(if $(wildcard $(CHECK_DIR)/power/idle.instances.txt),$(CHECK_DIR)/power)

clock-tree:
	@mkdir -p $(REPORT_DIR)
	TREE_DEF=$(CHECK_DEF) TREE_SPEF="$(CHECK_SPEF)" TREE_SPEF_FAST="$(CHECK_SPEF_FAST)" TREE_SCHEDULE=$(SRAM_SCHEDULE) \
	  TREE_POWER="$(CLOCK_POWER)" TREE_REPORT=$(REPORT_DIR)/clock_tree.txt \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/clock_tree.tcl

# The same in shift mode, where scan_clk clocks all three trees through the
# test clock muxes
.PHONY: clock-tree-shift
clock-tree-shift:
	@mkdir -p $(REPORT_DIR)
	TREE_MODE=shift TREE_DEF=$(CHECK_DEF) TREE_SPEF="$(CHECK_SPEF)" TREE_SPEF_FAST="$(CHECK_SPEF_FAST)" \
	  TREE_SCHEDULE=$(SRAM_SCHEDULE) TREE_POWER= TREE_REPORT=$(REPORT_DIR)/clock_tree_shift.txt \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/clock_tree.tcl

# Hold repair cells of the routed layout by the stage that added them, their
# master and the kind of endpoint they serve, with sign-off's parasitics
HOLD_DEF       ?= $(BUILD)/final/gusty_tof.def
HOLD_TREE_DEF  ?= $(LAYOUT_DIR)/3_cts.def
HOLD_GR_DEF    ?= $(LAYOUT_DIR)/4_route_global.def
HOLD_SPEF_FAST ?= $(wildcard $(BUILD)/signoff/gusty_tof/parasitics/fast_1p32V_m40C.spef)
HOLD_SPEF_SLOW ?= $(wildcard $(BUILD)/signoff/gusty_tof/parasitics/slow_1p08V_125C.spef)
HOLD_REPORT    ?= $(REPORT_DIR)/hold_cells.txt

.PHONY: hold-cells
hold-cells:
	@mkdir -p $(dir $(HOLD_REPORT))
	HOLD_DEF=$(HOLD_DEF) HOLD_TREE_DEF=$(HOLD_TREE_DEF) HOLD_GR_DEF=$(HOLD_GR_DEF) HOLD_SPEF_FAST="$(HOLD_SPEF_FAST)" \
	  HOLD_SPEF_SLOW="$(HOLD_SPEF_SLOW)" HOLD_REPORT=$(HOLD_REPORT) \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/hold_cells.tcl

power-report:
	python3 scripts/power_report.py --def $(CHECK_DEF) --spef "$(CHECK_SPEF)" --work $(CHECK_DIR)/power \
	  --report $(REPORT_DIR)/power.txt --jobs $(THREADS) --openroad "$(OPENROAD)" \
	  --simulator "$(GATE_SIM)" --random-start "$(GATE_SIM_RANDOM)" --activity "$(GATE_SIM_ACTIVITY)"

# Standard-cell power of the last power report, by kind and by unit
power-kinds:
	python3 scripts/power_kinds.py --work $(CHECK_DIR)/power --report $(REPORT_DIR)/power_kinds.txt

# Flops behind each clock gate with the duty of its enable, from the last
# power report
.PHONY: gate-banks
gate-banks:
	python3 scripts/gate_banks.py --work $(CHECK_DIR)/power --report $(REPORT_DIR)/gate_banks.txt

ir-map:
	@mkdir -p $(REPORT_DIR)
	IR_DEF=$(CHECK_DEF) IR_SPEF="$(CHECK_SPEF)" IR_SAIF=$(CHECK_DIR)/power/full.pin.saif IR_OUT=$(REPORT_DIR) \
	  IR_LIMITS=signoff/gusty_tof.limits.toml QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit -threads $(THREADS) scripts/ir_map.tcl

# The window before a clock edge in which a reset pin's fall may be counted
# from the next edge, at both corners on sign-off's parasitics, against the
# limits of interface sections 4.2 and 5
WINDOW_SPEF_SLOW ?= $(BUILD)/signoff/gusty_tof/parasitics/slow_1p08V_125C.spef
WINDOW_SPEF_FAST ?= $(BUILD)/signoff/gusty_tof/parasitics/fast_1p32V_m40C.spef

.PHONY: reset-window
reset-window:
	@mkdir -p $(REPORT_DIR)
	@rm -f $(REPORT_DIR)/reset_window.txt
	@status=0; for corner in slow fast; do \
	  spef=$(WINDOW_SPEF_SLOW); [ $$corner = fast ] && spef=$(WINDOW_SPEF_FAST); \
	  log=$(CHECK_DIR)/reset_window_$$corner.log; mkdir -p $(CHECK_DIR); \
	  WINDOW_DEF=$(CHECK_DEF) WINDOW_SPEF=$$spef WINDOW_CORNER=$$corner WINDOW_REPORT=$(REPORT_DIR)/reset_window.txt \
	    $(OPENROAD) -no_init -exit scripts/reset_window.tcl > $$log 2>&1 || status=1; \
	  grep -E "^(PASS|FAIL)" $$log || { echo "FAIL  reset_window  no verdict in $$log"; status=1; }; \
	done; exit $$status

# TopMetal2 space beside wide lines in the chip's GDS, which sign-off's DRC
# does not mark (the kit's recommended rule TM2.bR)
.PHONY: wide-space
wide-space:
	$(KLAYOUT_PYTHON) scripts/wide_space.py --gds $(FINAL_DIR)/gusty_tof.gds --topcell gusty_tof \
	  --report $(REPORT_DIR)/wide_space.txt

# Supply capacitance and leakage of the kit's decap cells from the device
# models, and their total on the die
.PHONY: decap-cap
decap-cap:
	python3 scripts/decap_cap.py $(CHECK_DIR)/decap --report $(REPORT_DIR)/decap_cap.txt --def $(CHECK_DEF)

# Mutated modules proved equal to the RTL, or found different, as listed in
# tests/mutants/proofs.txt
.PHONY: mutant-proofs
mutant-proofs:
	MUTANT_DIR=$(BUILD)/mutant_proofs DATA_WIDTH=$(DATA_WIDTH) MUTANT_THREADS=$(THREADS) $(MUTANT_PROOFS)

# Each check must reject a missing or bad input
own-checks-inputs:
	WORK=$(CHECK_DIR)/bad_inputs KLAYOUT_PYTHON="$(KLAYOUT_PYTHON)" SIMULATOR="$(GATE_SIM)" BENCH_SIMULATOR="$(BENCH_SIM)" OPENROAD="$(OPENROAD)" \
	  CTS_DEF=$(LAYOUT_DIR)/3_cts.def FINAL_DEF=$(FINAL_DIR)/gusty_tof.def bash tests/ownchecks/bad_inputs.sh

# ----------------------------------------------------------------------------
# Timing correlation
# ----------------------------------------------------------------------------

# The ECO's figures of each mode and corner against sign-off's, timed again
# from sign-off's own parasitics and constraints on the final DEF. The
# sign-off view must reproduce sign-off's figures within 1 ps, and the ECO
# must agree with it within TIMING_LIMIT_PS.
TIMING_DIR      ?= $(BUILD)/timing_compare
TIMING_SIGNOFF  ?= $(BUILD)/signoff/gusty_tof
TIMING_LIMIT_PS ?= 10
TIMING_CORNERS  := slow:slow_1p08V_125C fast:fast_1p32V_m40C

.PHONY: timing-compare timing-compare-inputs

timing-compare:
	@for input in $(FINAL_DIR)/gusty_tof.def $(TIMING_SIGNOFF)/report.json; do \
	  test -r $$input || { echo "FAIL  timing-compare  no $$input"; exit 1; }; done
	@mkdir -p $(TIMING_DIR) $(REPORT_DIR)
	@status=0; for pair in $(TIMING_CORNERS); do \
	  corner=$${pair%%:*}; full=$${pair#*:}; \
	  for mode in func shift; do \
	    eco=$(ECO_TIMING_DIR)/$${mode}_$$corner.txt; signoff=$(TIMING_DIR)/signoff_$${mode}_$$corner.txt; \
	    test -r $$eco || { echo "FAIL  timing-compare  no $$eco (make eco-timing)"; exit 1; }; \
	    echo "timing view, sign-off $$mode at $$corner: $$signoff"; \
	    TIMING_DEF=$(FINAL_DIR)/gusty_tof.def TIMING_SPEF=$(TIMING_SIGNOFF)/parasitics/$$full.spef \
	      TIMING_SPEF_SCOPE=corner TIMING_SDC=$(TIMING_SIGNOFF)/timing/$$mode/$$full/effective.sdc \
	      TIMING_SDC_CAP_UNIT=fF TIMING_CORNER=$$corner TIMING_MODE=$$mode TIMING_THREADS=$(THREADS) TIMING_OUT=$$signoff \
	      $(OPENROAD) -no_init -exit scripts/timing_view.tcl > $$signoff.log 2>&1 || { tail -n 5 $$signoff.log; exit 1; }; \
	    python3 scripts/timing_compare.py --flow $$eco --signoff $$signoff --report $(TIMING_SIGNOFF)/report.json \
	      --limit-ps $(TIMING_LIMIT_PS) --out $(REPORT_DIR)/timing_compare_$${mode}_$$corner.txt | grep -E "^(PASS|FAIL)" || status=1; \
	  done; \
	done; exit $$status

# Each bad view and comparison must be rejected
timing-compare-inputs:
	WORK=$(CHECK_DIR)/timing_compare_bad TIMING_BUILD=$(BUILD) TIMING_FLOW_DB=$(LAYOUT_DIR)/6_eco.odb \
	  TIMING_FLOW_SPEF=$(LAYOUT_DIR)/6_eco_slow.spef THREADS=$(THREADS) OPENROAD="$(OPENROAD)" ROUTER="$(LAYOUT)" \
	  bash tests/ownchecks/timing_compare_bad.sh

# ----------------------------------------------------------------------------
# Memory BIST
# ----------------------------------------------------------------------------

# The bench's bist run on the RTL, judged by the BIST_DONE detail. A failing
# memory is named and fails the target.
BIST_DIR := $(BUILD)/bist

.PHONY: bist-detail

bist-detail:
	python3 scripts/bist_detail.py --simulator "$(BENCH_SIM)" --work $(BIST_DIR) --timeout 300

# The testbench's bist_fault run, with stuck-at bits in the memory models
# (tb/README.rst section 2.5), which sign-off's bench does not take
.PHONY: bist-fault

bist-fault:
	python3 scripts/bist_fault.py --simulator "$(BENCH_SIM)" --work $(BUILD)/bist_fault --timeout 300

# ----------------------------------------------------------------------------
# Clock-gate assertions
# ----------------------------------------------------------------------------

# Each patch in tests/gates leaves a term out of a gate enable, and the run it
# names must end on that gate's assertion
GATE_DIR := $(BUILD)/gates

.PHONY: gate-asserts

gate-asserts:
	python3 scripts/gate_asserts.py --simulator "$(BENCH_SIM)" --work $(GATE_DIR) --jobs $(THREADS)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# The steps run in order as targets of their own, and the first failure ends
# the run. The layout is built in a folder of its own, through global
# placement only.
CI_BUILD   ?= build/ci
CI_THREADS ?= 4
CI_JOBS    ?= 8
CI_LAYOUT  := $(CI_BUILD)/layout/2_1_place_global
CI_STEPS   := model bench flow equivalence early floorplan

.PHONY: ci $(addprefix ci-,$(CI_STEPS))

ci:
	@passed=0; failed=0; start=$$(date +%s); \
	for step in $(CI_STEPS); do \
	  begin=$$(date +%s); \
	  echo "---- ci-$$step"; \
	  if $(MAKE) --no-print-directory ci-$$step; then \
	    passed=$$((passed + 1)); result=passed; \
	  else \
	    failed=1; result=FAILED; \
	  fi; \
	  echo "---- ci-$$step $$result in $$(($$(date +%s) - begin)) s"; \
	  [ $$failed -eq 0 ] || break; \
	done; \
	echo "ci took $$(($$(date +%s) - start)) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

ci-model:
	python3 -m pytest -q model/

ci-bench:
	signoff run signoff/gusty_tof.toml --only lock,design,bench,coverage,mutants -j $(CI_JOBS) --out build/signoff/ci
	$(MAKE) --no-print-directory bist-fault BUILD=$(CI_BUILD)

# The placed layout is held to its constraints, macros and supplies, and its
# netlist is written for the equivalence step
ci-flow:
	$(MAKE) --no-print-directory BUILD=$(CI_BUILD) THREADS=$(CI_THREADS) $(CI_LAYOUT).odb
	@rm -f $(CI_LAYOUT).v
	LAYOUT_IN=$(CI_LAYOUT).odb SDC_FILE=$(FLOW_SDC) NUM_THREADS=$(CI_THREADS) REPORT_DIR=$(CI_BUILD)/reports \
	  PLACED_NETLIST=$(CI_LAYOUT).v $(LAYOUT) scripts/check_placed.tcl 2>&1 | grep -E "^(PASS|FAIL)|passed"

ci-equivalence:
	EQUIV_DIR=$(CI_BUILD)/equiv EQUIV_NETLIST=$(CI_LAYOUT).v EQUIV_SYNTH_NETLIST=$(CI_BUILD)/synth/gusty_tof.synth.v \
	  EQUIV_MUXED_NETLIST=$(CI_BUILD)/synth/gusty_tof.v \
	  EQUIV_SOURCES="$(RTL_FILES)" EQUIV_SDC=$(SYNTH_SDC) DATA_WIDTH=$(DATA_WIDTH) EQUIV_THREADS=$(CI_THREADS) $(GATE_ENV) \
	  $(EQUIVALENCE)
	python3 scripts/clock_mux_check.py $(CI_BUILD)/synth/gusty_tof.v $(CI_LAYOUT).v

ci-early:
	signoff run signoff/gusty_tof.toml --early $(CI_LAYOUT).def -j $(CI_JOBS) --out build/signoff/ci_early

ci-floorplan:
	CHECK_DEF=$(CI_LAYOUT).def $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl | grep -E "^(PASS|FAIL)|passed"
