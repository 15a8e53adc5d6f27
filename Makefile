# -----------------------------------------------------------------------------
# Makefile : build, checks and hand-off views of txcal
# -----------------------------------------------------------------------------

DESIGN        := txcal
BUILD         := build/$(DESIGN)
BASE_FINAL    := $(BUILD)/7_eco
METAL_FINAL   := $(BUILD)/9_metal
FINAL         := $(BASE_FINAL)
TAPS          ?= 9
THREADS       ?= 4
SYNTH_THREADS ?= 4
EQ_THREADS    ?= 4
EQ_WALL_S     ?= 1800
SEED          ?= 1

# Allowance for the rate mux's own delays in each handover, as the block
# specification, section 6.2, states it. The crossing check and the timing
# simulation's bench both take it.
MUX_ALLOWANCE_NS := 1.2

SHELL := /bin/bash
.DELETE_ON_ERROR:

design_field = $(shell python3 -c 'import json; v = json.load(open("design.json"))$(1); print(v if isinstance(v, str) else " ".join(v))')

RTL_FILES   := $(call design_field,["files"])
BENCH_FILES := $(call design_field,["bench"]["files"])
BENCH_TOP   := $(call design_field,["bench"]["top"])
BENCH_ARGS  := $(call design_field,["bench"]["plusargs"])
BENCH_SCALE := $(call design_field,["bench"]["timescale"])
MACROS      := $(call design_field,["macros"])

# Units built alone before the top: those whose clock enables become clock
# gates in synthesis, and the FIR, so that a metal-only change finds its
# multipliers as the base has them (a flat build of the changed RTL rebuilt
# them, and the equivalence check could not decide 18 of its products). The
# Farrow stage joins them for its constant products: built flat with release
# 1.6's RTL, the check left 18 to 83 of its points undecided after 1800 s.
GATED_UNITS := capture fft_ctrl spectrum_acc chirp_gen gss_search phase_delay bw_fir farrow

SYNTH_DIR := $(BUILD)/synth
NETLIST   := $(SYNTH_DIR)/$(DESIGN).v
SDC_FLOW  := constraints/flow.sdc
SDC_MODES := constraints/wideband.sdc constraints/narrowband.sdc constraints/shift.sdc
BENCH_DIR := $(BUILD)/bench
VIEWS_DIR := $(BUILD)/views

