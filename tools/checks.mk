# -----------------------------------------------------------------------------
# checks.mk : project sign-off scripts on the router and simulator
# -----------------------------------------------------------------------------

DESIGN      ?= txcal
BUILD       ?= build/$(DESIGN)
CHECKS_DIR  ?= $(BUILD)/checks
CHECK_MODES := wideband narrowband shift
CHECK_THREADS ?= 2
SEED        ?= 1

STDCELL_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# The SRAM models need their behavioural cores beside them
CHECK_MODELS := $(STDCELL_MODELS)/sg13g2_stdcell.v $(STDCELL_MODELS)/sg13g2_udp.v \
                $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                $(SRAM_MODELS)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                $(foreach size,2P_512x32 2P_256x32 1P_256x32 1P_256x64,$(SRAM_MODELS)/RM_IHPSG13_$(size)_c2_bm_bist.v)

CHECK_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

.PHONY: check-clock check-util check-mux check-scan check-reset check-capture capture-faults checks \
        check-scan-netlist check-reset-rtl check-capture-netlist capture-swap-netlist

checks: check-util check-clock check-mux check-scan check-reset check-capture check-timing-sim check-sdf-extraction \
        check-allowance check-scan-sdf tie-flip

# -----------------------------------------------------------------------------
# Layout checks in the router's timer
# -----------------------------------------------------------------------------

# Every mode runs before the result is taken, so one miss does not hide another.
# $(call each_mode,SCRIPT,DATABASE,LOG)
define each_mode
	@mkdir -p $(CHECKS_DIR)
	@test -f $(2) || { echo "checks: no database $(2)"; exit 1; }
	@failed=""; for mode in $(CHECK_MODES); do \
	    MODE=$$mode DATABASE=$(2) THREADS=$(CHECK_THREADS) REPORT=$(CHECKS_DIR)/$(3)_$$mode.rpt SPEF=$(CHECK_SPEF) \
	        timeout 1800 laypnr -exit $(1) > $(CHECKS_DIR)/$(3)_$$mode.log 2>&1 \
	        || failed="$$failed $$mode"; \
	    grep -h -E '^(FIGURE|clock report|mux checks)' $(CHECKS_DIR)/$(3)_$$mode.log \
	        || tail -5 $(CHECKS_DIR)/$(3)_$$mode.log; \
	done; \
	if [ -n "$$failed" ]; then echo "$(3): failed in$$failed"; exit 1; fi
endef

# After routing, give CHECK_DATABASE=$(BUILD)/5_route.odb and its CHECK_SPEF.
CHECK_DATABASE ?= $(BUILD)/3_cts.odb
CHECK_SPEF     ?=

check-clock:
	$(call each_mode,scripts/clock_report.tcl,$(CHECK_DATABASE),clock)

# Each corner is timed in a session of its own, because with several corners
# loaded the generated clocks' latencies mix. The slow corner keeps the log
# names of the earlier slow-only check.
MUX_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C

check-mux:
	@mkdir -p $(CHECKS_DIR)
	@test -f $(CHECK_DATABASE) || { echo "checks: no database $(CHECK_DATABASE)"; exit 1; }
	@failed=""; for corner in $(MUX_CORNERS); do for mode in $(CHECK_MODES); do \
	    name=mux_$$mode; [ $$corner = slow_1p08V_125C ] || name=$${name}_$$corner; \
	    MODE=$$mode CORNER=$$corner DATABASE=$(CHECK_DATABASE) THREADS=$(CHECK_THREADS) \
	        REPORT=$(CHECKS_DIR)/$$name.rpt SPEF=$(CHECK_SPEF) \
	        timeout 1800 laypnr -exit scripts/mux_checks.tcl > $(CHECKS_DIR)/$$name.log 2>&1 \
	        && grep -q "^mux checks: $$mode clean" $(CHECKS_DIR)/$$name.log \
	        || failed="$$failed $$mode/$$corner"; \
	    grep -h -E '^(CHECK|FIGURE|mux checks)' $(CHECKS_DIR)/$$name.log \
	        || tail -5 $(CHECKS_DIR)/$$name.log; \
	done; done; \
	if [ -n "$$failed" ]; then echo "mux: failed in$$failed"; exit 1; fi; \
	echo "mux: clean in $(words $(CHECK_MODES)) modes at $(words $(MUX_CORNERS)) corners"

# The stages' databases; a metal-only change takes its base's, since it moves
# no cell
UTIL_BUILD ?= $(BUILD)

check-util:
	@mkdir -p $(CHECKS_DIR)
	@test -f $(UTIL_BUILD)/1_floorplan.odb || { echo "checks: no database $(UTIL_BUILD)/1_floorplan.odb"; exit 1; }
	@status=0; for stage in 1_floorplan 2_place 3_cts 5_route; do \
	    [ -f $(UTIL_BUILD)/$$stage.odb ] || continue; \
	    DATABASE=$(UTIL_BUILD)/$$stage.odb timeout 600 laypnr -exit scripts/utilization.tcl \
	        > $(CHECKS_DIR)/util_$$stage.log 2>&1 || status=1; \
	    grep -h -E '^(FIGURE|utilization)' $(CHECKS_DIR)/util_$$stage.log \
	        || tail -5 $(CHECKS_DIR)/util_$$stage.log; \
	done; exit $$status

# -----------------------------------------------------------------------------
# Simulations
# -----------------------------------------------------------------------------

# The placed netlist by default; make signoff gives the routed one.
SCAN_NETLIST ?= $(BUILD)/2_place.v

$(BUILD)/2_place.v: $(BUILD)/2_place.odb
	@mkdir -p $(CHECKS_DIR)
	STAGE=2_place BUILD=$(BUILD) OUT=$@ laypnr -exit tools/export_netlist.tcl \
	    > $(CHECKS_DIR)/export_2_place.log 2>&1 || { tail -20 $(CHECKS_DIR)/export_2_place.log; exit 1; }

define scan_shift
	@mkdir -p $(CHECKS_DIR)/scan
	tclsh tests/scan/chains.tcl $(SCAN_NETLIST) $(CHECKS_DIR)/scan/chains.hex
	printf '%s\n' $(abspath $(CHECK_MODELS) $(SCAN_NETLIST) tests/scan/tb_scan.sv) > $(CHECKS_DIR)/scan/files.f
	cd $(CHECKS_DIR)/scan && timeout 1800 poppy sim -f files.f -nospecify --top tb_scan --seed $(SEED) \
	    --threads $(CHECK_THREADS) +chains=$(abspath $(CHECKS_DIR)/scan/chains.hex) > sim.log 2>&1; \
	    status=$$?; grep -E '^(FIGURE|scan|ERROR|FATAL)|passed' sim.log || tail -20 sim.log; exit $$status
endef

check-scan: $(SCAN_NETLIST)
	$(scan_shift)

# A given netlist, with nothing built before it
check-scan-netlist:
	@test -f $(SCAN_NETLIST) || { echo "check-scan: no netlist $(SCAN_NETLIST)"; exit 1; }
	$(scan_shift)

# The netlist and the RTL both start from X.
# $(call reset_run,NAME,SOURCES)
define reset_run
	@mkdir -p $(CHECKS_DIR)/reset_$(1)
	printf '%s\n' $(abspath $(CHECK_MODELS) $(2) tests/reset/tb_reset.sv) > $(CHECKS_DIR)/reset_$(1)/files.f
	cd $(CHECKS_DIR)/reset_$(1) && timeout 1800 poppy sim -f files.f -nospecify --top tb_reset --seed $(SEED) \
	    --threads $(CHECK_THREADS) > sim.log 2>&1; \
	    status=$$?; grep -E '^(FIGURE|reset|ERROR|FATAL)|passed' sim.log || tail -20 sim.log; exit $$status
