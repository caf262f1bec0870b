include tools/sim.mk
ifndef LAYOUT
include tools/tools.mk
endif

BUILD ?= build
PNR ?= $(BUILD)/pnr
PYTHON ?= python3
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
RTL ?= $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

CHECKS := $(BUILD)/checks

# the kit's models; the SRAM's timing shell is left out with FUNCTIONAL
KIT_MODELS_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_MODELS := $(KIT_MODELS_DIR)/sg13g2_stdcell/verilog/sg13g2_udp.v \
              $(KIT_MODELS_DIR)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
              $(KIT_MODELS_DIR)/sg13g2_io/verilog/sg13g2_io.v \
              $(KIT_MODELS_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
              $(KIT_MODELS_DIR)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
KIT_DEFINES := FUNCTIONAL

# gate-level checks run on the placed netlist, whose scan chains are stitched
PLACED_NETLIST := $(CHECKS)/place.v
SCAN_CHAIN_FILE ?= $(PNR)/scan_chains.txt
SCAN_NETLIST ?= $(PLACED_NETLIST)
LATENCY_NETLIST ?= $(PLACED_NETLIST)
XCHECK_NETLIST ?= $(PLACED_NETLIST)

LATENCY_ARGUMENTS ?=
XCHECK_PATCH ?=

.PHONY: checks latency latency-netlist xcheck xcheck-netlist scan-shift dc-current

checks: latency latency-netlist xcheck xcheck-netlist scan-shift

# $(call check,LOG,COMMAND,SUMMARY_PATTERN): passes only on exit status 0 with a PASS line and no FAIL line
define check
@mkdir -p $(CHECKS)
@$(2) > $(1) 2>&1; status=$$?; \
grep -E '$(3)' $(1); \
if [ $$status -ne 0 ] || ! grep -q ' PASS' $(1) || grep -q ' FAIL' $(1); then \
    grep -E 'ERROR|FATAL|rror:' $(1) | head -n 30; \
    echo "FAIL: exit status $$status, see $(1)"; \
    exit 1; \
fi
endef

$(PLACED_NETLIST): $(PNR)/3_place.odb flow/write_netlist.tcl
	@mkdir -p $(@D)
	PLATFORM_DIR=$(PLATFORM_DIR) THREADS=4 DATABASE=$< RESULT=$@ $(LAYOUT) flow/write_netlist.tcl \
	    > $(CHECKS)/place_netlist.log 2>&1 || { tail -n 20 $(CHECKS)/place_netlist.log; exit 1; }

# bank address (S0) to lane input (S5) for every bank, on the engine and history alone
LATENCY_RTL := rtl/vfb_clock_gate.sv rtl/vfb_sram.sv rtl/vfb_bank.sv rtl/vfb_history.sv rtl/vfb_grid_table.sv \
               rtl/vfb_sequencer.sv rtl/vfb_crossbar.sv rtl/vfb_range_shift.sv rtl/vfb_lane.sv rtl/vfb_reduce.sv \
               rtl/vfb_engine.sv

latency:
	$(call check,$(CHECKS)/latency.log,$(call simulate,bank_latency_tb,$(KIT_MODELS) $(LATENCY_RTL) \
	    tests/bank_latency_monitor.sv tests/bank_latency_tb.sv,$(KIT_DEFINES),,$(LATENCY_ARGUMENTS)),^bank)

# the same on the whole chip's netlist, configured over SPI and fed through the video pins
latency-netlist: $(LATENCY_NETLIST)
	$(PYTHON) tests/latency_probes.py $(LATENCY_NETLIST) $(CHECKS)/latency_probes.svh
	$(call check,$(CHECKS)/latency_netlist.log,$(call simulate,bank_latency_chip_tb,$(KIT_MODELS) $(LATENCY_NETLIST) \
	    tests/bank_latency_monitor.sv tests/bank_latency_chip_tb.sv,$(KIT_DEFINES) NETLIST,$(CHECKS),$(LATENCY_ARGUMENTS)),^bank)

# outputs after reset; XCHECK_PATCH applies a patch to a copy of rtl/ first
XCHECK_RTL = $(if $(XCHECK_PATCH),$(addprefix $(CHECKS)/patched/,$(RTL)),$(RTL))

xcheck:
	@rm -rf $(CHECKS)/patched
	$(if $(XCHECK_PATCH),mkdir -p $(CHECKS)/patched && cp -r rtl $(CHECKS)/patched/ && patch -d $(CHECKS)/patched -p1 < $(XCHECK_PATCH))
	$(call check,$(CHECKS)/xcheck.log,$(call simulate,reset_xcheck_tb,$(KIT_MODELS) $(XCHECK_RTL) \
	    tests/reset_xcheck_tb.sv,$(KIT_DEFINES),,),^reset xcheck)

xcheck-netlist: $(XCHECK_NETLIST)
	$(call check,$(CHECKS)/xcheck_netlist.log,$(call simulate,reset_xcheck_tb,$(KIT_MODELS) $(XCHECK_NETLIST) \
	    tests/reset_xcheck_tb.sv,$(KIT_DEFINES),,),^reset xcheck)

# every chain shifted at once in test mode, against the chain file of the stitching
scan-shift: $(SCAN_NETLIST) $(SCAN_CHAIN_FILE)
	$(PYTHON) tests/scan_chains.py $(SCAN_CHAIN_FILE) $(SCAN_NETLIST) $(CHECKS)/scan_chains.svh
	$(call check,$(CHECKS)/scan_shift.log,$(call simulate,scan_shift_tb,$(KIT_MODELS) $(SCAN_NETLIST) \
	    tests/scan_shift_tb.sv,$(KIT_DEFINES),$(CHECKS),),^scan)

# current density of every supply segment and via of the drop analysis, against the technology LEF's limits
IR_DIR ?= $(BUILD)/signoff/neath_vfb/ir
TECH_LEF ?= $(PLATFORM_DIR)/lef/sg13g2_tech.lef

MACRO_LEFS ?= $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef)

dc-current:
	$(call check,$(CHECKS)/dc_current.log,$(PYTHON) tests/dc_current.py --lef $(TECH_LEF) --def $(IR_DIR)/../layout/final.def \
	    $(addprefix --macro-lef ,$(MACRO_LEFS)) $(IR_DIR)/VDD.current.csv $(IR_DIR)/VSS.current.csv,^dc current)