# Scripts that every layout stage reads; the views stage's own scripts are
# left out, so that a change to them does not redo the layout.
FLOW_SCRIPTS = flow/lib/stage.tcl flow/lib/report_mode.tcl $(wildcard flow/txcal/*.tcl flow/scan/*.tcl)

include tools/tools.mk
include tools/checks.mk


.PHONY: all synth floorplan place cts route finish eco equiv equiv-full equiv-parts equiv-parts-faults early check-floorplan check-floorplan-def check \
        signoff-function cases-check \
        cases model-test bench rate-seeds gating-bench gating-faults gating-rule gating-rule-faults signoff views ci \
        clean picture power-sources \
        path-excerpts power-breakdown FORCE

all: finish

# -----------------------------------------------------------------------------
# Content stamps
# -----------------------------------------------------------------------------

# A stage reruns when the content of its inputs or settings changes, not their
# dates. Each stamp holds one sum over the inputs and is rewritten only when
# that sum differs, so make sees it as new only then. The sum is written to a
# file of the shell's own, since two makes may check one stamp at once.
# $(call stamp,FILES,SETTINGS)
define stamp
	@mkdir -p $(@D) $(BUILD)/logs
	@set -o pipefail; new=$@.$$$$.new; { echo "$(2)"; sha256sum $(1); } | sha256sum > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

synth: $(NETLIST)

$(BUILD)/synth.sum: FORCE
	$(call stamp,$(RTL_FILES) $(SDC_FLOW) constraints/common.sdc constraints/unit.sdc $(SYNTH_SCRIPT) design.json,TAPS=$(TAPS) $(GATED_UNITS))

$(NETLIST): $(BUILD)/synth.sum
	mkdir -p $(SYNTH_DIR)
	$(synthesize)

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------

floorplan: $(BUILD)/1_floorplan.odb
place:     $(BUILD)/2_place.odb
cts:       $(BUILD)/3_cts.odb
route:     $(BUILD)/5_route.odb
finish:    $(FINAL).gds
eco:       $(FINAL).gds

$(BUILD)/1_floorplan.sum: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) flow/stages/1_floorplan.tcl $(FLOW_SCRIPTS) $(SDC_FLOW) constraints/common.sdc,)
$(BUILD)/1_floorplan.odb: $(BUILD)/1_floorplan.sum
	$(call run_stage,1_floorplan)

$(BUILD)/2_place.sum: $(BUILD)/1_floorplan.odb FORCE
	$(call stamp,$(BUILD)/1_floorplan.odb flow/stages/2_place.tcl $(FLOW_SCRIPTS),)
$(BUILD)/2_place.odb: $(BUILD)/2_place.sum
	$(call run_stage,2_place)

$(BUILD)/3_cts.sum: $(BUILD)/2_place.odb FORCE
	$(call stamp,$(BUILD)/2_place.odb flow/stages/3_cts.tcl $(FLOW_SCRIPTS),)
$(BUILD)/3_cts.odb: $(BUILD)/3_cts.sum
	$(call run_stage,3_cts)

$(BUILD)/4_groute.sum: $(BUILD)/3_cts.odb FORCE
	$(call stamp,$(BUILD)/3_cts.odb flow/stages/4_groute.tcl $(FLOW_SCRIPTS),)
$(BUILD)/4_groute.odb: $(BUILD)/4_groute.sum
	$(call run_stage,4_groute)

$(BUILD)/5_route.sum: $(BUILD)/4_groute.odb FORCE
	$(call stamp,$(BUILD)/4_groute.odb flow/stages/5_route.tcl $(FLOW_SCRIPTS),)
$(BUILD)/5_route.odb: $(BUILD)/5_route.sum
	$(call run_stage,5_route)

$(BUILD)/6_finish.sum: $(BUILD)/5_route.odb FORCE
	$(call stamp,$(BUILD)/5_route.odb flow/stages/6_finish.tcl $(FLOW_SCRIPTS),)
$(BUILD)/6_finish.odb: $(BUILD)/6_finish.sum
	$(call run_stage,6_finish)

# The ECO stage's hold repair reads sign-off's extraction of the finished
# layout, made in OpenROAD from the DEF, because the router's own extraction
# reads hold better at the SRAM write data.
ECO_PARASITICS := $(BUILD)/eco_parasitics
ECO_SPEF       := $(ECO_PARASITICS)/slow.spef $(ECO_PARASITICS)/fast.spef

$(BUILD)/eco_parasitics.sum: $(BUILD)/6_finish.def FORCE
	$(call stamp,$(BUILD)/6_finish.def scripts/sdf_parasitics.tcl,)
$(ECO_PARASITICS)/slow.spef: $(BUILD)/eco_parasitics.sum
	rm -rf $(ECO_PARASITICS) && mkdir -p $(ECO_PARASITICS)
	OUT_DIR=$(ECO_PARASITICS) DEF_IN=$(BUILD)/6_finish.def THREADS=$(THREADS) \
	    openroad -no_splash -exit scripts/sdf_parasitics.tcl > $(BUILD)/logs/eco_parasitics.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/eco_parasitics.log; exit 1; }
	grep -h '^parasitics:' $(BUILD)/logs/eco_parasitics.log
$(ECO_PARASITICS)/fast.spef: $(ECO_PARASITICS)/slow.spef ;

$(BUILD)/7_eco.sum: $(BUILD)/6_finish.odb $(ECO_SPEF) FORCE
	$(call stamp,$(BUILD)/6_finish.odb $(ECO_SPEF) flow/stages/7_eco.tcl $(FLOW_SCRIPTS),)
$(BUILD)/7_eco.gds: $(BUILD)/7_eco.sum
	$(call run_stage,7_eco)
$(BUILD)/7_eco.odb: $(BUILD)/7_eco.gds ;

# -----------------------------------------------------------------------------
# Metal-only change on the spare-cell base
# -----------------------------------------------------------------------------

# The sources at the head build the base. The change's RTL, model and tests
# are the patches in eco/, applied to a copy of the sources in build/metal/src.
# The copy's synthesis is mapped onto the base's spares and routed on the
# change's layers alone (the block specification, section 8.5).
METAL_DIR    := $(BUILD)/metal
ECO_DIR      := build/metal
ECO_SRC      := $(ECO_DIR)/src
ECO_NETLIST  := $(ECO_SRC)/$(NETLIST)
ECO_DESIGN   := $(ECO_DIR)/design.json
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
REACH_UM     := 400

# Every source file but the build, the records and the documents
SOURCE_FILES = $(shell find . \( -path ./build -o -path ./.git -o -path ./runs -o -path ./doc -o -path ./views \
                   -o -name __pycache__ \) -prune -o -type f -print | LC_ALL=C sort)

$(ECO_DIR)/sources.sum: FORCE
	$(call stamp,$(SOURCE_FILES) $(ECO_PATCHES),)

# The copy keeps its own build folder, whose stamps then decide what to redo
$(ECO_SRC)/patched: $(ECO_DIR)/sources.sum
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	mkdir -p $(ECO_SRC)
	find $(ECO_SRC) -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +
	tar -cf - $(SOURCE_FILES) | tar -xf - -C $(ECO_SRC)
	for patch in $(ECO_PATCHES); do \
	    echo "eco: $$patch"; patch -d $(ECO_SRC) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

# The sign-off configuration of the change reads the copy's design description
$(ECO_DESIGN): $(ECO_SRC)/patched scripts/eco_design.py
	python3 scripts/eco_design.py $(ECO_SRC)/design.json $(ECO_SRC) > $@.new && mv $@.new $@

.PHONY: eco-sources eco-synth base metal metal-reach-fault metal-hold-fault metal-pin-reach metal-map clip-rule

eco-sources: $(ECO_SRC)/patched $(ECO_DESIGN)

eco-synth: eco-sources
	$(MAKE) -C $(ECO_SRC) --no-print-directory synth THREADS=$(THREADS) SYNTH_THREADS=$(SYNTH_THREADS)

base: $(BASE_FINAL).gds

$(METAL_DIR)/patch.sum: $(BASE_FINAL).odb eco-synth FORCE
	$(call stamp,$(BASE_FINAL).def $(BASE_FINAL).v $(ECO_NETLIST) scripts/eco_patch.py,REACH_UM=$(REACH_UM))
$(METAL_DIR)/patch.json $(METAL_DIR)/patch.tcl: $(METAL_DIR)/patch.sum
	mkdir -p $(METAL_DIR)
	python3 scripts/eco_patch.py --base-v $(BASE_FINAL).v --base-def $(BASE_FINAL).def \
	    --new-v $(ECO_NETLIST) --liberty $(STDCELL_LIB_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    --reach-um $(REACH_UM) --out $@ > $(METAL_DIR)/patch.log 2>&1 \
	    || { cat $(METAL_DIR)/patch.log; exit 1; }
	cat $(METAL_DIR)/patch.log

# Every register whose data pin is on a changed net must keep this hold
# slack at the fast corner, above the base's own worst, or takes a spare
# delay cell in its data net.
METAL_HOLD_NS := 0.13

$(BUILD)/9_metal.sum: $(METAL_DIR)/patch.json FORCE
	$(call stamp,$(BASE_FINAL).odb $(METAL_DIR)/patch.tcl flow/stages/9_metal.tcl $(wildcard flow/metal/*.tcl) $(FLOW_SCRIPTS),METAL_HOLD_NS=$(METAL_HOLD_NS))
$(BUILD)/9_metal.gds: $(BUILD)/9_metal.sum
	BASE_ODB=$(BASE_FINAL).odb PATCH=$(METAL_DIR)/patch.tcl HOLD_TARGET_NS=$(METAL_HOLD_NS) $(call run_stage,9_metal)
$(BUILD)/9_metal.odb $(BUILD)/9_metal.def $(BUILD)/9_metal.v $(BUILD)/9_metal.patch.tcl: $(BUILD)/9_metal.gds ;

metal: $(METAL_FINAL).gds $(ECO_DESIGN)

# The stage must stop when no spare of a needed kind lies within reach: a
# reach of 5 um leaves every gate of the patch without one.
metal-reach-fault: $(BASE_FINAL).odb eco-synth
	mkdir -p $(METAL_DIR)
	! python3 scripts/eco_patch.py --base-v $(BASE_FINAL).v --base-def $(BASE_FINAL).def \
	    --new-v $(ECO_NETLIST) --liberty $(STDCELL_LIB_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    --reach-um 5 --out $(METAL_DIR)/reach_fault.json 2> $(METAL_DIR)/reach_fault.log
	grep -q "no spare .* within 5 um" $(METAL_DIR)/reach_fault.log
	cat $(METAL_DIR)/reach_fault.log

# The stage must stop when a changed endpoint stays below the hold target: a
# target of 0.5 ns is more than one delay cell gives. The run writes to a
# folder of its own and leaves the change's layout alone.
metal-hold-fault: BUILD := $(BUILD)/hold_fault
metal-hold-fault:
	@test -f $(BASE_FINAL).odb && test -f $(METAL_DIR)/patch.tcl \
	    || { echo "metal-hold-fault: FAIL, no base $(BASE_FINAL).odb or patch"; exit 1; }
	mkdir -p $(BUILD)/logs
	! BASE_ODB=$(BASE_FINAL).odb PATCH=$(METAL_DIR)/patch.tcl HOLD_TARGET_NS=0.5 $(call run_stage,9_metal)
	grep "^metal hold" $(BUILD)/logs/9_metal.log
	grep "metal hold: FAIL" $(BUILD)/logs/9_metal.log

# The mapping alone, on the built base and the copy's synthesis, with nothing
# built first (for the reach fault of the change's sign-off)
metal-map:
	@test -f $(BASE_FINAL).v && test -f $(ECO_NETLIST) \
	    || { echo "metal-map: FAIL, no base netlist $(BASE_FINAL).v or synthesis $(ECO_NETLIST)"; exit 1; }
	@mkdir -p $(METAL_DIR)/map
	python3 scripts/eco_patch.py --base-v $(BASE_FINAL).v --base-def $(BASE_FINAL).def \
	    --new-v $(ECO_NETLIST) --liberty $(STDCELL_LIB_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
	    --reach-um $(REACH_UM) --out $(METAL_DIR)/map/patch.json

# The rule that a clamp in the cycle of CLEAR_CLIP wins (the block
# specification, section 2.7), checked inside the bridge at every core edge
# of the testbench's runs, and the rule that the bridge's request words change
# only at an hclk edge that sends a request and never under req_new. The
# checkers read inside the design, so they are not part of the sign-off
# testbench.
CLIP_RULE_FILES := tb/tb_ahb_master.sv tb/tb_txcal.sv tests/clip/clip_rule.sv tests/bridge/request_rule.sv \
                   tests/bridge/core_edge_rule.sv

clip-rule:
	$(MAKE) --no-print-directory bench BENCH_FILES="$(CLIP_RULE_FILES)" BENCH_DIR=$(BUILD)/clip_rule

# Every pin that the change joins must lie within the reach of the pin that it
# connects: an input of the driver of its net, an output of each load it
# drives, measured between pin shapes on the routed layout. The farthest pin
# of each joined net is reported beside it for information.
metal-pin-reach:
	@test -f $(METAL_FINAL).def && test -f $(METAL_FINAL).patch.tcl \
	    || { echo "metal-pin-reach: FAIL, no layout $(METAL_FINAL).def with its patch"; exit 1; }
	@DEF_IN=$(METAL_FINAL).def PATCH=$(METAL_FINAL).patch.tcl REACH_UM=$(REACH_UM) REPORT=$(METAL_DIR)/pin_reach.rpt \
	    openroad -no_splash -exit scripts/pin_reach.tcl > $(METAL_DIR)/pin_reach.log 2>&1; \
	    status=$$?; grep '^pin reach' $(METAL_DIR)/pin_reach.log || tail -20 $(METAL_DIR)/pin_reach.log; \
	    [ $$status -eq 0 ] && grep -q '^pin reach: PASS' $(METAL_DIR)/pin_reach.log

# The DEF of each stage is written beside its database.
$(BUILD)/%.def: $(BUILD)/%.odb ;

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The check leaves registers behind two clock gates undecided, so the root
# gates are wired through in both designs (scripts/bypass_root_gates.py).
# equiv-full runs it with them in place; it ends undecided (the testbench
# README, open points) and is not part of make check.
ROOT_GATES := u_live_gate.u_icg u_cal_gate.u_icg

equiv: $(BUILD)/2_place.odb
	$(call export_netlist,2_place,$(BUILD)/2_place.v)
	$(call equivalence,$(BUILD)/2_place.v,$(ROOT_GATES))

equiv-full: $(BUILD)/2_place.odb
	$(call export_netlist,2_place,$(BUILD)/2_place.v)
	$(call equivalence,$(BUILD)/2_place.v)

# Stage of the netlist that equiv-parts reads (9_metal for the routed
# netlist of the metal-only change)
EQ_STAGE ?= 2_place

# equiv-parts cuts the root gates out of both designs instead. Each gate's
# output becomes a clock input of its own, so the registers behind it sit
# behind one gate at most and are proved for any pattern of edges, and the
# nets on the gate's pins become outputs, so the enables are compared too.
# The gate is the same cell in both designs, so with its pins proved equal
# the result holds for the design with the gates in place.
equiv-parts: EQ_RUN := parts
equiv-parts: $(BUILD)/$(EQ_STAGE).v
	$(call equivalence,$<,,$(ROOT_GATES))

# Each fault swaps the nets on one pin of two cells in a copy of the netlist,
# and equiv-parts must find the difference (exit 1). The faults are the two
# root gates' enables, two bits of the envelope behind the live gate, and two
# bits of a phase ring entry, which sits behind a gate of phase_delay too.
EQ_FAULTS      := enables envelope ring
FAULT_enables  := GATE u_live_gate.u_icg u_cal_gate.u_icg
FAULT_envelope := D u_farrow.env_out[0] u_farrow.env_out[1]
FAULT_ring     := D u_phase_delay.ring[0] u_phase_delay.ring[1]

equiv-parts-faults: $(addprefix equiv-parts-fault-,$(EQ_FAULTS))

equiv-parts-fault-%: EQ_RUN = fault_$*
equiv-parts-fault-%: $(BUILD)/$(EQ_STAGE).v
	mkdir -p $(BUILD)/equiv_faults/$*
	python3 scripts/swap_pins.py $< $(BUILD)/equiv_faults/$*/$(EQ_STAGE).v $(foreach word,$(FAULT_$*),'$(word)')
	$(call equivalence,$(BUILD)/equiv_faults/$*/$(EQ_STAGE).v,,$(ROOT_GATES),1)

early: $(BUILD)/2_place.odb
	signoff run signoff/$(DESIGN).toml --early $(BUILD)/2_place.def

check-floorplan: $(BUILD)/2_place.odb
	CHECK_DEF=$(BUILD)/2_place.def openroad -exit scripts/check_floorplan.tcl

# A given DEF, with no layout stage run before it
CHECK_DEF ?= $(BUILD)/2_place.def

check-floorplan-def:
	CHECK_DEF=$(CHECK_DEF) openroad -exit scripts/check_floorplan.tcl

cases:
	python3 model/gen_cases.py
	python3 model/gen_gating.py

model-test:
	python3 model/test_model.py

# Each run of the main bench in a simulation of its own, as the sign-off
# command runs them
bench:
	rm -rf $(BENCH_DIR) && mkdir -p $(BENCH_DIR)
	printf '%s\n' $(abspath $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES)) +incdir+$(abspath tb) \
	    > $(BENCH_DIR)/files.f
	ln -s $(abspath tests) $(BENCH_DIR)/tests
	python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["plusargs"]))' \
	    > $(BENCH_DIR)/runs.txt
	$(call simulate_runs,$(BENCH_DIR),$(BENCH_TOP),+period_ns=$(WB_PERIOD))
	python3 scripts/bench_runs.py pass $(BENCH_DIR)