endef

RESET_NETLIST ?= $(BUILD)/synth/$(DESIGN).v

# The stitched netlist as well, where the spare flip-flops, unknown until
# their first edge, drive the next register's scan input.
check-reset: $(RESET_NETLIST) $(SCAN_NETLIST)
	$(call reset_run,rtl,$(CHECK_RTL))
	$(call reset_run,netlist,$(RESET_NETLIST))
	$(call reset_run,stitched,$(SCAN_NETLIST))

# The RTL alone, with no synthesis before it
check-reset-rtl:
	$(call reset_run,rtl,$(CHECK_RTL))

# -----------------------------------------------------------------------------
# Scan capture
# -----------------------------------------------------------------------------

CAPTURE_CORNERS  ?= none slow fast
CAPTURE_RUNS     ?= $(CAPTURE_CORNERS) $(addsuffix _early,$(filter-out none,$(CAPTURE_CORNERS)))
CAPTURE_PATTERNS ?= 64
CAPTURE_SEED     ?= 1
CAPTURE_THREADS  ?= 4
CAPTURE_NETLIST  ?= $(FINAL).v
CAPTURE_DATABASE ?= $(FINAL).odb
CAPTURE_DEF      ?= $(FINAL).def
CAPTURE_SDF_DIR  ?= $(BUILD)/sdf
CAPTURE_DIR      ?= $(CHECKS_DIR)/capture
CAPTURE_REFERENCE := $(BUILD)/synth/$(DESIGN).v
CAPTURE_SDF      := $(foreach corner,$(filter-out none,$(CAPTURE_CORNERS)),$(CAPTURE_SDF_DIR)/$(corner).sdf)
CAPTURE_MODEL_FILES := $(STDCELL_MODELS)/sg13g2_stdcell.v \
                       $(foreach size,2P_512x32 2P_256x32 1P_256x32 1P_256x64,$(SRAM_MODELS)/RM_IHPSG13_$(size)_c2_bm_bist.v)
CAPTURE_LIBERTY  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Watched clock gates as LABEL=INSTANCE, and the directed patterns after the
# random ones as KIND:COUNT. KIND is all or the one gate to close, or
# load-LABEL for every gate open with one register behind that gate able to
# load. The bank's write gate opens only on a local write, which a random
# load almost never sets up, so without load-bank its registers never capture.
CAPTURE_GATES    ?= live=u_live_gate.u_icg cal=u_cal_gate.u_icg bank=u_reg_bank.u_write_gate.u_icg
CAPTURE_DIRECTED ?= all:8 live:4 cal:4 load-bank:16

# Chain definition from the database, chain ends traced in the netlist, then
# the register map, the reference copy, the register lists and the directed
# states of the watched gates.
# $(call capture_prepare,DIR,NETLIST)
define capture_prepare
	@mkdir -p $(1)
	DATABASE=$(CAPTURE_DATABASE) VIEW_CSV=$(1)/scan_chains.csv timeout 600 \
	    laypnr -exit tests/scan/chain_view.tcl > $(1)/view.log 2>&1 || { tail -20 $(1)/view.log; exit 1; }
	tclsh tests/scan/chains.tcl $(2) $(1)/chains.hex > $(1)/chains.log 2>&1 || { cat $(1)/chains.log; exit 1; }
	python3 tests/scan/capture_setup.py --view $(1)/scan_chains.csv --chain-ends $(1)/chains.hex \
	    --netlist $(2) --reference $(CAPTURE_REFERENCE) --models $(CAPTURE_MODEL_FILES) \
	    --out $(1)/gen --lists $(1)/registers.rst
	python3 tests/scan/gate_patterns.py --netlist $(2) --reference $(CAPTURE_REFERENCE) \
	    --liberty $(CAPTURE_LIBERTY) --models $(CAPTURE_MODEL_FILES) --registers $(1)/gen/registers.csv \
	    $(addprefix --gate ,$(CAPTURE_GATES)) --directed $(CAPTURE_DIRECTED) --seed $(CAPTURE_SEED) --out $(1)/gen
	printf '%s\n' $(abspath $(CHECK_MODELS) $(2) $(1)/gen/reference.v tests/scan/tb_capture.sv) \
	    +incdir+$(abspath $(1)/gen) > $(1)/files.f
endef

