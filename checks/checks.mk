CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 3
KIT_VERILOG := $(PLATFORM_DIR)/verilog/stdcell
check_openroad = $(OPENROAD) -exit -no_init -no_splash -threads $(CHECK_THREADS) -log $(1) $(2)

# INPUTS BY STAGE
# The checks read the routed databases, the final netlists and the SPEF of each corner that
# the view stage extracts.
# CHECK_STAGE=place runs them on the placed databases instead, with netlists written from
# them and parasitics estimated from the flow's layer RC (make checks-placed-views).
CHECK_STAGE ?= final
ifeq ($(CHECK_STAGE),place)
TILE_CHECK_ODB := $(TILE_DIR)/4_place.odb
CLUSTER_CHECK_ODB := $(CLUSTER_DIR)/4_place.odb
TILE_CHECK_NETLIST := $(CHECKS)/place/iex_tile.v
CLUSTER_CHECK_NETLIST := $(CHECKS)/place/iex_cluster.v
TILE_CHECK_SPEF = $(CHECKS)/place/iex_tile_$(1).spef
CLUSTER_CHECK_SPEF = $(CHECKS)/place/iex_cluster_$(1).spef
else
TILE_CHECK_ODB := $(TILE_DIR)/6_final.odb
CLUSTER_CHECK_ODB := $(CLUSTER_DIR)/6_final.odb
TILE_CHECK_NETLIST := $(TILE_DIR)/6_final.v
CLUSTER_CHECK_NETLIST := $(CLUSTER_DIR)/6_final.v
TILE_CHECK_SPEF = $(TILE_DIR)/views/iex_tile_$(1).spef
CLUSTER_CHECK_SPEF = $(CLUSTER_DIR)/views/iex_cluster_$(1).spef
endif

# No rule here names a flow target as a prerequisite, so a check never starts a build. A
# script that misses an input says so and fails.

# PLACED STAND-INS
# Every corner's session writes the same netlist.
$(CHECKS)/place/iex_tile_%.spef: | $(LIBS_SS) $(LIBS_FF)
	@mkdir -p $(@D)
	@env STA_CORNERS=$* IN=$(TILE_DIR)/4_place.odb EXTRA_LIBS= OUT_NETLIST=$(CHECKS)/place/iex_tile.$*.v OUT_SPEF=$@ \
	  $(call check_openroad,$(CHECKS)/place/iex_tile_$*.log,checks/placed_views.tcl)

$(CHECKS)/place/iex_cluster_%.spef: | $(LIBS_SS) $(LIBS_FF)
	@mkdir -p $(@D)
	@env STA_CORNERS=$* IN=$(CLUSTER_DIR)/4_place.odb 'EXTRA_LIBS=$(PAYLOAD_LIB) $(CLUSTER_TILE_VIEWS)/iex_tile_$*.lib' \
	  OUT_NETLIST=$(CHECKS)/place/iex_cluster.$*.v OUT_SPEF=$@ \
	  $(call check_openroad,$(CHECKS)/place/iex_cluster_$*.log,checks/placed_views.tcl)

$(CHECKS)/place/%.v: $(CHECKS)/place/%_SS.spef
	cp $(CHECKS)/place/$*.SS.v $@

.PHONY: checks-placed-views
checks-placed-views: $(foreach level,iex_tile iex_cluster,$(CHECKS)/place/$(level).v \
  $(foreach corner,SS FF,$(CHECKS)/place/$(level)_$(corner).spef))

# FLAT TIMING AND SKEW
# One sta session for each corner. Every corner runs, and the verdict reads what each session
# wrote. Arguments: task, corner, SDC, output folder.
CHECK_CORNERS ?= SS FF