# Seeded rate changes on the RTL, one simulation a seed
SEEDS      ?= 32
FIRST_SEED ?= 1
SEEDS_DIR  := $(BUILD)/rate_seeds
SEED_LIST   = $(shell seq $(FIRST_SEED) $$(( $(FIRST_SEED) + $(SEEDS) - 1 )))
WB_PERIOD  := $(shell python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

rate-seeds:
	rm -rf $(SEEDS_DIR) && mkdir -p $(SEEDS_DIR)
	printf '%s\n' $(abspath $(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES)) +incdir+$(abspath tb) \
	    > $(SEEDS_DIR)/files.f
	ln -s $(abspath tests) $(SEEDS_DIR)/tests
	$(call simulate_seeds,$(SEEDS_DIR),$(BENCH_TOP),+test=rate_random +period_ns=$(WB_PERIOD),$(SEED_LIST))
	python3 scripts/rate_seeds.py $(SEEDS_DIR) $(SEED_LIST)

# The second bench on the RTL, one simulation a run, with the runs that
# signoff/txcal.toml lists for the sign-off command. gating-faults runs each
# of them with a flipped expected word and with a latency one cycle too long,
# and passes only when every run fails on that check alone.
GATING_TOP    := tb_gating
GATING_FILES  := tb/tb_ahb_master.sv tests/gating/tb_gating.sv
GATING_DIR    := $(BUILD)/gating
GATING_FAULTS := $(BUILD)/gating_faults
GATING_RUNS    = python3 scripts/bench_runs.py list signoff/$(DESIGN).toml $(GATING_TOP)

# $(call gating_prepare,DIR)
define gating_prepare
	rm -rf $(1) && mkdir -p $(1)
	printf '%s\n' $(abspath $(CELL_MODELS) $(RTL_FILES) $(GATING_FILES)) > $(1)/files.f
	ln -s $(abspath tests) $(1)/tests
endef

gating-bench:
	$(call gating_prepare,$(GATING_DIR))
	$(GATING_RUNS) > $(GATING_DIR)/runs.txt
	$(call simulate_runs,$(GATING_DIR),$(GATING_TOP),+period_ns=$(WB_PERIOD))
	python3 scripts/bench_runs.py pass $(GATING_DIR)

gating-faults:
	$(call gating_prepare,$(GATING_FAULTS))
	set -o pipefail; { $(GATING_RUNS) | sed 's/$$/ +fault=word/'; \
	    $(GATING_RUNS) | sed 's/$$/ +fault=latency/'; } > $(GATING_FAULTS)/runs.txt
	$(call simulate_runs,$(GATING_FAULTS),$(GATING_TOP),+period_ns=$(WB_PERIOD))
	python3 scripts/bench_runs.py faults $(GATING_FAULTS)

# The gating rule of the root gates, checked inside the design at every core
# edge of a long random run, one simulation a tap count. gating-rule-faults
# runs the check at N = 9 on copies of the RTL with one fault each, and passes
# only when each run ends on a violation of the check named beside its fault.
GATING_RULE_TOP    := tb_gating_rule
GATING_RULE_FILES  := tb/tb_ahb_master.sv tests/gating/tb_gating_rule.sv
GATING_RULE_DIR    := $(BUILD)/gating_rule
GATING_RULE_FAULTS := $(BUILD)/gating_rule_faults
GATING_RULE_TAPS   := 5 7 9

gating-rule:
	rm -rf $(GATING_RULE_DIR)
	for taps in $(GATING_RULE_TAPS); do \
	    mkdir -p $(GATING_RULE_DIR)/taps_$$taps && echo $$taps > $(GATING_RULE_DIR)/taps_$$taps/taps && \
	    printf '%s\n' $(abspath $(CELL_MODELS) $(RTL_FILES) $(GATING_RULE_FILES)) \
	        > $(GATING_RULE_DIR)/taps_$$taps/files.f || exit 1; \
	done
	$(call simulate_taps,$(GATING_RULE_DIR),$(GATING_RULE_TOP),+period_ns=$(WB_PERIOD))
	python3 scripts/gating_rule.py pass $(GATING_RULE_DIR)

# $(call rule_fault,NAME,FILE,SED,CHECK)
define rule_fault
	mkdir -p $(GATING_RULE_FAULTS)/$(1)/rtl
	cp $(RTL_FILES) $(GATING_RULE_FAULTS)/$(1)/rtl/
	sed -i '$(3)' $(GATING_RULE_FAULTS)/$(1)/$(2)
	! cmp -s $(2) $(GATING_RULE_FAULTS)/$(1)/$(2) || { echo "gating-rule-faults: $(1) leaves $(2) unchanged"; exit 1; }
	printf '%s\n' $(abspath $(CELL_MODELS) $(addprefix $(GATING_RULE_FAULTS)/$(1)/,$(RTL_FILES)) $(GATING_RULE_FILES)) \
	    > $(GATING_RULE_FAULTS)/$(1)/files.f
	echo 9 > $(GATING_RULE_FAULTS)/$(1)/taps
	echo '$(4)' > $(GATING_RULE_FAULTS)/$(1)/expect
endef

gating-rule-faults:
	rm -rf $(GATING_RULE_FAULTS)
	$(call rule_fault,drain_17,rtl/txcal.v,s/LIVE_DRAIN = 18;/LIVE_DRAIN = 17;/,drain)
	$(call rule_fault,no_snapshot_term,rtl/txcal.v,/wire live_en/s/ | snapshot_q//,snapshot)
	$(call rule_fault,no_acc_enable,rtl/txcal.v,s/(cap_en | fft_en | acc_en | chirp_en)/(cap_en | fft_en | chirp_en)/,calibration gate)
	$(call simulate_taps,$(GATING_RULE_FAULTS),$(GATING_RULE_TOP),+period_ns=$(WB_PERIOD))
	python3 scripts/gating_rule.py faults $(GATING_RULE_FAULTS)

# The sign-off run is followed by the project's own checks on the same layout.
# The hand-off views are built first, since the run compares them with the
# committed ones. SIGNOFF_ARGS passes options to the sign-off command, such as
# --record. The run's exit code is kept, so that a failed run still lets the
# checks go on.
SIGNOFF_ARGS ?=

BASE_CHECKS  = CHECK_DATABASE=$(BASE_FINAL).odb CHECK_SPEF=$(BASE_FINAL).spef SCAN_NETLIST=$(BASE_FINAL).v

signoff: finish
	status=0; \
	$(MAKE) --no-print-directory base-feed-points views || status=1; \
	signoff run signoff/$(DESIGN).toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) -j 1 -k --no-print-directory checks $(BASE_CHECKS) || status=1; \
	exit $$status

# The committed feed points, written again from the routed DEF, for the
# rebuilt check
.PHONY: base-feed-points
base-feed-points: $(BASE_FINAL).gds
	mkdir -p $(BUILD)/base_views
	python3 scripts/power_sources.py $(BASE_FINAL).def $(BUILD)/base_views/power_sources.toml

# Worst setup path at the slow corner and worst hold path at the fast corner
# of each mode, from the last whole sign-off run's reports
SIGNOFF_NAME   ?= $(DESIGN)
SIGNOFF_TIMING := build/signoff/$(SIGNOFF_NAME)/timing
path-excerpts:
	@for mode in wideband narrowband shift; do \
	    for check in "slow_1p08V_125C setup" "fast_1p32V_m40C hold"; do \
	        set -- $$check; echo "== $$mode, $$2, $$1"; \
	        python3 scripts/path_excerpt.py $(SIGNOFF_TIMING)/$$mode/$$1/$$2.rpt 4 || exit 1; \
	    done; \
	done

# Power of the last sign-off run by class, unit and clock gate
SIGNOFF_DIR := build/signoff/$(SIGNOFF_NAME)
power-breakdown:
	python3 scripts/power_breakdown.py --power $(SIGNOFF_DIR)/power/instances.tsv \
	    --def $(FINAL).def --activity $(SIGNOFF_DIR)/activity/activity.tcl \
	    --label "$(or $(LABEL),the last sign-off run)"

ci: synth place equiv early check-floorplan

# The sign-off command's function checks, which need only the sources
signoff-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,mutants,coverage --out $(BUILD)/signoff-function

# The committed cases must be what the model writes today
cases-check: cases
	git diff --exit-code --stat -- tests/cases

# The continuous-integration test. Every step runs, and the last line counts
# the steps that passed and failed.
CHECK_STEPS := signoff-function clip-rule model-test cases-check rate-seeds gating-bench gating-rule ci

check:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); echo "PASS $$step"; \
	    else \
	        failed=$$((failed + 1)); echo "FAIL $$step"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# Hand-off views