# One simulation of the capture bench. Zero delay runs without the cells'
# specify blocks, at the bench's default 10 ns budgets. A corner takes its
# SDF into the netlist under test (the slow and typical corners' late
# figures, the fast corner's early ones) and drives and samples the ports at
# the shift mode's budgets after the mean scan_clk arrival: the inputs at the
# late end of their budgets, or at the early end for a corner named
# CORNER_early, and the outputs at the late end. The SRAM models keep their own
# 1.0 ns limits where the SDF's checks do not apply to them, and their state
# is never compared, so violations at the SRAMs are counted and do not fail
# the run. Any other violation in the netlist does.
# $(call capture_simulate,DIR,RUN,CORNER,PLUSARGS)
define capture_simulate
	run=$(abspath $(1))/$(2); rm -rf $$run && mkdir -p $$run && cd $$run || exit 1; \
	run_corner=$(3); run_corner=$${run_corner%_early}; \
	case $$run_corner in \
	    none) timing=""; options="-nospecify" ;; \
	    slow|typ|fast) \
	        delays=$$( [ $$run_corner = fast ] && echo min || echo max ); \
	        CORNER=$$run_corner DEF=$(abspath $(CAPTURE_DEF)) SPEF=$(abspath $(CAPTURE_SDF_DIR))/$$run_corner.spef \
	        OUT=$$run/timing.args OUT_EARLY=$$run/timing_early.args \
	            timeout 900 openroad -exit -no_init $(abspath tests/scan/shift_timing.tcl) > timing.log 2>&1 \
	            || { tail -5 timing.log; echo "capture $(2): FAIL, no shift timing at $$run_corner"; exit 1; }; \
	        timing=$$(cat $$( [ $$run_corner = $(3) ] && echo timing.args || echo timing_early.args )); \
	        options="-sdf $$delays:tb_capture.dut=$(abspath $(CAPTURE_SDF_DIR))/$$run_corner.sdf -sdf_port_wires -neg_tchk -tchk_report tchk.tsv" ;; \
	    *) echo "capture $(2): FAIL, no corner $(3)"; exit 1 ;; \
	esac; \
	start=$$(date +%s); \
	timeout 3600 poppy sim -f ../files.f $$options --top tb_capture --seed $(CAPTURE_SEED) --threads $(CAPTURE_THREADS) \
	    +map=../gen/capture_map.hex +chains=../gen/capture_chains.hex +patterns=$(CAPTURE_PATTERNS) \
	    +seed=$(CAPTURE_SEED) +results=registers.txt $$timing $(4) > sim.log 2>&1; \
	status=$$?; seconds=$$(( $$(date +%s) - start )); \
	figure() { sed -n "s/^FIGURE capture_$$1 //p" sim.log; }; \
	problems=""; \
	[ $$status -eq 0 ] || problems="$$problems, simulator exit $$status"; \
	grep -q '^[0-9]* passed, 0 failed$$' sim.log || problems="$$problems, patterns failed"; \
	[ "$$(figure mismatches)" = 0 ] || problems="$$problems, $$(figure mismatches) mismatches"; \
	[ "$$(figure unknown_expected)" = 0 ] || problems="$$problems, $$(figure unknown_expected) unknown expected bits"; \
	directed=$$(printf '%s\n' $(CAPTURE_DIRECTED) | awk -F: '{ n += $$2 } END { print n + 0 }'); \
	[ "$$(figure directed_patterns)" = "$$directed" ] \
	    || problems="$$problems, $$(figure directed_patterns) of $$directed directed patterns run"; \
	[ "$$(figure gate_setup_errors)" = 0 ] || problems="$$problems, directed states not as the set-up wrote them"; \
	gates=""; \
	for gate in $(foreach gate,$(CAPTURE_GATES),$(firstword $(subst =, ,$(gate)))); do \
	    closed=$$(figure gate_$${gate}_closed_patterns); held=$$(figure gate_$${gate}_held); \
	    behind=$$(figure gate_$${gate}_registers); open=$$(figure gate_$${gate}_left_open); \
	    pulses=$$(figure gate_$${gate}_pulse_errors); \
	    if [ -z "$$closed" ] || [ -z "$$held" ] || [ -z "$$behind" ] || [ -z "$$open" ] || [ -z "$$pulses" ]; then \
	        problems="$$problems, no figures for the $$gate gate"; continue; \
	    fi; \
	    [ "$$open" = 0 ] || problems="$$problems, $$gate gate left open in $$open patterns"; \
	    [ "$$pulses" = 0 ] || problems="$$problems, $$gate gate against its enable in $$pulses patterns"; \
	    gates="$$gates, $$gate closed in $$closed, $$held of $$((closed * behind)) held"; \
	done; \
	sram=0; other=0; \
	if [ $$run_corner != none ]; then \
	    grep -q '^\[sdf\] .*(0 not found, .* parse errors 0;' sim.log \
	        || problems="$$problems, SDF not annotated whole"; \
	    if [ -f tchk.tsv ]; then \
	        awk -F'\t' 'NR > 1 && $$2 ~ /^tb_capture[.]dut[.]/ { print $$3, $$4 }' tchk.tsv | sort | uniq -c > tchk_summary.txt; \
	        sram=$$(awk '$$2 ~ /^RM_IHPSG13_/ { n += $$1 } END { print n + 0 }' tchk_summary.txt); \
	        other=$$(awk '$$2 !~ /^RM_IHPSG13_/ { n += $$1 } END { print n + 0 }' tchk_summary.txt); \
	        awk -F'\t' 'NR > 1 && $$3 !~ /^RM_IHPSG13_/' tchk.tsv | head -1000 > tchk_cells.tsv; \
	        rm -f tchk.tsv; \
	        [ $$other -eq 0 ] || problems="$$problems, $$other timing-check violations outside the SRAMs"; \
	    else \
	        problems="$$problems, no timing-check report"; \
	    fi; \
	fi; \
	grep -E '^(capture|\[sdf\]|FATAL)' sim.log | grep -v '^capture: pattern [0-9]*, [a-z]* \(closed\|open\),' | head -12; \
	verdict=$$( [ -z "$$problems" ] && echo PASS || echo FAIL ); \
	echo "capture $(2): $$verdict$$problems; $$(figure random_patterns) random and $$(figure directed_patterns) directed patterns, seed $(CAPTURE_SEED), $$(figure registers_compared) registers compared, $$(figure registers_left_out) left out, $$(figure mismatches) mismatches, both values $$(figure both_values_percent)%, changed $$(figure changed_percent)%$$gates, $$sram SRAM check violations not judged, $$seconds s" \
	    | tee verdict.txt; \
	[ -z "$$problems" ]
endef

# Every run, each corner with its inputs at both ends, runs before the result
# is taken. This check gives no fault coverage, and fault-coverage below
# samples it on the same bench.
define capture_check
	@for file in $(CAPTURE_DATABASE) $(CAPTURE_DEF) $(CAPTURE_SDF) $(CAPTURE_LIBERTY); do \
	    test -f $$file || { echo "check-capture: no $$file"; exit 1; }; \
	done
	$(call capture_prepare,$(CAPTURE_DIR),$(CAPTURE_NETLIST))
	@failed=""; for corner in $(CAPTURE_RUNS); do \
	    ( $(call capture_simulate,$(CAPTURE_DIR),$$corner,$$corner,) ) || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "check-capture: failed in$$failed"; exit 1; fi
endef

check-capture: $(CAPTURE_NETLIST) $(CAPTURE_REFERENCE) $(if $(CAPTURE_SDF),sdf-current)
	$(capture_check)

# Given netlists and SDF, with nothing built before them
check-capture-netlist:
	@for file in $(CAPTURE_NETLIST) $(CAPTURE_REFERENCE); do \
	    test -f $$file || { echo "check-capture: no $$file"; exit 1; }; \
	done
	$(capture_check)

# The comparison must fail on a flipped expected bit, on expected values
# taken with a root gate forced open in the directed patterns, on a netlist
# whose chains hold two registers in each other's place and on netlists with
# a watched gate's enable tied high, and the reference must leave exactly the
# left-out registers unknown when they are compared too. All run at zero
# delay, and this target passes only when each run fails so.
CAPTURE_FAULTS     := $(CAPTURE_DIR)/faults
CAPTURE_OPEN_FAULT ?= live
CAPTURE_TIE_FAULTS := $(foreach gate,$(CAPTURE_GATES),capture-tie-$(firstword $(subst =, ,$(gate))))

define capture_swap
	mkdir -p $(CAPTURE_FAULTS)/swap
	DATABASE=$(CAPTURE_DATABASE) VIEW_CSV=$(CAPTURE_FAULTS)/swap/view.csv timeout 600 \
	    laypnr -exit tests/scan/chain_view.tcl > $(CAPTURE_FAULTS)/swap/view.log 2>&1 \
	    || { tail -20 $(CAPTURE_FAULTS)/swap/view.log; exit 1; }
	python3 tests/scan/swap_registers.py $(CAPTURE_NETLIST) $(CAPTURE_FAULTS)/swap/view.csv \
	    $(CAPTURE_FAULTS)/swap/swapped.v
endef

# The swapped netlist in place of CAPTURE_NETLIST, for a planted fault. It is
# moved over the old file, so that a linked copy of the build stays whole.
capture-swap-netlist:
	@test -f $(CAPTURE_DATABASE) || { echo "capture-swap-netlist: no $(CAPTURE_DATABASE)"; exit 1; }
	$(capture_swap)
	mv $(CAPTURE_FAULTS)/swap/swapped.v $(CAPTURE_NETLIST)

