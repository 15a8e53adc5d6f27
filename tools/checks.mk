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

.PHONY: check-clock check-util check-mux check-scan check-reset checks

checks: check-util check-clock check-mux check-scan check-reset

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

check-util:
	@mkdir -p $(CHECKS_DIR)
	@test -f $(BUILD)/1_floorplan.odb || { echo "checks: no database $(BUILD)/1_floorplan.odb"; exit 1; }
	@status=0; for stage in 1_floorplan 2_place 3_cts 5_route; do \
	    [ -f $(BUILD)/$$stage.odb ] || continue; \
	    DATABASE=$(BUILD)/$$stage.odb timeout 600 laypnr -exit scripts/utilization.tcl \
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

check-scan: $(SCAN_NETLIST)
	@mkdir -p $(CHECKS_DIR)/scan
	tclsh tests/scan/chains.tcl $(SCAN_NETLIST) $(CHECKS_DIR)/scan/chains.hex
	printf '%s\n' $(abspath $(CHECK_MODELS) $(SCAN_NETLIST) tests/scan/tb_scan.sv) > $(CHECKS_DIR)/scan/files.f
	cd $(CHECKS_DIR)/scan && timeout 1800 poppy sim -f files.f -nospecify --top tb_scan --seed $(SEED) \
	    --threads $(CHECK_THREADS) +chains=$(abspath $(CHECKS_DIR)/scan/chains.hex) > sim.log 2>&1; \
	    status=$$?; grep -E '^(FIGURE|scan|ERROR|FATAL)|passed' sim.log || tail -20 sim.log; exit $$status

# The netlist and the RTL both start from X.
# $(call reset_run,NAME,SOURCES)
define reset_run
	@mkdir -p $(CHECKS_DIR)/reset_$(1)
	printf '%s\n' $(abspath $(CHECK_MODELS) $(2) tests/reset/tb_reset.sv) > $(CHECKS_DIR)/reset_$(1)/files.f
	cd $(CHECKS_DIR)/reset_$(1) && timeout 1800 poppy sim -f files.f -nospecify --top tb_reset --seed $(SEED) \
	    --threads $(CHECK_THREADS) > sim.log 2>&1; \
	    status=$$?; grep -E '^(FIGURE|reset|ERROR|FATAL)|passed' sim.log || tail -20 sim.log; exit $$status
endef

check-reset: $(BUILD)/synth/$(DESIGN).v
	$(call reset_run,rtl,$(CHECK_RTL))
	$(call reset_run,netlist,$(BUILD)/synth/$(DESIGN).v)