# -----------------------------------------------------------------------------

views: $(FINAL).gds
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/constraints $(BUILD)/logs
	cp $(FINAL).gds $(VIEWS_DIR)/$(DESIGN).gds
	cp $(FINAL).v   $(VIEWS_DIR)/$(DESIGN).v
	{ echo "# $(DESIGN).gds.sha256 : checksum of the final layout, its dates cleared"; \
	  echo "# Generated by scripts/gds_digest.py with make views"; \
	  python3 scripts/gds_digest.py $(VIEWS_DIR)/$(DESIGN).gds; } > $(VIEWS_DIR)/$(DESIGN).gds.sha256
	{ echo "# $(DESIGN).v.sha256 : checksum of the final netlist as the router wrote it"; \
	  echo "# Generated by sha256sum with make views"; \
	  cd $(VIEWS_DIR) && sha256sum $(DESIGN).v; } > $(VIEWS_DIR)/$(DESIGN).v.sha256
	cp $(SDC_MODES) constraints/common.sdc $(VIEWS_DIR)/constraints/
	DEF_IN=$(FINAL).def CSV_OUT=$(VIEWS_DIR)/pins.csv \
	    openroad -exit scripts/pin_order.tcl > $(BUILD)/logs/pin_order.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/pin_order.log; exit 1; }
	FINAL_STAGE=$(notdir $(FINAL)) MODEL_HOOK=$(MODEL_HOOK) $(call run_stage,8_views)
	grep -E '^(pass|FAIL) ' $(BUILD)/logs/8_views.log