capture-faults: $(CAPTURE_NETLIST) $(CAPTURE_REFERENCE)
	@test -f $(CAPTURE_DATABASE) || { echo "capture-faults: no $(CAPTURE_DATABASE)"; exit 1; }
	$(call capture_prepare,$(CAPTURE_FAULTS)/flip,$(CAPTURE_NETLIST))
	@flip=$$(awk -F, 'NR > 1 && $$6 == 1 { print $$1; exit }' $(CAPTURE_FAULTS)/flip/gen/registers.csv); \
	( $(call capture_simulate,$(CAPTURE_FAULTS)/flip,none,none,+flip_expected=$$flip) ); \
	if [ $$? -ne 0 ] && grep -q '^capture: pattern 0, .*captured' $(CAPTURE_FAULTS)/flip/none/sim.log; then \
	    echo "capture-faults: flipped expected bit of register $$flip seen to fail"; \
	else \
	    echo "capture-faults: flipped expected bit of register $$flip not seen"; exit 1; \
	fi
	@( $(call capture_simulate,$(CAPTURE_FAULTS)/flip,all,none,+compare_all) ); \
	left=$$(awk -F, 'NR > 1 && $$6 == 0' $(CAPTURE_FAULTS)/flip/gen/registers.csv | wc -l); \
	unknown=$$(sed -n 's/^FIGURE capture_unknown_registers //p' $(CAPTURE_FAULTS)/flip/all/sim.log); \
	mismatches=$$(sed -n 's/^FIGURE capture_mismatches //p' $(CAPTURE_FAULTS)/flip/all/sim.log); \
	if [ "$$left" -gt 0 ] && [ "$$unknown" = "$$left" ] && [ "$$mismatches" = 0 ]; then \
	    echo "capture-faults: every register compared, the $$left left out seen unknown in the reference"; \
	else \
	    echo "capture-faults: every register compared, $$unknown unknown in the reference for $$left left out"; exit 1; \
	fi
	@( $(call capture_simulate,$(CAPTURE_FAULTS)/flip,open,none,+open_expected=$(CAPTURE_OPEN_FAULT)) ); \
	status=$$?; log=$(CAPTURE_FAULTS)/flip/open/sim.log; \
	all=$$(sed -n 's/^FIGURE capture_mismatches //p' $$log); \
	directed=$$(sed -n 's/^FIGURE capture_directed_mismatches //p' $$log); \
	if [ $$status -ne 0 ] && [ -n "$$all" ] && [ "$$all" -gt 0 ] && [ "$$all" = "$$directed" ]; then \
	    echo "capture-faults: expected values with the $(CAPTURE_OPEN_FAULT) gate forced open seen to fail, $$all mismatches, all in directed patterns"; \
	else \
	    echo "capture-faults: expected values with the $(CAPTURE_OPEN_FAULT) gate forced open not seen, $$all mismatches, $$directed in directed patterns"; exit 1; \
	fi
	$(capture_swap)
	$(call capture_prepare,$(CAPTURE_FAULTS)/swap,$(CAPTURE_FAULTS)/swap/swapped.v)
	@( $(call capture_simulate,$(CAPTURE_FAULTS)/swap,none,none,) ); \
	if [ $$? -ne 0 ] && grep -q '^capture: pattern .*captured' $(CAPTURE_FAULTS)/swap/none/sim.log; then \
	    echo "capture-faults: netlist with two chain registers exchanged seen to fail"; \
	else \
	    echo "capture-faults: netlist with two chain registers exchanged not seen"; exit 1; \
	fi
	@$(MAKE) --no-print-directory $(CAPTURE_TIE_FAULTS)

# The ties of the calibration and bank gates are seen only by the pulses at
# the gate's output, because every register behind them also loads under an
# enable of its own and holds anyway.
capture-tie-%: $(CAPTURE_NETLIST) $(CAPTURE_REFERENCE)
	@test -f $(CAPTURE_DATABASE) || { echo "capture-faults: no $(CAPTURE_DATABASE)"; exit 1; }
	@mkdir -p $(CAPTURE_FAULTS)/tie_$*
	python3 tests/scan/tie_gate_enable.py $(CAPTURE_NETLIST) $(patsubst $*=%,%,$(filter $*=%,$(CAPTURE_GATES))) \
	    $(CAPTURE_FAULTS)/tie_$*/tied.v
	$(call capture_prepare,$(CAPTURE_FAULTS)/tie_$*,$(CAPTURE_FAULTS)/tie_$*/tied.v)
	@( $(call capture_simulate,$(CAPTURE_FAULTS)/tie_$*,none,none,) ); \
	status=$$?; log=$(CAPTURE_FAULTS)/tie_$*/none/sim.log; \
	open=$$(grep -c '^capture: pattern [0-9]*, $* gate left open' $$log); \
	if [ $$status -ne 0 ] && [ "$$open" -gt 0 ]; then \
	    echo "capture-faults: $* gate's enable tied high seen to fail, left open in $$open patterns, $$(sed -n 's/^FIGURE capture_mismatches //p' $$log) mismatches"; \
	else \
	    echo "capture-faults: $* gate's enable tied high not seen"; exit 1; \
	fi

# -----------------------------------------------------------------------------
# Sampled stuck-at coverage of the capture patterns
# -----------------------------------------------------------------------------

FAULT_DIR      ?= $(CHECKS_DIR)/fault_coverage
FAULT_COUNT    ?= 1000
FAULT_SEED     ?= 1
FAULT_PATTERNS ?= 32
FAULT_JOBS     ?= 3
FAULT_TIMEOUT  ?= 600
FAULT_WALL     ?= 10800
FAULT_CHAIN    ?= 0 251
FAULT_SPARE    ?= g_spare[0].u_group.u_xor2_0/B=0

# The scan input of the register at this chain and position
FAULT_CHAIN_PIN = $$(awk -F, '$$1 == $(word 1,$(FAULT_CHAIN)) && $$5 == $(word 2,$(FAULT_CHAIN)) { print $$6 }' \
                  $(FAULT_DIR)/self_chain/scan_chains.csv)/SCD=0

.PHONY: fault-coverage fault-self-chain fault-self-spare fault-self-tests

# The set-up traces the chains in the netlist as released, so the copy with
# the fault wires takes its place in the file list only afterwards. One
# compile serves every row of the batch. Row 0 runs without a fault and must
# match the reference, and each faulty row ends at its first pattern with a
# known mismatch (+stop_at_miss).
# $(call fault_run,DIR,DRAW_OPTIONS,REPORT_OPTIONS)
define fault_run
	@for file in $(CAPTURE_NETLIST) $(CAPTURE_REFERENCE) $(CAPTURE_DATABASE) $(CAPTURE_LIBERTY); do \
	    test -f $$file || { echo "fault coverage: FAIL, no $$file"; exit 1; }; \
	done
	$(call capture_prepare,$(1),$(CAPTURE_NETLIST))
	python3 tests/scan/fault_sample.py draw --netlist $(CAPTURE_NETLIST) --liberty $(CAPTURE_LIBERTY) \
	    --out $(1)/faults $(2) | tee $(1)/draw.log; test $${PIPESTATUS[0]} -eq 0
	sed 's|^$(abspath $(CAPTURE_NETLIST))$$|$(abspath $(1))/faults/faulty.v|' $(1)/files.f > $(1)/faults/files.f
	echo $(abspath $(1))/faults/capture_faults.sv >> $(1)/faults/files.f
	@grep -qx '$(abspath $(1))/faults/faulty.v' $(1)/faults/files.f \
	    || { echo "fault coverage: FAIL, the netlist copy is not in the file list"; exit 1; }
	@rm -rf $(1)/batch; start=$$(date +%s); \
	timeout $(FAULT_WALL) poppy batch --plain -f $(1)/faults/files.f -nospecify --top tb_capture --top capture_faults \
	    --seed $(CAPTURE_SEED) --threads 1 --build-threads $(FAULT_JOBS) \
	    +map=$(abspath $(1))/gen/capture_map.hex +chains=$(abspath $(1))/gen/capture_chains.hex \
	    +patterns=$(FAULT_PATTERNS) +seed=$(CAPTURE_SEED) +stop_at_miss \
	    --lanes $(1)/faults/lanes.txt --out $(1)/batch -j $(FAULT_JOBS) --timeout $(FAULT_TIMEOUT) \
	    > $(1)/batch.log 2>&1; \
	status=$$?; \
	echo "fault coverage: $$(grep -c . $(1)/faults/lanes.txt) rows, $(FAULT_PATTERNS) random patterns and the directed ones, $$(tail -1 $(1)/batch.log), simulator exit $$status, $$(( $$(date +%s) - start )) s" \
	    | tee $(1)/seconds.txt
	@rm -rf $(1)/logs && mkdir -p $(1)/logs; \
	for row in $(1)/batch/rows/*; do cp $$row/stdout $(1)/logs/$${row##*/}.log; done; \
	sed -E -e 's/^([0-9]+) V EXIT status=([0-9]+)$$/\1 exit \2/' -e 's/^([0-9]+) V NONE timeout$$/\1 timeout/' \
	    $(1)/batch/records.txt > $(1)/status.txt
	python3 tests/scan/fault_sample.py report --faults $(1)/faults/faults.csv --logs $(1)/logs \
	    --status $(1)/status.txt --results $(1)/results.csv --out $(1)/report.txt \
	    --netlist $(CAPTURE_NETLIST) --liberty $(CAPTURE_LIBERTY) --registers $(1)/gen/registers.csv $(3)