flat_sta = rm -f $(4)/$(1)_$(2).result; env TASK=$(1) CORNER=$(2) RESULT=$(4)/$(1)_$(2).result REPORT=$(4)/$(1)_$(2).rpt \
  CLUSTER_NETLIST=$(CLUSTER_CHECK_NETLIST) TILE_NETLIST=$(TILE_CHECK_NETLIST) \
  CLUSTER_SPEF=$(call CLUSTER_CHECK_SPEF,$(2)) TILE_SPEF=$(if $(5),$(5),$(call TILE_CHECK_SPEF,$(2))) \
  PAYLOAD_LIB=$(PAYLOAD_LIB) CLUSTER_SDC=$(3) \
  sta -threads $(CHECK_THREADS) -no_init -no_splash -exit checks/flat_sta.tcl > $(4)/$(1)_$(2).log 2>&1

# Arguments: task, SDC, output folder, corners, and a tile SPEF in place of the checked one.
flat_check = mkdir -p $(3); $(foreach corner,$(4),$(call flat_sta,$(1),$(corner),$(2),$(3),$(5));) \
  $(PYTHON) checks/verdict.py $(1) $(foreach corner,$(4),$(3)/$(1)_$(corner).result)

.PHONY: check-flat-timing check-skew
check-flat-timing check-skew: check-%: | $(LIBS_SS) $(LIBS_FF)
	@$(call flat_check,$*,$(CLUSTER_FUNC_SDC),$(CHECKS),$(CHECK_CORNERS))

# ROW NETS AND CHANNELS
# Arguments: database, output folder.
row_nets = mkdir -p $(2); rm -f $(2)/row-nets.result; \
  env CLUSTER_ODB=$(1) RESULT=$(2)/row-nets.result REPORT=$(2)/row-nets.rpt \
  $(call check_openroad,$(2)/row-nets.log,checks/row_nets.tcl) > /dev/null 2>&1; \
  $(PYTHON) checks/verdict.py row-nets $(2)/row-nets.result

.PHONY: check-row-nets
check-row-nets:
	@$(call row_nets,$(CLUSTER_CHECK_ODB),$(CHECKS))

# UTILIZATION AND SLVT
# Each database is counted in its own session, and the judgement reads the counts.
count_cells = mkdir -p $(dir $(2)); rm -f $(2); \
  env IN=$(1) OUT=$(2) $(call check_openroad,$(2:.json=.log),checks/cell_counts.tcl) > /dev/null 2>&1

.PHONY: check-utilization check-slvt
check-utilization:
	@$(call count_cells,$(TILE_DIR)/4_place.odb,$(CHECKS)/cells/tile_placed.json); \
	  $(call count_cells,$(TILE_DIR)/6_final.odb,$(CHECKS)/cells/tile_routed.json); \
	  $(PYTHON) checks/cell_share.py utilization $(CHECKS)/cells/tile_placed.json $(CHECKS)/cells/tile_routed.json

check-slvt:
	@$(call count_cells,$(TILE_CHECK_ODB),$(CHECKS)/cells/tile_$(CHECK_STAGE).json); \
	  $(call count_cells,$(CLUSTER_CHECK_ODB),$(CHECKS)/cells/cluster_$(CHECK_STAGE).json); \
	  $(PYTHON) checks/cell_share.py slvt $(CHECKS)/cells/tile_$(CHECK_STAGE).json $(CHECKS)/cells/cluster_$(CHECK_STAGE).json

# IR DROP SPLIT AND BENCH FIGURES
# signoff's reports are read from build/signoff/NAME, else found under build/ by their
# figures, unless named here.
TILE_SIGNOFF_REPORT ?=
CLUSTER_SIGNOFF_REPORT ?=

.PHONY: check-ir-split check-bench-figures
check-ir-split:
	@$(PYTHON) checks/signoff_figures.py ir $(if $(TILE_SIGNOFF_REPORT),--tile $(TILE_SIGNOFF_REPORT)) \
	  $(if $(CLUSTER_SIGNOFF_REPORT),--cluster $(CLUSTER_SIGNOFF_REPORT))

check-bench-figures:
	@$(PYTHON) checks/signoff_figures.py bench $(if $(CLUSTER_SIGNOFF_REPORT),--report $(CLUSTER_SIGNOFF_REPORT))