# Committed hand-off views of the released layout. The GDS and the netlist
# stay out of the repository, and only their checksums are committed.
VIEW_MODES := wideband narrowband shift
VIEW_FILES := $(DESIGN).lef scan_chains.csv $(DESIGN).gds.sha256 $(DESIGN).v.sha256 \
              $(foreach mode,$(VIEW_MODES),$(DESIGN)_$(mode).sdc) \
              $(foreach mode,$(VIEW_MODES),$(foreach corner,slow fast,$(DESIGN)_$(mode)_$(corner).lib))

# The models alone against the block figures of the last make views, for a
# model that was changed after the stage
.PHONY: views-models
views-models:
	for mode in $(VIEW_MODES); do \
	    for corner in slow fast; do \
	        figures=$(BUILD)/reports/8_views.$${mode}_$${corner}; \
	        ROLE=model CORNER=$$corner ARCS=1 MODEL=$(VIEWS_DIR)/$(DESIGN)_$${mode}_$${corner}.lib \
	            NETLIST=$(VIEWS_DIR)/$(DESIGN).v WRAPPER=$$figures.wrapper.v FIGURES=$$figures.model.fig \
	            sta -no_splash -exit flow/lib/port_figures.tcl > $$figures.model.log 2>&1 \
	            || { tail -5 $$figures.model.log; exit 1; }; \
	    done; \
	done
	python3 scripts/compare_views.py models $(BUILD)/reports