endef

# The netlist, reference and database are only tested for, so that no
# layout stage is remade.
fault-coverage:
	$(call fault_run,$(FAULT_DIR)/sample,--count $(FAULT_COUNT) --seed $(FAULT_SEED),)

# A stuck scan input in the middle of a chain must be detected, and a spare
# cell's input stuck at the value its tie cell gives must not.
fault-self-chain:
	$(call fault_run,$(FAULT_DIR)/self_chain,--fault "$(FAULT_CHAIN_PIN)",--expect detected)

fault-self-spare:
	$(call fault_run,$(FAULT_DIR)/self_spare,--fault '$(FAULT_SPARE)',--expect undetected)

fault-self-tests:
	@status=0; for target in fault-self-chain fault-self-spare; do \
	    $(MAKE) --no-print-directory $$target || status=1; \
	done; exit $$status

# -----------------------------------------------------------------------------
# SDF and timing simulation of the routed netlist
# -----------------------------------------------------------------------------

SDF_DIR     := $(BUILD)/sdf
SDF_DEF     ?= $(FINAL).def
SDF_THREADS ?= 4
SDF_CORNERS := slow typ fast

# Sign-off's last extraction, for check-sdf-extraction
SIGNOFF_PARASITICS ?= build/signoff/$(DESIGN)/parasitics

.PHONY: sdf sdf-current check-sdf-extraction check-timing-sim

# The SDF is made again when the routed DEF's content differs from the one it
# was written from.
sdf-current:
	@sha256sum --status -c $(SDF_DIR)/source.txt 2>/dev/null || $(MAKE) --no-print-directory sdf

# Parasitics once, then a session for each corner and mode: the wideband one
# writes the SDF, both give the mean clock arrivals and port budgets.
sdf:
	@test -f $(SDF_DEF) || { echo "sdf: no layout $(SDF_DEF)"; exit 1; }
	@rm -rf $(SDF_DIR) && mkdir -p $(SDF_DIR)
	@start=$$(date +%s); \
	OUT_DIR=$(SDF_DIR) DEF_IN=$(SDF_DEF) THREADS=$(SDF_THREADS) \
	    openroad -no_splash -exit scripts/sdf_parasitics.tcl > $(SDF_DIR)/parasitics.log 2>&1 \
	    || { tail -20 $(SDF_DIR)/parasitics.log; exit 1; }; \
	grep -h '^parasitics:' $(SDF_DIR)/parasitics.log; \
	for corner in $(SDF_CORNERS); do \
	    for mode in wideband narrowband; do \
	        CORNER=$$corner MODE=$$mode SDF=$$([ $$mode = wideband ] && echo 1 || echo 0) OUT_DIR=$(SDF_DIR) \
	        DEF_IN=$(SDF_DEF) SPEF_IN=$(SDF_DIR)/$$corner.spef THREADS=$(SDF_THREADS) \
	            openroad -no_splash -exit scripts/write_sdf.tcl > $(SDF_DIR)/$$corner.$$mode.log 2>&1 \
	            || { tail -20 $(SDF_DIR)/$$corner.$$mode.log; exit 1; }; \
	    done; \
	    grep -h '^sdf:' $(SDF_DIR)/$$corner.wideband.log; \
	    python3 tests/timing/port_budgets.py --dir $(SDF_DIR) --corner $$corner || exit 1; \
	done; \
	sha256sum $(SDF_DEF) > $(SDF_DIR)/source.txt; \
	echo "sdf: $(foreach corner,$(SDF_CORNERS),$(SDF_DIR)/$(corner).sdf) in $$(( $$(date +%s) - start )) s"

# The corner copies must be sign-off's own, byte for byte but for the date.
check-sdf-extraction:
	@for corner in $(SDF_CORNERS); do \
	    ours=$(SDF_DIR)/$$corner.spef; \
	    theirs=$$(ls $(SIGNOFF_PARASITICS)/$${corner}_*.spef 2>/dev/null | head -1); \
	    test -f $$ours || { echo "check-sdf-extraction: no $$ours, run make sdf"; exit 1; }; \
	    test -n "$$theirs" || { echo "check-sdf-extraction: no $$corner parasitics in $(SIGNOFF_PARASITICS)"; exit 1; }; \
	    if cmp -s <(grep -v '^\*DATE' $$ours) <(grep -v '^\*DATE' $$theirs); then \
	        echo "check-sdf-extraction: $$corner.spef equals $$theirs but for its date"; \
	    else \
	        echo "check-sdf-extraction: $$corner.spef differs from $$theirs"; exit 1; \
	    fi; \
	done

# -----------------------------------------------------------------------------
# Rate mux allowance
# -----------------------------------------------------------------------------

ALLOWANCE_CORNERS := slow fast
ALLOWANCE_DIR     ?= $(CHECKS_DIR)/allowance

.PHONY: check-allowance allowance-fault

# The crossings are timed on the routed DEF with the SDF's parasitics, so a
# new layout is extracted again first. Both corners run before the result is
# taken.
check-allowance: sdf-current
	@test -n "$(MUX_ALLOWANCE_NS)" || { echo "check-allowance: FAIL, no MUX_ALLOWANCE_NS"; exit 1; }
	@test -f $(SDF_DEF) || { echo "check-allowance: FAIL, no layout $(SDF_DEF)"; exit 1; }
	@mkdir -p $(ALLOWANCE_DIR)
	@failed=""; for corner in $(ALLOWANCE_CORNERS); do \
	    log=$(ALLOWANCE_DIR)/$$corner.log; \
	    CORNER=$$corner DEF_IN=$(SDF_DEF) SPEF_IN=$(SDF_DIR)/$$corner.spef ALLOWANCE_NS=$(MUX_ALLOWANCE_NS) \
	        THREADS=$(CHECK_THREADS) timeout 900 openroad -no_splash -exit scripts/rate_mux_delays.tcl > $$log 2>&1 \
	        && grep -q "^rate mux allowance: $$corner PASS" $$log \
	        || failed="$$failed $$corner"; \
	    grep -h -E '^(FIGURE|rate mux allowance)' $$log || tail -5 $$log; \
	done; \
	if [ -n "$$failed" ]; then echo "check-allowance: FAIL at$$failed, allowance $(MUX_ALLOWANCE_NS) ns"; exit 1; fi; \
	echo "check-allowance: PASS at $(words $(ALLOWANCE_CORNERS)) corners, allowance $(MUX_ALLOWANCE_NS) ns"

# The check must fail on an allowance below the derated crossings, and by
# its own verdict, not by a crash.
ALLOWANCE_FAULT_NS ?= 0.9

allowance-fault:
	@mkdir -p $(ALLOWANCE_DIR)/fault
	@$(MAKE) --no-print-directory check-allowance MUX_ALLOWANCE_NS=$(ALLOWANCE_FAULT_NS) \
	    ALLOWANCE_DIR=$(ALLOWANCE_DIR)/fault > $(ALLOWANCE_DIR)/fault/make.log 2>&1; \
	status=$$?; cat $(ALLOWANCE_DIR)/fault/make.log; \
	if [ $$status -ne 0 ] && grep -q "^rate mux allowance: .* FAIL, derated crossings .* exceed" $(ALLOWANCE_DIR)/fault/make.log; then \
	    echo "allowance-fault: an allowance of $(ALLOWANCE_FAULT_NS) ns seen to fail"; \
	else \
	    echo "allowance-fault: an allowance of $(ALLOWANCE_FAULT_NS) ns not seen to fail"; exit 1; \
	fi

