# -----------------------------------------------------------------------------
# tools.mk : tool commands behind the Makefile targets
# -----------------------------------------------------------------------------

SRAM_LIB_DIR    := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
STDCELL_LIB_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell

SLOW_LIBS := $(STDCELL_LIB_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach macro,$(MACROS),$(SRAM_LIB_DIR)/lib/$(macro)_slow_1p08V_125C.lib)

CELL_MODELS := $(STDCELL_LIB_DIR)/verilog/sg13g2_stdcell.v \
               $(STDCELL_LIB_DIR)/verilog/sg13g2_udp.v \
               $(SRAM_LIB_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(SRAM_LIB_DIR)/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
               $(foreach macro,$(MACROS),$(SRAM_LIB_DIR)/verilog/$(macro).v)

# -----------------------------------------------------------------------------
# Synthesis
# -----------------------------------------------------------------------------

SYNTH_SCRIPT := tools/synth.tcl

UNIT_NETLISTS := $(foreach unit,$(GATED_UNITS),$(SYNTH_DIR)/units/$(unit)/$(unit).v)
TOP_SOURCES   := $(filter-out $(foreach unit,$(GATED_UNITS),rtl/$(unit).v),$(RTL_FILES)) $(UNIT_NETLISTS)

# Each gated unit is built alone with its clock on a port, then the top reads
# the unit netlists in place of their RTL.
define synthesize
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints $(SYNTH_DIR)/units
	for unit in $(GATED_UNITS); do \
	    mkdir -p $(SYNTH_DIR)/units/$$unit; \
	    UNIT=$$unit SYNTH_DIR=$(SYNTH_DIR) TAPS=$(TAPS) THREADS=$(SYNTH_THREADS) RTL_FILES="$(RTL_FILES)" \
	        gatesyn $(SYNTH_SCRIPT) > $(SYNTH_DIR)/units/$$unit/synth.log 2>&1 \
	        || { tail -40 $(SYNTH_DIR)/units/$$unit/synth.log; exit 1; }; \
	    grep -h -E 'SEQ-011' $(SYNTH_DIR)/units/$$unit/synth.log; \
	done
	# the FIR's netlist keeps the tap count as a parameter, which the top sets
	test ! -f $(SYNTH_DIR)/units/bw_fir/bw_fir.v \
	    || sed -i '0,/);/s//);\n  parameter TAPS = $(TAPS);/' $(SYNTH_DIR)/units/bw_fir/bw_fir.v
	UNIT= SYNTH_DIR=$(SYNTH_DIR) TAPS=$(TAPS) THREADS=$(SYNTH_THREADS) RTL_FILES="$(TOP_SOURCES)" \
	    gatesyn --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -40 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -h -E 'FLOW-040|FLOW-042' $(SYNTH_DIR)/synth.log || true
endef

# -----------------------------------------------------------------------------
# Layout stages
# -----------------------------------------------------------------------------

# $(call run_stage,1_floorplan)
define run_stage
	BUILD=$(BUILD) NETLIST=$(NETLIST) SDC_FLOW=$(SDC_FLOW) THREADS=$(THREADS) \
	    laypnr -exit flow/stages/$(1).tcl > $(BUILD)/logs/$(1).log 2>&1 \
	    || { tail -40 $(BUILD)/logs/$(1).log; exit 1; }
endef

# The views stage sources this in every session that writes a timing model
MODEL_HOOK := tools/model_session.tcl

# $(call export_netlist,2_place,FILE)
define export_netlist
	STAGE=$(1) BUILD=$(BUILD) OUT=$(2) laypnr -exit tools/export_netlist.tcl \
	    > $(BUILD)/logs/export_$(1).log 2>&1 || { tail -20 $(BUILD)/logs/export_$(1).log; exit 1; }
endef

# -----------------------------------------------------------------------------
# Simulation
# -----------------------------------------------------------------------------

# $(call simulate,FILE_LIST,TOP,PLUSARGS)
define simulate
	cd $(BENCH_DIR) && poppy sim -f $(1) --top $(2) --seed $(SEED) --threads $(THREADS) --timescale $(BENCH_SCALE) $(3) \
	    > sim.log 2>&1; status=$$?; tail -20 sim.log; exit $$status
endef

# Seeds of one run, each in a folder of its own under DIR, THREADS at a time.
# Each folder gets the log and the exit code, so a seed that did not run
# shows as one without them.
# $(call simulate_seeds,DIR,TOP,PLUSARGS,SEEDS)
define simulate_seeds
	cd $(1) && printf '%s\n' $(4) | xargs -P $(THREADS) -I{} sh -c \
	    'mkdir -p seed_{} && cd seed_{} && ln -s ../tests tests && \
	     timeout 600 poppy sim -f ../files.f --top $(2) --seed {} --threads 1 --timescale $(BENCH_SCALE) \
	         $(3) +seed={} > sim.log 2>&1; echo $$? > status'
endef

# Runs of a second bench, one simulation a line of DIR/runs.txt with PLUSARGS
# added last, each in a folder of its own and THREADS at a time. Each folder
# gets the log, the exit code and the seconds. The runs take -nospecify,
# because at zero delay the SRAM models' hold checks see the clock and the
# data change in the same tick and report a violation at memory accesses.
# $(call simulate_runs,DIR,TOP,PLUSARGS)
define simulate_runs
	cd $(1) && number=0 && while IFS= read -r args; do \
	    number=$$((number + 1)); mkdir -p run_$$number && ln -sfn ../tests run_$$number/tests && \
	    printf '%s\n' "$$args" > run_$$number/args; \
	done < runs.txt && \
	ls -d run_* | xargs -P $(THREADS) -I{} bash -c \
	    'cd {} && TIMEFORMAT=%R && { time timeout 600 poppy sim -f ../files.f -nospecify --top $(2) --seed $(SEED) \
	         --threads 1 --timescale $(BENCH_SCALE) $$(cat args) $(3) > sim.log 2>&1; echo $$? > status; } 2> seconds'
endef

# One simulation of a bench in each folder of DIR, THREADS at a time, with the
# file list (files.f) and tap count (taps) that the folder holds. The tap count
# is set on the bench's top, which hands it to the design. Each folder gets
# the log, the exit code and the seconds, and -nospecify is taken for the
# reason given above.
# $(call simulate_taps,DIR,TOP,PLUSARGS)
define simulate_taps
	cd $(1) && ls -d */ | xargs -P $(THREADS) -I{} bash -c \
	    'cd {} && TIMEFORMAT=%R && { time timeout 300 poppy sim -f files.f -nospecify --top $(2) -G TAPS=$$(cat taps) \
	         --seed $(SEED) --threads 1 --timescale $(BENCH_SCALE) $(3) > sim.log 2>&1; echo $$? > status; } 2> seconds'
endef

# Activity of one power case on the routed netlist, from the kit's cell models
# without their specify blocks. The SAIF covers FROM_NS to the end of the run;
# the start is given in ticks of the 1 ps precision.
# $(call power_simulate,DIR,TOP,PLUSARGS,FROM_NS,SCOPE)
define power_simulate
	cd $(1) && start=$$(date +%s); \
	    poppy sim -f files.f -nospecify --top $(2) --seed $(SEED) --threads $(THREADS) \
	    --timescale $(BENCH_SCALE) --activity activity.saif --activity-scope $(5) \
	    --activity-from $$(( $(4) * 1000 )) $(3) > sim.log 2>&1; \
	    status=$$?; echo $$(( $$(date +%s) - start )) > seconds; \
	    grep -E '^(FAIL|FIGURE|POWER|BENCH) ' sim.log || tail -20 sim.log; exit $$status
endef

# -----------------------------------------------------------------------------
# Equivalence
# -----------------------------------------------------------------------------

# The check refuses inputs behind a symbolic link or in its own folder, so it
# runs in the real build folder with its inputs one level down. A target can
# set EQ_RUN to keep its run in a folder of its own.
EQ_REAL = $(abspath $(shell readlink -f build))/txcal/eqcheck$(if $(EQ_RUN),_$(EQ_RUN))

EQ_CLOCKS := clk_wb clk_nb hclk scan_clk

# $(call equivalence,NETLIST,GATES,CUT,EXIT): GATES, if given, are wired
# through in both designs (scripts/bypass_root_gates.py says why). CUT gates
# are cut out of both (scripts/cut_root_gates.py), and each one's output
# becomes a clock input. EXIT is the exit code that passes, 0 unless given.
define equivalence
	rm -rf $(EQ_REAL) && mkdir -p $(EQ_REAL)/in
	gatesyn ref --top $(DESIGN) $(foreach lib,$(SLOW_LIBS),--lib $(lib)) \
	    --ignore-assertions --remove-port scan_out \
	    --findings $(EQ_REAL)/in/ref.findings -o $(EQ_REAL)/in/ref.v \
	    -G TAPS=$(TAPS) $(RTL_FILES) > $(EQ_REAL)/ref.log 2>&1 \
	    || { tail -20 $(EQ_REAL)/ref.log; exit 1; }
	python3 tools/drop_ports.py scan_out < $(1) > $(EQ_REAL)/in/net.v
	$(if $(2),python3 scripts/bypass_root_gates.py $(EQ_REAL)/in/ref.v $(EQ_REAL)/in/ref.v $(2) \
	    && python3 scripts/bypass_root_gates.py $(EQ_REAL)/in/net.v $(EQ_REAL)/in/net.v $(2))
	$(if $(3),python3 scripts/cut_root_gates.py $(EQ_REAL)/in/ref.v $(EQ_REAL)/in/ref.v $(3) \
	    && python3 scripts/cut_root_gates.py $(EQ_REAL)/in/net.v $(EQ_REAL)/in/net.v $(3))
	cp -r $(SYNTH_DIR)/hints $(EQ_REAL)/in/hints
	for unit in $(GATED_UNITS); do cp -r $(SYNTH_DIR)/units/$$unit/hints $(EQ_REAL)/in/$$unit.hints; done
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN)'"; \
	  echo "verilog_design2_top: '$(DESIGN)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(SLOW_LIBS),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(foreach clock,$(EQ_CLOCKS) $(foreach gate,$(3),$(subst .,_,$(gate))_gclk),'$(clock)'))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "clock_gates: as_enables"; \
	  echo "hints: [$(subst $(space),$(comma)$(space),'in/hints' $(foreach unit,$(GATED_UNITS),'in/$(unit).hints'))]"; \
	  echo "threads: $(EQ_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: report.json"; \
	  echo "log_file: eqcheck.log"; \
	} > $(EQ_REAL)/job.yaml
	cd $(EQ_REAL) && eqcheck --config job.yaml > run.log 2>&1; status=$$?; \
	    echo $$status > status; tail -15 run.log; \
	    if [ $$status -ne $(or $(4),0) ]; then echo "equivalence: exit $$status (only $(or $(4),0) passes)"; exit 1; fi
endef

comma := ,
space := $(empty) $(empty)