.PHONY: views-commit
views-commit: views
	rm -rf views
	mkdir -p views
	cp $(addprefix $(VIEWS_DIR)/,$(VIEW_FILES)) views/
	ls -l views

clean:
	rm -rf $(BUILD)

FORCE:

# -----------------------------------------------------------------------------
# Pictures and feed points
# -----------------------------------------------------------------------------

# Small layout picture for the README (committed)
picture: $(FINAL).gds
	DEF_IN=$(FINAL).def PNG_OUT=doc/layout.png QT_QPA_PLATFORM=offscreen \
	    openroad -exit scripts/layout_picture.tcl > $(BUILD)/logs/picture.log 2>&1

# IR feed points at the chip strap crossings (committed)
power-sources: $(FINAL).gds
	python3 scripts/power_sources.py $(FINAL).def signoff/power_sources.toml

.PHONY: pictures spare-pictures ir-sweep

# Placement by unit and the clock tree, drawn from the routed DEF (committed)
PICTURE_DEF ?= $(FINAL).def
PYTHON_EXE  ?= python3

pictures:
	@test -f $(PICTURE_DEF) || { echo "pictures: no layout $(PICTURE_DEF)"; exit 1; }
	@mkdir -p $(BUILD)/logs
	$(PYTHON_EXE) scripts/floorplan_pictures.py $(PICTURE_DEF) \
	    --placement doc/placement.png --clock doc/clock_tree.png > $(BUILD)/logs/pictures.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/pictures.log; exit 1; }
	cat $(BUILD)/logs/pictures.log