TSIM_DIR       := $(BUILD)/timing_sim
TSIM_NETLIST   ?= $(FINAL).v
TSIM_CORNERS   ?= slow typ fast
TSIM_RUNS      ?= tests/timing/runs.txt
TSIM_JOBS      ?= $(THREADS)
TSIM_TIMEOUT   ?= 1800
TSIM_ALLOWANCE ?= 0.2
TSIM_EXTRA     ?=
TSIM_EXPLAINED ?= tests/timing/explained.txt

TSIM_NAMES   := $(shell awk '!/^\#/ && NF { print $$1 }' $(TSIM_RUNS))
TSIM_BENCHES := $(sort $(shell awk '!/^\#/ && NF { print $$2 }' $(TSIM_RUNS)))
TSIM_CASES := $(foreach corner,$(TSIM_CORNERS),$(foreach run,$(TSIM_NAMES),$(TSIM_DIR)/$(corner)/$(run)/verdict.txt))

# Sources of each bench that the list of runs names
TSIM_FILES_tb_txcal  = $(BENCH_FILES)
TSIM_FILES_tb_gating = $(GATING_FILES)

# The SRAMs' fast views are characterized at -55 C.
# $(call tsim_libs,CELL_CORNER,SRAM_CORNER)
tsim_libs = $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_$(1).lib \
            $(foreach size,2P_512x32 2P_256x32 1P_256x32 1P_256x64,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(size)_c2_bm_bist_$(2).lib)
TSIM_LIBS_slow := $(call tsim_libs,slow_1p08V_125C,slow_1p08V_125C)
TSIM_LIBS_typ  := $(call tsim_libs,typ_1p20V_25C,typ_1p20V_25C)
TSIM_LIBS_fast := $(call tsim_libs,fast_1p32V_m40C,fast_1p32V_m55C)

# Field of the SDF triplets that each corner reads
tsim_field = $(if $(filter fast,$(1)),min,max)

# Registers that each reset port clears in the simulated netlist, for the
# @PORT entries of the explained lines, with scan_mode as the bench holds it
# $(call reset_clears,NETLIST,SCAN_MODE,OUT)
reset_clears = python3 tests/timing/reset_clears.py --netlist $(1) --liberty $(firstword $(TSIM_LIBS_typ)) \
	--reset core_rst_n --reset hresetn --hold scan_mode=$(2) --out $(3)

# Inputs change at the corner's own end of their budgets (port_budgets.py),
# or at the end that a run names with +port_inputs=min or max.
# $(call tsim_ports,CORNER,PLUSARGS)
tsim_ports = case " $(2) " in \
	    *" +port_inputs=min "*) ports=$(abspath $(SDF_DIR))/$(1).min.ports ;; \
	    *" +port_inputs=max "*) ports=$(abspath $(SDF_DIR))/$(1).max.ports ;; \
	    *" +port_inputs="*) echo "timing-sim: +port_inputs takes min or max"; exit 1 ;; \
	    *) ports=$(abspath $(SDF_DIR))/$(1).ports ;; \
	esac

# Both fields of each SDF triplet hold the corner's delay; the slow and
# typical corners read the maximum and the fast one the minimum. The delays of
# the typical SDF are the typical views' own. Notifiers do not toggle,
# so a violation is reported and leaves the register's value as the model
# takes it; verdict.py fails every line that explained.txt does not explain.
# The bench's limits take the allowance that check-allowance judges. The
# monitor reaches the design through the bench's top, given as TSIM_BENCH.
# $(call timing_sim,CORNER,RUN)
define timing_sim
	@rm -rf $(TSIM_DIR)/$(1)/$(2) && mkdir -p $(TSIM_DIR)/$(1)/$(2)
	@ln -s $(abspath tests) $(TSIM_DIR)/$(1)/$(2)/tests
	@cd $(TSIM_DIR)/$(1)/$(2) && start=$$(date +%s); \
	bench=$$(awk -v name=$(2) '$$1 == name { print $$2 }' $(abspath $(TSIM_RUNS))); \
	plusargs=$$(awk -v name=$(2) '$$1 == name { $$1 = $$2 = $$3 = ""; print }' $(abspath $(TSIM_RUNS))); \
	$(call tsim_ports,$(1),$$plusargs); \
	timeout $(TSIM_TIMEOUT) poppy sim -f ../../files_$$bench.f --top $$bench --top clock_monitor \
	    +define+TSIM_BENCH=$$bench --seed $(SEED) --threads 1 --build-threads 1 --timescale $(BENCH_SCALE) \
	    -sdf $(call tsim_field,$(1)):$$bench.dut=$(abspath $(SDF_DIR))/$(1).sdf -sdf_port_wires \
	    -neg_tchk -tchk_report checks.tsv $(TSIM_EXTRA) +mux_allowance_ns=$(MUX_ALLOWANCE_NS) \
	    $$(cat $(abspath $(SDF_DIR))/$(1).latency $$ports ../monitor) $$plusargs > sim.log 2>&1; \
	status=$$?; \
	echo $$(( $$(date +%s) - start )) > seconds; \
	echo $$status > status; \
	python3 $(abspath tools/timing_report.py) --log sim.log --checks checks.tsv --out report.json; \
	python3 $(abspath tests/timing/verdict.py) --name "$(1) $(2)" --corner $(1) --log sim.log --status $$status \
	    --report report.json --explained $(abspath $(TSIM_EXPLAINED)) --facts ../facts --scope $$bench.dut \
	    --monitor ../monitor --changes $$(awk -v name=$(2) '$$1 == name { print $$3 }' $(abspath $(TSIM_RUNS))) \
	    --clears ../../clears.txt --pins ../pins > verdict.txt; \
	sed -i "1s/)\$$/; $$(cat seconds) s)/" verdict.txt; \
	head -1 verdict.txt
endef

$(TSIM_DIR)/%/verdict.txt:
	$(call timing_sim,$(word 1,$(subst /, ,$*)),$(word 2,$(subst /, ,$*)))