# STATIC IR DROP OF THE TOP
# OpenROAD's static grid analysis of the routed top, standing in for sign-off's while sign-off
# refuses the locked memory power. Each tile draws the power figure of its sign-off report and
# each payload memory PAYLOAD_POWER_MW, fed at the [power] sources of the sign-off
# configuration (checks/ir_top.tcl).
PAYLOAD_POWER_MW ?= 2.0
IR_TOP_INPUT_ACTIVITY ?= 0.1
IR_TOP_TILE_REPORT ?= $(BUILD)/signoff/iex_tile/report.json
IR_TOP_SOURCES ?= signoff/iex_cluster.toml
IR_TOP_LIMITS ?= signoff/iex_cluster.limits.toml

# Arguments: payload memory power in mW, tile report, output folder.
ir_top = mkdir -p $(3); rm -f $(3)/ir-top.result; \
  env CLUSTER_ODB=$(CLUSTER_CHECK_ODB) CLUSTER_SPEF=$(call CLUSTER_CHECK_SPEF,TT) \
  TILE_LIB=$(CLUSTER_FINAL_TILE_VIEWS)/iex_tile_TT.lib PAYLOAD_LIB=$(PAYLOAD_LIB) CLUSTER_SDC=$(CLUSTER_FUNC_SDC) \
  TILE_REPORT=$(2) SOURCES=$(IR_TOP_SOURCES) LIMITS=$(IR_TOP_LIMITS) PAYLOAD_POWER_MW=$(1) \
  INPUT_ACTIVITY=$(IR_TOP_INPUT_ACTIVITY) RESULT=$(3)/ir-top.result REPORT=$(3)/ir-top.rpt \
  $(call check_openroad,$(3)/ir-top.log,checks/ir_top.tcl) > /dev/null 2>&1; \
  $(PYTHON) checks/verdict.py ir-top $(3)/ir-top.result

.PHONY: check-ir-top check-ir-top-selftest
check-ir-top: | $(LIBS_TT)
	@$(call ir_top,$(PAYLOAD_POWER_MW),$(IR_TOP_TILE_REPORT),$(CHECKS))

# The check must fail a tile report without a power figure, and memories at 20 mW each.
check-ir-top-selftest: | $(LIBS_TT)
	@mkdir -p $(SELFTEST)
	@failed=0; \
	$(call must_fail,$(call ir_top,$(PAYLOAD_POWER_MW),tests/cases/checks_ir_top_tile.json,$(SELFTEST)/ir_top_report),ir-top-report); \
	$(call must_fail,$(call ir_top,20.0,$(IR_TOP_TILE_REPORT),$(SELFTEST)/ir_top_power),ir-top-power); \
	if [ $$failed = 0 ]; then echo "PASS check-ir-top-selftest: the check failed both bad inputs"; \
	else echo "FAIL check-ir-top-selftest"; exit 1; fi

# SIMULATIONS
.PHONY: check-x-reset check-scan
check-x-reset:
	@$(PYTHON) checks/x_reset.py --build $(CHECKS)/x_reset --kit-verilog $(KIT_VERILOG) --netlist $(CLUSTER_DIR)/1_synth.v

check-scan:
	@$(PYTHON) checks/scan_shift.py --build $(CHECKS)/scan --kit-verilog $(KIT_VERILOG) \
	  --tile $(TILE_CHECK_NETLIST) --top $(CLUSTER_CHECK_NETLIST)

# RUNS WITH DEPOSITS INSIDE DUT
# The counter_wrap run presets counters, and the power_up runs set the counter handshake's
# power-up state, by deposits inside dut, which sign-off's benches may not make. Both are built
# apart with tb/iex_tb_preset.sv as their top and the kit's model of the clock gate, and need
# only the sources.
VERILATOR ?= verilator
BENCH_THREADS ?= 2
WRAP_BENCH := $(BUILD)/bench_wrap
WRAP_PERIOD_NS ?= 1.111
WRAP_RTL = $(shell $(PYTHON) -c 'import json; print(" ".join(f for f in json.load(open("designs/iex_cluster.json"))["files"] if not f.endswith("_ports.v")))')