# Spare groups of the base and the wires of the metal-only change (committed)
SPARE_BASE_DEF ?= $(BASE_FINAL).def
SPARE_ECO_DEF  ?= $(METAL_FINAL).def

spare-pictures:
	@mkdir -p $(BUILD)/logs runs/pictures
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/spare_pictures.py \
	    --base $(SPARE_BASE_DEF) --map runs/pictures/spare_map.png \
	    --eco $(SPARE_ECO_DEF) --nets $(BUILD)/reports/9_metal.nets.txt --patch $(BUILD)/metal/patch.json \
	    --changes runs/pictures/eco_nets.png > $(BUILD)/logs/spare_pictures.log 2>&1 \
	    || { tail -20 $(BUILD)/logs/spare_pictures.log; exit 1; }
	cat $(BUILD)/logs/spare_pictures.log

# Static drop at sparser chip grids. Each pitch gets its own feed points and a
# copy of the sign-off configuration that includes them, so the committed
# 60 um points stay the sign-off ones. The IR runs go one at a time.
IR_DEF     ?= $(FINAL).def
IR_PITCHES ?= 60 120 240
IR_DIR     := $(BUILD)/ir_sweep

ir-sweep:
	@test -f $(IR_DEF) || { echo "ir-sweep: no layout $(IR_DEF)"; exit 1; }
	@mkdir -p $(IR_DIR)
	@{ git log -1 --format='commit %h' 2>/dev/null || echo "not a git checkout"; sha256sum $(IR_DEF); \
	   git --no-optional-locks status --short 2>/dev/null; true; } > $(IR_DIR)/source.txt
	@for pitch in $(IR_PITCHES); do \
	    run=$(abspath $(IR_DIR))/pitch_$$pitch; \
	    rm -rf $$run && mkdir -p $$run || exit 1; \
	    python3 scripts/power_sources.py --pitch $$pitch $(IR_DEF) $$run/power_sources.toml || exit 1; \
	    sed -e "s|signoff/power_sources.toml|$$run/power_sources.toml|" \
	        -e "s|\"$(FINAL).def\"|\"$(abspath $(IR_DEF))\"|" \
	        -e "s|\"build/$(DESIGN)/|\"$(abspath $(BUILD))/|" \
	        signoff/$(DESIGN).toml > $$run/$(DESIGN).toml; \
	    grep -q "$$run/power_sources.toml" $$run/$(DESIGN).toml \
	        || { echo "ir-sweep: the configuration copy still names the committed feed points"; exit 1; }; \
	    echo "ir-sweep: $$pitch um"; \
	    signoff run $$run/$(DESIGN).toml --only ir -j $(THREADS) --out $$run/signoff > $$run/signoff.log 2>&1; \
	    grep -E '^(PASS|FAIL|ERROR|SIGNOFF)' $$run/signoff.log || tail -5 $$run/signoff.log; \
	done
	python3 scripts/ir_sweep.py $(foreach pitch,$(IR_PITCHES),$(IR_DIR)/pitch_$(pitch)) | tee $(IR_DIR)/summary.txt; \
	    exit $${PIPESTATUS[0]}