# The SDF is made again when the routed DEF is not the one it was made from.
# Each simulation prints its verdict line, and every one runs before the
# result is taken.
check-timing-sim:
	@test -f $(TSIM_NETLIST) || { echo "check-timing-sim: no netlist $(TSIM_NETLIST)"; exit 1; }
	@test -n "$(MUX_ALLOWANCE_NS)" || { echo "check-timing-sim: no MUX_ALLOWANCE_NS"; exit 1; }
	@test -n "$(TSIM_NAMES)" || { echo "check-timing-sim: no run in $(TSIM_RUNS)"; exit 1; }
	@$(MAKE) --no-print-directory sdf-current
	@rm -rf $(TSIM_DIR) && mkdir -p $(TSIM_DIR)
	@$(call reset_clears,$(TSIM_NETLIST),0,$(TSIM_DIR)/clears.txt)
	@$(foreach bench,$(TSIM_BENCHES), \
	    test -n "$(TSIM_FILES_$(bench))" || { echo "check-timing-sim: no sources for the bench $(bench)"; exit 1; }; \
	    printf '%s\n' $(abspath $(CHECK_MODELS) $(TSIM_NETLIST) $(TSIM_FILES_$(bench)) tests/timing/clock_monitor.sv) \
	        +incdir+$(abspath tb) > $(TSIM_DIR)/files_$(bench).f;)
	@$(foreach corner,$(TSIM_CORNERS),mkdir -p $(TSIM_DIR)/$(corner) && \
	    python3 tests/timing/clock_limits.py --netlist $(TSIM_NETLIST) $(addprefix --liberty ,$(TSIM_LIBS_$(corner))) \
	        --figures $(SDF_DIR)/$(corner).wideband.figures --sdc $(SDF_DIR)/$(corner).wideband.sdc \
	        --allowance-ns $(TSIM_ALLOWANCE) --plusargs $(TSIM_DIR)/$(corner)/monitor \
	        --facts $(TSIM_DIR)/$(corner)/facts > $(TSIM_DIR)/$(corner)/clock_limits.txt \
	        || { cat $(TSIM_DIR)/$(corner)/clock_limits.txt; exit 1; }; \
	    python3 tests/timing/sdf_counts.py --sdf $(SDF_DIR)/$(corner).sdf \
	        --precision $(lastword $(subst /, ,$(BENCH_SCALE))) >> $(TSIM_DIR)/$(corner)/facts || exit 1; \
	    python3 tests/timing/pin_limits.py --sdf $(SDF_DIR)/$(corner).sdf --field $(call tsim_field,$(corner)) \
	        --clears $(TSIM_DIR)/clears.txt --out $(TSIM_DIR)/$(corner)/pins || exit 1;)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(TSIM_JOBS) $(TSIM_CASES); \
	echo "check-timing-sim: $$(( $$(date +%s) - start )) s for $(words $(TSIM_CASES)) simulations"
	@passed=0; failed=0; \
	for verdict in $(TSIM_CASES); do \
	    if grep -q '^timing-sim .*: PASS' $$verdict 2>/dev/null; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        cat $$verdict 2>/dev/null || echo "timing-sim $$verdict: FAIL (no verdict)"; \
	    fi; \
	done; \
	echo "timing-sim: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# Recorded runs judged again with the current explained lines, without
# simulating: every run folder under TSIM_RECORD that holds a sim.log, with its
# report.json and status, and facts and monitor in its corner's folder. The
# netlist must be the one that the runs simulated. A corner's folder without
# the pin limits (pins) leaves every entry that names a data pin unused.
TSIM_RECORD   ?= $(TSIM_DIR)
TSIM_REJUDGED ?= $(CHECKS_DIR)/timing_rejudged

.PHONY: timing-sim-rejudge

timing-sim-rejudge:
	@test -f $(TSIM_NETLIST) || { echo "timing-sim-rejudge: no netlist $(TSIM_NETLIST)"; exit 1; }
	@rm -rf $(TSIM_REJUDGED) && mkdir -p $(TSIM_REJUDGED)
	@$(call reset_clears,$(TSIM_NETLIST),0,$(TSIM_REJUDGED)/clears.txt)
	@passed=0; failed=0; \
	for log in $(TSIM_RECORD)/*/*/sim.log; do \
	    test -f $$log || { echo "timing-sim-rejudge: no recorded run in $(TSIM_RECORD)"; exit 1; }; \
	    run=$$(dirname $$log); name=$$(basename $$run); corner=$$(basename $$(dirname $$run)); \
	    out=$(TSIM_REJUDGED)/$$corner/$$name; mkdir -p $$out; \
	    bench=$$(awk -v name=$$name '$$1 == name { print $$2 }' $(TSIM_RUNS)); \
	    changes=$$(awk -v name=$$name '$$1 == name { print $$3 }' $(TSIM_RUNS)); \
	    if [ -z "$$bench" ] || [ ! -f $$run/status ]; then \
	        echo "timing-sim $$corner $$name: FAIL (no entry in $(TSIM_RUNS) or no recorded status)" > $$out/verdict.txt; \
	    else \
	        python3 tests/timing/verdict.py --name "$$corner $$name" --corner $$corner --log $$log \
	            --status $$(cat $$run/status) --report $$run/report.json --explained $(TSIM_EXPLAINED) \
	            --facts $$run/../facts --monitor $$run/../monitor --scope $$bench.dut --changes $$changes \
	            --clears $(TSIM_REJUDGED)/clears.txt $$( [ -f $$run/../pins ] && echo --pins $$run/../pins ) \
	            > $$out/verdict.txt 2>&1; \
	    fi; \
	    if grep -q '^timing-sim .*: PASS' $$out/verdict.txt; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); grep -v ' explained ' $$out/verdict.txt; \
	    fi; \
	done; \
	cat $(TSIM_REJUDGED)/*/*/verdict.txt | awk '$$1 == "explained" && $$4 == "line" { \
	    key = $$5; count[key] += $$2; text[key] = substr($$0, index($$0, "(")) } \
	    END { for (key in count) printf "  line %3d %7d x %s\n", key, count[key], text[key] }' | sort -n -k2; \
	echo "timing-sim-rejudge: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# -----------------------------------------------------------------------------
# METAL tie flips
# -----------------------------------------------------------------------------

# Each METAL bit of the base moved to its tiehi in a copy of the base's
# netlist must read back as the base word with that bit set, and the netlist
# as it is as the base word. Every run goes before the result is taken.
TIE_FLIP_NETLIST ?= $(BASE_FINAL).v
TIE_FLIP_DIR     ?= $(CHECKS_DIR)/tie_flip
TIE_FLIP_BITS    := 8
TIE_FLIP_WORD    := 00000200

.PHONY: tie-flip

tie-flip:
	@test -f $(TIE_FLIP_NETLIST) || { echo "tie-flip: FAIL, no netlist $(TIE_FLIP_NETLIST)"; exit 1; }
	@rm -rf $(TIE_FLIP_DIR) && mkdir -p $(TIE_FLIP_DIR)
	python3 tests/metal/tie_flip.py --netlist $(TIE_FLIP_NETLIST) --bits $(TIE_FLIP_BITS) \
	    --base-word $(TIE_FLIP_WORD) --out $(TIE_FLIP_DIR)
	@failed=""; runs=0; \
	while read -r label netlist word; do \
	    runs=$$((runs + 1)); run=$(TIE_FLIP_DIR)/$$label; mkdir -p $$run; \
	    printf '%s\n' $(abspath $(CHECK_MODELS)) $$netlist $(abspath tb/tb_ahb_master.sv tests/metal/tb_revision.sv) \
	        > $$run/files.f; \
	    ( cd $$run && timeout 600 poppy sim -f files.f -nospecify --top tb_revision --seed $(SEED) \
	        --threads $(CHECK_THREADS) +expected=$$word +label=$$label < /dev/null > sim.log 2>&1 ); \
	    status=$$?; \
	    grep -h -o 'tie flip: .*' $$run/sim.log || tail -5 $$run/sim.log; \
	    { [ $$status -eq 0 ] && grep -q "^tie flip: $$label: PASS" $$run/sim.log; } || failed="$$failed $$label"; \
	done < $(TIE_FLIP_DIR)/runs.txt; \
	if [ -n "$$failed" ]; then echo "tie-flip: FAIL in$$failed"; exit 1; fi; \
	if [ $$runs -ne $$(( $(TIE_FLIP_BITS) + 1 )) ]; then echo "tie-flip: FAIL, $$runs runs"; exit 1; fi; \
	echo "tie-flip: PASS, the base word and each of $(TIE_FLIP_BITS) bits flipped on its tiehi"

# -----------------------------------------------------------------------------
# Scan shift with SDF
# -----------------------------------------------------------------------------