$(WRAP_BENCH)/obj/bench: $(WRAP_RTL) tb/iex_tb.sv tb/iex_tb_pkg.svh tb/iex_tb_preset.sv ip/fakeregfile_64x64.v
	@mkdir -p $(WRAP_BENCH)
	@$(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-SPECIFYIGN -j $(BENCH_THREADS) --Mdir $(WRAP_BENCH)/obj --top-module iex_tb_preset \
	  -o bench --x-initial unique --x-assign unique -Itb -Irtl $(KIT_VERILOG)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	  ip/fakeregfile_64x64.v $(WRAP_RTL) tb/iex_tb.sv tb/iex_tb_preset.sv > $(WRAP_BENCH)/build.log 2>&1 \
	  || { echo "FAIL: Verilator failed on the bench with deposits, see $(WRAP_BENCH)/build.log"; exit 1; }

# wrap_run: name, plusargs. Passes on a line BENCH PASS and no BENCH FAIL.
wrap_run = $(WRAP_BENCH)/obj/bench +verilator+seed+1 $(2) > $(WRAP_BENCH)/$(1).log 2>&1; \
  grep -h '^counter_wrap:\|^power_up:\|^ERROR\|^BENCH' $(WRAP_BENCH)/$(1).log | head -20; \
  if grep -qx 'BENCH PASS' $(WRAP_BENCH)/$(1).log && ! grep -q 'BENCH FAIL' $(WRAP_BENCH)/$(1).log; then \
    echo "PASS $(1)"; else echo "FAIL $(1), see $(WRAP_BENCH)/$(1).log"; failed=1; fi

.PHONY: bench-counter-wrap bench-power-up
bench-counter-wrap: $(WRAP_BENCH)/obj/bench
	@failed=0; $(call wrap_run,counter_wrap,+test=counter_wrap +period_ns=$(WRAP_PERIOD_NS)); exit $$failed

# The two power-up cases at the rated clocks with the interface specification's clk period
# rounded to 1.112 ns, then the sweep of random power-up states at hclk 2.0, 0.556 and 4.448 ns.
POWER_UP_CASE = +test=power_up +period_ns=1.112 +clk_phase_ns=0.556 +hclk_period_ns=2.0
bench-power-up: $(WRAP_BENCH)/obj/bench
	@failed=0; \
	$(call wrap_run,power_up_1,$(POWER_UP_CASE) +power_up=1 +hclk_phase_ns=0.814); \
	$(call wrap_run,power_up_2,$(POWER_UP_CASE) +power_up=2 +hclk_phase_ns=1.753); \
	$(call wrap_run,power_up_sweep_2000,+test=power_up +power_up=0 +seed=1 +hclk_period_ns=2.0 +period_ns=$(WRAP_PERIOD_NS)); \
	$(call wrap_run,power_up_sweep_556,+test=power_up +power_up=0 +seed=2 +hclk_period_ns=0.556 +period_ns=$(WRAP_PERIOD_NS)); \
	$(call wrap_run,power_up_sweep_4448,+test=power_up +power_up=0 +seed=3 +hclk_period_ns=4.448 +period_ns=$(WRAP_PERIOD_NS)); \
	exit $$failed

# ALL CHECKS
# Every check runs, and the target fails if any of them did.
CHECK_TARGETS := check-flat-timing check-row-nets check-skew check-utilization check-slvt \
  check-ir-top check-ir-split check-x-reset check-scan check-bench-figures

.PHONY: checks
checks:
	@failed=0; for target in $(CHECK_TARGETS); do $(MAKE) --no-print-directory $$target || failed=1; done; exit $$failed

# CHECKS SEEN TO FAIL
# Each check runs on a bad input made from the current databases or kept in tests/cases, and
# must fail it. Flat timing and skew run at the slow corner only, to save an hour.
SELFTEST := $(CHECKS)/selftest

must_fail = if ( $(1) ) > $(SELFTEST)/$(2).log 2>&1; then echo "checks-selftest: $(2) passed its bad input"; failed=1; \
  else echo "$(2): `grep -h '^FAIL' $(SELFTEST)/$(2).log | tail -1 | cut -c1-240`"; fi

.PHONY: checks-selftest
checks-selftest: | $(LIBS_SS) $(LIBS_FF)
	@mkdir -p $(SELFTEST)
	@failed=0; \
	$(call must_fail,$(call flat_check,flat-timing,tests/cases/checks_flat_tight.sdc,$(SELFTEST)/flat,SS),flat-timing); \
	$(call must_fail,$(call flat_check,skew,tests/cases/checks_skew_late_tile.sdc,$(SELFTEST)/flat,SS),skew); \
	$(call must_fail,$(call flat_check,flat-timing,tests/cases/checks_flat_closed_gate.sdc,$(SELFTEST)/closed_gate,SS),flat-unclocked); \
	$(call must_fail,$(PYTHON) tests/cases/checks_spef_drop.py $(call TILE_CHECK_SPEF,SS) $(SELFTEST)/tile_dropped_SS.spef 50 && \
	  $(call flat_check,flat-timing,$(CLUSTER_FUNC_SDC),$(SELFTEST)/parasitics,SS,$(SELFTEST)/tile_dropped_SS.spef),flat-parasitics); \
	$(call must_fail,env IN=$(CLUSTER_CHECK_ODB) OUT=$(SELFTEST)/row_nets_bad.odb \
	  $(call check_openroad,$(SELFTEST)/row_nets_bad.log,tests/cases/checks_row_nets_bad.tcl) && \
	  $(call row_nets,$(SELFTEST)/row_nets_bad.odb,$(SELFTEST)/row_nets),row-nets); \
	$(call must_fail,env IN=$(TILE_CHECK_ODB) OUT=$(SELFTEST)/cells_bad.odb \
	  $(call check_openroad,$(SELFTEST)/cells_bad.log,tests/cases/checks_cells_bad.tcl) && \
	  $(call count_cells,$(SELFTEST)/cells_bad.odb,$(SELFTEST)/cells/tile_bad.json); \
	  $(PYTHON) checks/cell_share.py utilization $(SELFTEST)/cells/tile_bad.json $(SELFTEST)/cells/tile_bad.json,utilization); \
	$(call must_fail,$(call count_cells,$(CLUSTER_CHECK_ODB),$(SELFTEST)/cells/cluster.json); \
	  $(PYTHON) checks/cell_share.py slvt $(SELFTEST)/cells/tile_bad.json $(SELFTEST)/cells/cluster.json,slvt); \
	$(call must_fail,$(call ir_top,$(PAYLOAD_POWER_MW),tests/cases/checks_ir_top_tile.json,$(SELFTEST)/ir_top_report),ir-top-report); \
	$(call must_fail,$(call ir_top,20.0,$(IR_TOP_TILE_REPORT),$(SELFTEST)/ir_top_power),ir-top-power); \
	$(call must_fail,$(PYTHON) checks/signoff_figures.py ir --tile tests/cases/checks_ir_tile.json \
	  --cluster tests/cases/checks_ir_cluster.json,ir-split); \
	$(call must_fail,$(PYTHON) checks/signoff_figures.py bench --report tests/cases/checks_bench_report.json \
	  --logs tests/cases/checks_bench_run.log,bench-figures); \
	$(call must_fail,$(PYTHON) tests/cases/checks_x_reset_bad.py $(SELFTEST)/x_reset_rtl/iex_ahb_slave.sv && \
	  $(PYTHON) checks/x_reset.py --build $(SELFTEST)/x_reset --kit-verilog $(KIT_VERILOG) \
	  --replace $(SELFTEST)/x_reset_rtl/iex_ahb_slave.sv,x-reset); \
	for link in input enable; do \
	  $(call must_fail,$(PYTHON) tests/cases/checks_scan_break.py --link $$link $(TILE_CHECK_NETLIST) \
	    $(SELFTEST)/iex_tile_$$link.v && \
	    $(PYTHON) checks/scan_shift.py --build $(SELFTEST)/scan_$$link --kit-verilog $(KIT_VERILOG) \
	    --tile $(SELFTEST)/iex_tile_$$link.v,scan-$$link); \
	done; \
	if [ $$failed = 0 ]; then echo "PASS checks-selftest: every check failed its bad input"; \
	else echo "FAIL checks-selftest"; exit 1; fi