# -----------------------------------------------------------------------------
# Power by use case
# -----------------------------------------------------------------------------

# Power of the routed layout at the typical corner with its own extraction.
# Each case takes the activity of one simulation of the routed netlist. The
# calibration case is the sign-off workload over its whole run at clk_wb's
# period, as sign-off runs it, and the live and idle cases run the bench in
# tests/power over a steady window.
POWER_DEF     ?= $(FINAL).def
POWER_NETLIST ?= $(FINAL).v
POWER_SIGNOFF ?= build/signoff/$(DESIGN)
POWER_FROM_NS ?= 10000
POWER_TO_NS   ?= 210000
POWER_DIR     := $(BUILD)/power
POWER_BENCH   := tb/tb_ahb_master.sv tests/power/tb_power.sv
POWER_WINDOW  := +from_ns=$(POWER_FROM_NS) +to_ns=$(POWER_TO_NS)

# $(call power_case,NAME,MODE,SOURCES,TOP,PLUSARGS,FROM_NS)
define power_case
	@echo "== power case $(1)"
	mkdir -p $(POWER_DIR)/$(1)
	printf '%s\n' $(abspath $(CELL_MODELS) $(POWER_NETLIST) $(3)) +incdir+$(abspath tb) > $(POWER_DIR)/$(1)/files.f
	ln -s $(abspath tests) $(POWER_DIR)/$(1)/tests
	$(call power_simulate,$(POWER_DIR)/$(1),$(4),$(5),$(6),$(4).dut)
	start=$$(date +%s); \
	CASE=$(1) MODE=$(2) CASE_DIR=$(POWER_DIR)/$(1) LIB_DIR=$(POWER_DIR)/lib DEF_IN=$(POWER_DEF) \
	    SPEF_IN=$(POWER_DIR)/typ.spef THREADS=$(THREADS) \
	    openroad -exit scripts/power_cases.tcl > $(POWER_DIR)/$(1)/power.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/$(1)/power.log; exit 1; }; \
	echo $$(( $$(date +%s) - start )) > $(POWER_DIR)/$(1)/power_seconds
	grep '^power:' $(POWER_DIR)/$(1)/power.log
endef

# Idle power of the last power-cases run by tree part, unit and gate, with
# the share of the tree that a gate near the root of each group would stop
IDLE_GROUPS := --group live=u_bw_fir,u_farrow,u_phase_delay \
               --group calibration=u_capture,u_fft_ctrl,u_spectrum_acc,u_chirp_gen

.PHONY: power-cases idle-breakdown

idle-breakdown:
	@for case in idle idle_nb; do \
	    python3 scripts/idle_breakdown.py $(POWER_DIR)/$$case --def $(POWER_DEF) --label "$$case case" \
	        --gates 12 $(IDLE_GROUPS) || exit 1; \
	done

power-cases:
	@test -f $(POWER_DEF) && test -f $(POWER_NETLIST) \
	    || { echo "power-cases: no layout $(POWER_DEF) with its netlist $(POWER_NETLIST)"; exit 1; }
	rm -rf $(POWER_DIR) && mkdir -p $(POWER_DIR)
	DEF_IN=$(POWER_DEF) SPEF_OUT=$(POWER_DIR)/typ.spef THREADS=$(THREADS) \
	    openroad -exit scripts/power_extract.tcl > $(POWER_DIR)/extract.log 2>&1 \
	    || { tail -20 $(POWER_DIR)/extract.log; exit 1; }
	$(call power_case,live_wb,wideband,$(POWER_BENCH),tb_power,+case=live_wb $(POWER_WINDOW),$(POWER_FROM_NS))
	$(call power_case,live_nb,narrowband,$(POWER_BENCH),tb_power,+case=live_nb $(POWER_WINDOW),$(POWER_FROM_NS))
	$(call power_case,idle,wideband,$(POWER_BENCH),tb_power,+case=idle $(POWER_WINDOW),$(POWER_FROM_NS))
	$(call power_case,idle_nb,narrowband,$(POWER_BENCH),tb_power,+case=idle_nb $(POWER_WINDOW),$(POWER_FROM_NS))
	$(call power_case,calibration,wideband,$(BENCH_FILES),$(BENCH_TOP),+test=workload +period_ns=8.68,0)
	python3 scripts/power_cases.py $(POWER_DIR) --def $(POWER_DEF) --signoff $(POWER_SIGNOFF) \
	    --window-ns $(POWER_FROM_NS) $(POWER_TO_NS)