SHIFT_CORNERS  ?= slow typ fast
SHIFT_ENDS     ?= late early
SHIFT_NETLIST  ?= $(FINAL).v
SHIFT_DATABASE ?= $(FINAL).odb
SHIFT_DIR      ?= $(CHECKS_DIR)/shift_sdf
SHIFT_JOBS     ?= $(THREADS)
SHIFT_TIMEOUT  ?= 1800
SHIFT_EXTRA    ?=

SHIFT_CASES := $(foreach corner,$(SHIFT_CORNERS),$(foreach end,$(SHIFT_ENDS),$(SHIFT_DIR)/$(corner)/$(end)/verdict.txt))

.PHONY: check-scan-sdf

# Every chain shifts at once, with scan_in and scan_en at one end of their
# budgets and scan_out sampled at the late end of its own. The runs are judged
# as the timing simulation's are, with its list of explained lines and its
# monitor of the clock roots, which all carry scan_clk here. SHIFT_EXTRA goes
# ahead of the budgets, so a plusarg there takes their place.
# $(call shift_sim,CORNER,END)
define shift_sim
	@rm -rf $(SHIFT_DIR)/$(1)/$(2) && mkdir -p $(SHIFT_DIR)/$(1)/$(2)
	@cd $(SHIFT_DIR)/$(1)/$(2) && start=$$(date +%s); \
	timeout $(SHIFT_TIMEOUT) poppy sim -f ../../files.f --top tb_shift --top clock_monitor \
	    +define+TSIM_BENCH=tb_shift --seed $(SEED) --threads 1 --build-threads 1 --timescale $(BENCH_SCALE) \
	    -sdf $(call tsim_field,$(1)):tb_shift.dut=$(abspath $(SDF_DIR))/$(1).sdf -sdf_port_wires \
	    -neg_tchk -tchk_report checks.tsv +chains=$(abspath $(SHIFT_DIR))/shift_chains.hex $(SHIFT_EXTRA) \
	    $$(cat ../$(2).args ../monitor) > sim.log 2>&1; \
	status=$$?; \
	echo $$(( $$(date +%s) - start )) > seconds; \
	python3 $(abspath tools/timing_report.py) --log sim.log --checks checks.tsv --out report.json; \
	python3 $(abspath tests/timing/verdict.py) --name "shift $(1) $(2)" --corner $(1) --log sim.log --status $$status \
	    --report report.json --explained $(abspath $(TSIM_EXPLAINED)) --facts ../facts --scope tb_shift.dut \
	    --monitor ../monitor --changes 0 --clears ../../clears.txt --pins ../pins > verdict.txt; \
	sed -i "1s/)\$$/; $$(cat seconds) s)/" verdict.txt; \
	grep -E '^(shift:|SHIFT CHAIN)' sim.log > chains.txt; \
	head -1 verdict.txt
endef

$(SHIFT_DIR)/%/verdict.txt:
	$(call shift_sim,$(word 1,$(subst /, ,$*)),$(word 2,$(subst /, ,$*)))

# The chain lengths are the hand-off view's, read from the database, so a
# netlist stitched otherwise fails. Each corner's clock arrival and budgets
# come from the timer on the routed DEF, and every run goes before the result
# is taken.
check-scan-sdf:
	@for file in $(SHIFT_NETLIST) $(SHIFT_DATABASE) $(SDF_DEF); do \
	    test -f $$file || { echo "check-scan-sdf: no $$file"; exit 1; }; \
	done
	@$(MAKE) --no-print-directory sdf-current
	@rm -rf $(SHIFT_DIR) && mkdir -p $(SHIFT_DIR)
	@$(call reset_clears,$(SHIFT_NETLIST),1,$(SHIFT_DIR)/clears.txt)
	@DATABASE=$(SHIFT_DATABASE) VIEW_CSV=$(SHIFT_DIR)/scan_chains.csv timeout 600 \
	    laypnr -exit tests/scan/chain_view.tcl > $(SHIFT_DIR)/view.log 2>&1 || { tail -20 $(SHIFT_DIR)/view.log; exit 1; }
	@tclsh tests/scan/chains.tcl $(SHIFT_NETLIST) $(SHIFT_DIR)/chains.hex > $(SHIFT_DIR)/chains.log 2>&1 \
	    || { cat $(SHIFT_DIR)/chains.log; exit 1; }
	@python3 tests/scan/shift_chains.py --view $(SHIFT_DIR)/scan_chains.csv --chain-ends $(SHIFT_DIR)/chains.hex \
	    --out $(SHIFT_DIR)/shift_chains.hex
	@printf '%s\n' $(abspath $(CHECK_MODELS) $(SHIFT_NETLIST) tests/scan/tb_shift.sv tests/timing/clock_monitor.sv) \
	    > $(SHIFT_DIR)/files.f
	@$(foreach corner,$(SHIFT_CORNERS),mkdir -p $(SHIFT_DIR)/$(corner) && \
	    python3 tests/timing/clock_limits.py --netlist $(SHIFT_NETLIST) $(addprefix --liberty ,$(TSIM_LIBS_$(corner))) \
	        --figures $(SDF_DIR)/$(corner).wideband.figures --sdc $(SDF_DIR)/$(corner).wideband.sdc \
	        --allowance-ns $(TSIM_ALLOWANCE) --plusargs $(SHIFT_DIR)/$(corner)/monitor \
	        --facts $(SHIFT_DIR)/$(corner)/facts > $(SHIFT_DIR)/$(corner)/clock_limits.txt \
	        || { cat $(SHIFT_DIR)/$(corner)/clock_limits.txt; exit 1; }; \
	    python3 tests/timing/sdf_counts.py --sdf $(SDF_DIR)/$(corner).sdf \
	        --precision $(lastword $(subst /, ,$(BENCH_SCALE))) >> $(SHIFT_DIR)/$(corner)/facts || exit 1; \
	    python3 tests/timing/pin_limits.py --sdf $(SDF_DIR)/$(corner).sdf --field $(call tsim_field,$(corner)) \
	        --clears $(SHIFT_DIR)/clears.txt --out $(SHIFT_DIR)/$(corner)/pins || exit 1; \
	    CORNER=$(corner) DEF=$(abspath $(SDF_DEF)) SPEF=$(abspath $(SDF_DIR))/$(corner).spef \
	    OUT=$(abspath $(SHIFT_DIR))/$(corner)/late.args OUT_EARLY=$(abspath $(SHIFT_DIR))/$(corner)/early.args \
	        timeout 900 openroad -exit -no_init tests/scan/shift_timing.tcl > $(SHIFT_DIR)/$(corner)/timing.log 2>&1 \
	        || { tail -5 $(SHIFT_DIR)/$(corner)/timing.log; exit 1; }; \
	    grep '^shift timing:' $(SHIFT_DIR)/$(corner)/timing.log;)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j $(SHIFT_JOBS) $(SHIFT_CASES); \
	echo "check-scan-sdf: $$(( $$(date +%s) - start )) s for $(words $(SHIFT_CASES)) simulations"
	@passed=0; failed=0; : > $(SHIFT_DIR)/summary.txt; \
	for verdict in $(SHIFT_CASES); do \
	    run=$$(dirname $$verdict); \
	    if grep -q '^timing-sim .*: PASS' $$verdict 2>/dev/null; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	        cat $$verdict 2>/dev/null || echo "timing-sim $$verdict: FAIL (no verdict)"; \
	    fi; \
	    grep -h '^SHIFT CHAIN' $$run/chains.txt 2>/dev/null \
	        | sed "s|^SHIFT CHAIN|$$(basename $$(dirname $$run)) $$(basename $$run) chain|" >> $(SHIFT_DIR)/summary.txt; \
	done; \
	cat $(SHIFT_DIR)/summary.txt; \
	echo "scan-sdf: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
