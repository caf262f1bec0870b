include tools/tools.mk

TOP := neath_vfb
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2
THREADS ?= 8
OPENROAD ?= openroad
PYTHON ?= python3

BUILD := build
SYNTH := $(BUILD)/synth
PNR := $(BUILD)/pnr
EQUIV := $(BUILD)/equiv

RTL := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FUNC_SDC := constraints/func.sdc
MODE_SDC := constraints/func.sdc constraints/shift.sdc
UNITS := vfb_video_ingest vfb_async_fifo vfb_history vfb_bank vfb_engine vfb_sequencer vfb_grid_table \
         vfb_crossbar vfb_lane vfb_reduce vfb_det_out vfb_spi_target vfb_regs
LANE_COUNTS := 3 4 5 6
FLOW_COMMON = flow/settings.tcl flow/libraries.tcl flow/procs.tcl $(SRAM_LIBERTY) $(SRAM_FAST_LIBERTY)
CORE_RTL := $(filter-out %/$(TOP).sv,$(RTL))

SRAM_LIBERTY_DIR := $(BUILD)/lib
SRAM_LIBERTY := $(SRAM_LIBERTY_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
SRAM_FAST_LIBERTY := $(SRAM_LIBERTY_DIR)/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib
SRAM_TREE_LIBERTY_DIR := $(SRAM_LIBERTY_DIR)/tree
SRAM_TREE_LIBERTY := $(patsubst $(SRAM_LIBERTY_DIR)/%,$(SRAM_TREE_LIBERTY_DIR)/%,$(SRAM_LIBERTY) $(SRAM_FAST_LIBERTY))

export PLATFORM_DIR THREADS SRAM_LIBERTY_DIR

.PHONY: synth lanes floorplan place cts global-route route eco final board-timing bank-paths hold-cells capture-hold power-breakdown release-targets activ-window def netlist picture check-floorplan equiv views views-check clean FORCE

# a stage reruns only when the hash of its inputs and settings changes, whatever their dates
define stamp
@mkdir -p $(@D)
@{ sha256sum $(filter-out FORCE,$^); echo '$(1)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run
$(1) > $(2) 2>&1 || { tail -n 30 $(2); exit 1; }
endef

# run-time copies of the SRAM views with the read data load limit restated, and for the clock tree also with
# an insertion delay on A_CLK, which synthesis and placement must not see
$(SRAM_LIBERTY_DIR)/%.lib: $(PLATFORM_DIR)/lib/%.lib flow/sram_liberty.tcl
	@mkdir -p $(@D)
	tclsh flow/sram_liberty.tcl $< $@

$(SRAM_TREE_LIBERTY_DIR)/%.lib: $(PLATFORM_DIR)/lib/%.lib flow/sram_liberty.tcl flow/settings.tcl
	@mkdir -p $(@D)
	tclsh flow/sram_liberty.tcl $< $@ tree

# synthesis
synth: $(SYNTH)/$(TOP).v $(SYNTH)/units.txt

$(SYNTH)/inputs.sha256: $(RTL) $(FUNC_SDC) tools/synth.tcl flow/settings.tcl $(SRAM_LIBERTY) FORCE
	$(call stamp,$(UNITS))

$(SYNTH)/$(TOP).v: $(SYNTH)/inputs.sha256
	$(call run,SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(RTL)" SYNTH_SDC=$(FUNC_SDC) SYNTH_UNITS="$(UNITS)" \
	    SYNTH_PARAMETERS= SYNTH_OUT=$(SYNTH) $(SYNTHESIZE),$(SYNTH)/synth.log)

$(SYNTH)/units.txt: $(SYNTH)/$(TOP).v flow/report_units.tcl $(FLOW_COMMON)
	$(call run,NETLIST=$< TOP=$(TOP) RESULT=$@ $(LAYOUT) flow/report_units.tcl,$(SYNTH)/units.log)

# trial synthesis of the core alone for each lane count, without the pads and their board load
lanes: $(foreach lanes,$(LANE_COUNTS),$(SYNTH)/lanes_$(lanes)/units.txt)

$(SYNTH)/lanes_%/inputs.sha256: $(RTL) $(FUNC_SDC) tools/synth.tcl flow/settings.tcl $(SRAM_LIBERTY) FORCE
	$(call stamp,$(UNITS) $*)

$(SYNTH)/lanes_%/vfb_core.v: $(SYNTH)/lanes_%/inputs.sha256
	sed -e 's/u_core\.//g' -e '/^set_load/d' $(FUNC_SDC) > $(@D)/core.sdc
	$(call run,SYNTH_TOP=vfb_core SYNTH_SOURCES="$(CORE_RTL)" SYNTH_SDC=$(@D)/core.sdc \
	    SYNTH_UNITS="$(UNITS)" SYNTH_PARAMETERS=LANES=$* SYNTH_OUT=$(@D) $(SYNTHESIZE),$(@D)/synth.log)

$(SYNTH)/lanes_%/units.txt: $(SYNTH)/lanes_%/vfb_core.v flow/report_units.tcl $(FLOW_COMMON)
	$(call run,NETLIST=$< TOP=vfb_core RESULT=$@ $(LAYOUT) flow/report_units.tcl,$(@D)/units.log)

# floorplan, pad ring, macros, scan flops and power grid
floorplan: $(PNR)/2_grid.odb

$(PNR)/1_floorplan.sha256: $(SYNTH)/$(TOP).v flow/floorplan.tcl flow/scan_swap.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(PLATFORM_DIR))

$(PNR)/1_floorplan.odb: $(PNR)/1_floorplan.sha256
	$(call run,NETLIST=$(SYNTH)/$(TOP).v RESULT=$@ $(LAYOUT) flow/floorplan.tcl,$(PNR)/1_floorplan.log)

$(PNR)/2_grid.sha256: $(PNR)/1_floorplan.odb flow/power_grid.tcl $(FLOW_COMMON) FORCE
	$(call stamp,)

$(PNR)/2_grid.odb: $(PNR)/2_grid.sha256
	$(call run,DATABASE=$(PNR)/1_floorplan.odb RESULT=$@ $(LAYOUT) flow/power_grid.tcl,$(PNR)/2_grid.log)

# global placement, scan chains, detailed placement and the constraint checks of every mode
place: $(PNR)/3_place.odb $(PNR)/constraints.ok

$(PNR)/3_place.sha256: $(PNR)/2_grid.odb $(FUNC_SDC) flow/place.tcl flow/spare_cells.tcl flow/scan_stitch.tcl $(FLOW_COMMON) $(PLACE_HOOK) FORCE
	$(call stamp,$(THREADS))

$(PNR)/3_place.odb: $(PNR)/3_place.sha256
	$(call run,DATABASE=$(PNR)/2_grid.odb SDC=$(FUNC_SDC) REPORTS=$(PNR)/reports SCAN_CHAINS=$(PNR)/scan_chains.txt \
	    PLACE_HOOK=$(PLACE_HOOK) RESULT=$@ $(LAYOUT) flow/place.tcl,$(PNR)/3_place.log)

$(PNR)/constraints.sha256: $(PNR)/3_place.odb $(MODE_SDC) flow/check_constraints.tcl $(FLOW_COMMON) FORCE
	$(call stamp,)

$(PNR)/constraints.ok: $(PNR)/constraints.sha256
	@for sdc in $(MODE_SDC); do \
	    log=$(PNR)/constraints_$$(basename $$sdc .sdc).log; \
	    DATABASE=$(PNR)/3_place.odb SDC=$$sdc $(LAYOUT) flow/check_constraints.tcl > $$log 2>&1 || { tail -n 30 $$log; exit 1; }; \
	done
	touch $@

# clock trees and timing repair at both corners of both modes
cts: $(PNR)/4_cts.odb

$(PNR)/4_cts.sha256: $(PNR)/3_place.odb $(MODE_SDC) flow/cts.tcl flow/scan_restitch.tcl $(FLOW_COMMON) $(SRAM_TREE_LIBERTY) FORCE
	$(call stamp,$(THREADS))

$(PNR)/4_cts.odb: $(PNR)/4_cts.sha256
	$(call run,DATABASE=$(PNR)/3_place.odb MODE_SDC="$(MODE_SDC)" SRAM_LIBERTY_DIR=$(SRAM_TREE_LIBERTY_DIR) \
	    REPORTS=$(PNR)/reports SCAN_CHAINS=$(PNR)/scan_chains_cts.txt RESULT=$@ $(LAYOUT) flow/cts.tcl,$(PNR)/4_cts.log)

# global route with repair on its parasitics, antenna diodes and fill cells
global-route: $(PNR)/5_global.odb

$(PNR)/5_global.sha256: $(PNR)/4_cts.odb $(MODE_SDC) flow/global_route.tcl flow/place_decaps.tcl $(FLOW_COMMON) $(SRAM_TREE_LIBERTY) FORCE
	$(call stamp,$(THREADS))

$(PNR)/5_global.odb: $(PNR)/5_global.sha256
	$(call run,DATABASE=$(PNR)/4_cts.odb MODE_SDC="$(MODE_SDC)" SRAM_LIBERTY_DIR=$(SRAM_TREE_LIBERTY_DIR) \
	    REPORTS=$(PNR)/reports RESULT=$@ $(LAYOUT) flow/global_route.tcl,$(PNR)/5_global.log)

# detailed route, then extracted timing at both corners of both modes
route: $(PNR)/5_route.odb

$(PNR)/5_route.sha256: $(PNR)/5_global.odb $(MODE_SDC) flow/route.tcl $(FLOW_COMMON) $(SRAM_TREE_LIBERTY) FORCE
	$(call stamp,$(THREADS))

$(PNR)/5_route.odb: $(PNR)/5_route.sha256
	$(call run,DATABASE=$(PNR)/5_global.odb MODE_SDC="$(MODE_SDC)" SRAM_LIBERTY_DIR=$(SRAM_TREE_LIBERTY_DIR) \
	    REPORTS=$(PNR)/reports SPEF=$(PNR)/5_route.spef RESULT=$@ $(LAYOUT) flow/route.tcl,$(PNR)/5_route.log)

# repairs on the routed chip, timed on sign-off's extraction of its DEF, with the changed nets routed again
SIGNOFF_CONFIG := signoff/neath_vfb.toml
ROUTE_PARASITICS := $(BUILD)/signoff/route_parasitics
ROUTE_SPEF := $(ROUTE_PARASITICS)/parasitics/slow_1p08V_125C.spef $(ROUTE_PARASITICS)/parasitics/fast_1p32V_m40C.spef

eco: $(PNR)/5_eco.odb

$(ROUTE_SPEF) &: $(PNR)/5_route.def $(SIGNOFF_CONFIG)
	signoff run $(SIGNOFF_CONFIG) -D layout=5_route -j $(THREADS) --only parasitics --out $(ROUTE_PARASITICS)

$(PNR)/5_eco.sha256: $(PNR)/5_route.odb $(ROUTE_SPEF) $(MODE_SDC) flow/eco.tcl $(FLOW_COMMON) FORCE
	$(call stamp,$(THREADS))

$(PNR)/5_eco.odb: $(PNR)/5_eco.sha256
	$(call run,DATABASE=$(PNR)/5_route.odb MODE_SDC="$(MODE_SDC)" SPEF_SLOW=$(word 1,$(ROUTE_SPEF)) \
	    SPEF_FAST=$(word 2,$(ROUTE_SPEF)) REPORTS=$(PNR)/reports RESULT=$@ $(LAYOUT) flow/eco.tcl,$(PNR)/5_eco.log)

# final database, then the GDS with the layouts of cells, pads, bond pads and SRAMs, the seal ring and fill
ROUTED_STAGE ?= 5_eco
KIT_SCRIPTS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
KLAYOUT_KIT := PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout klayout -n sg13g2 -zz
GDS := $(BUILD)/gds
GDS_LEF := $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef bondpad_70x70.lef RM_IHPSG13_1P_512x64_c2_bm_bist.lef)
GDS_CELLS := $(addprefix $(PLATFORM_DIR)/gds/,sg13g2_stdcell.gds sg13g2_io.gds bondpad_70x70.gds RM_IHPSG13_1P_512x64_c2_bm_bist.gds)
# leaf cells that the kit's SRAM layout leaves empty
GDS_ALLOW_EMPTY := RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

final: $(PNR)/6_final.odb $(PNR)/6_final.def $(PNR)/6_final.gds

$(PNR)/6_final.odb: $(PNR)/$(ROUTED_STAGE).odb flow/finish.tcl flow/settings.tcl
	$(call run,DATABASE=$< RESULT=$@ $(LAYOUT) flow/finish.tcl,$(PNR)/6_final.log)

$(GDS)/merged.gds: $(PNR)/6_final.def scripts/merge_gds.py scripts/write_gds.py
	@mkdir -p $(@D)
	$(call run,$(PYTHON) scripts/merge_gds.py --def $< --tech $(PLATFORM_DIR)/sg13g2.lyt --lef $(GDS_LEF) \
	    --gds $(GDS_CELLS) --top $(TOP) --allow-empty '$(GDS_ALLOW_EMPTY)' --output $@,$(GDS)/merge.log)

# the kit's seal ring script draws its width along y
$(GDS)/sealed.gds: $(GDS)/merged.gds $(PNR)/6_final.def
	set -- $$(awk '/^DIEAREA/ {print $$7 / 1000, $$8 / 1000}' $(PNR)/6_final.def); \
	$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/sealring.py -rd input=$< -rd width=$$2 -rd height=$$1 -rd output=$@ \
	    > $(GDS)/sealring.log 2>&1 || { tail -n 30 $(GDS)/sealring.log; exit 1; }

# Activ and GatPoly fill of our own, in tiles outside the cells, with nofill marks over the keep-out
$(GDS)/front.gds: $(GDS)/sealed.gds $(PNR)/6_final.def scripts/fill_front.py scripts/write_gds.py
	$(call run,$(PYTHON) scripts/fill_front.py --gds $< --def $(PNR)/6_final.def --top $(TOP) --output $@,$(GDS)/fill_front.log)

# Metal1 to Metal5 fill of our own, cut to the gaps between the wires, then the kit's TopMetal fill alone. The
# kit's metal fill left the windows over the centre strip at 13 to 20%, since its fixed grid of squares
# rarely fits between the routes.
$(GDS)/metal.gds: $(GDS)/front.gds $(PNR)/6_final.def scripts/fill_metal.py scripts/fill_front.py scripts/write_gds.py
	$(call run,$(PYTHON) scripts/fill_metal.py --gds $< --def $(PNR)/6_final.def --lef $(GDS_LEF) --top $(TOP) \
	    --threads $(THREADS) --output $@,$(GDS)/fill_metal.log)

$(GDS)/filled.gds: $(GDS)/metal.gds
	$(call run,$(KLAYOUT_KIT) -r $(KIT_SCRIPTS)/filler.py -rd output_file=$@ -rd no_activ -rd no_metal $<,$(GDS)/fill.log)

# the kit's filler writes the time into every BGNLIB and BGNSTR record, so the GDS is written again with zero
# dates, and two builds of one DEF give the same bytes
$(PNR)/6_final.gds: $(GDS)/filled.gds scripts/write_gds.py
	$(call run,$(PYTHON) scripts/write_gds.py --gds $< --top $(TOP) --output $@,$(GDS)/write.log)

# the chip's side of the board timing sheet, on sign-off's extraction of the final layout
SIGNOFF_OUT := $(BUILD)/signoff/neath_vfb
SPEF_SLOW ?= $(BUILD)/signoff/neath_vfb/parasitics/slow_1p08V_125C.spef
SPEF_FAST ?= $(BUILD)/signoff/neath_vfb/parasitics/fast_1p32V_m40C.spef

board-timing: $(PNR)/board_timing.txt

$(PNR)/board_timing.txt: $(PNR)/6_final.odb $(SPEF_SLOW) $(SPEF_FAST) $(MODE_SDC) flow/board_timing.tcl $(FLOW_COMMON)
	$(call run,DATABASE=$< MODE_SDC="$(MODE_SDC)" SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) \
	    RESULT=$@ $(LAYOUT) flow/board_timing.tcl,$(PNR)/board_timing.log)

# the farthest banks' paths on the same extraction, for the floorplan note
FAR_BANKS ?= 0 1

bank-paths: $(PNR)/bank_paths.txt

$(PNR)/bank_paths.txt: $(PNR)/6_final.odb $(SPEF_SLOW) $(SPEF_FAST) $(FUNC_SDC) flow/report_bank_paths.tcl $(FLOW_COMMON)
	$(call run,DATABASE=$< MODE_SDC="$(FUNC_SDC)" SPEF_SLOW=$(SPEF_SLOW) SPEF_FAST=$(SPEF_FAST) BANKS="$(FAR_BANKS)" \
	    RESULT=$@ $(LAYOUT) flow/report_bank_paths.tcl,$(PNR)/bank_paths.log)

# the hold delay cells by the class of path that needs them, on the same extraction
hold-cells: $(PNR)/hold_cells.txt

$(PNR)/hold_cells.txt: $(PNR)/6_final.odb $(SPEF_FAST) $(MODE_SDC) flow/report_hold_cells.tcl $(FLOW_COMMON)
	$(call run,DATABASE=$< MODE_SDC="$(MODE_SDC)" SPEF_FAST=$(SPEF_FAST) RESULT=$@ $(LAYOUT) flow/report_hold_cells.tcl,$(PNR)/hold_cells.log)

# power of the final layout by group, on sign-off's power of every instance; the synthesized netlist tells the
# layout's buffers from synthesis's own
power-breakdown: $(PNR)/power_breakdown.txt

FINAL_SYNTH_NETLIST ?= $(SYNTH)/$(TOP).v

$(PNR)/power_breakdown.txt: $(PNR)/6_final.odb $(SIGNOFF_OUT)/power/instances.tsv $(SIGNOFF_OUT)/report.json \
        $(FINAL_SYNTH_NETLIST) flow/report_power_breakdown.tcl flow/settings.tcl
	$(call run,DATABASE=$< POWER_DIR=$(SIGNOFF_OUT)/power SIGNOFF_REPORT=$(SIGNOFF_OUT)/report.json \
	    ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl SPEF_TYPICAL=$(SIGNOFF_OUT)/parasitics/typ_1p20V_25C.spef \
	    SYNTH_NETLIST=$(FINAL_SYNTH_NETLIST) RESULT=$@ $(LAYOUT) flow/report_power_breakdown.tcl,$(PNR)/power_breakdown.log)

# the release targets that sign-off has no figure for: the tree builder's clock buffers, the detection and
# core resets' recovery at the slow corner on sign-off's extraction with no cell of repair in their trees, and
# the spare cells' reach, ties and places
MAX_CLOCK_BUFFERS := 2600
MIN_RESET_RECOVERY := 1.5
SPARE_REACH := 200
RESET_DRIVER_detection := u_core.u_det_reset_sync.u_bypass/X
RESET_DRIVER_core := u_core.u_core_reset_sync.u_bypass/X
RESET_DRIVER_pin := u_pad_rst_n/p2c

# the revision's value as the RTL sets it
REVISION_VALUE := 0x$(shell sed -n "s/.*\.VALUE (8'h\([0-9A-Fa-f]*\)).*/\1/p" rtl/vfb_regs.sv)

release-targets: $(PNR)/detection_reset.txt $(PNR)/core_reset.txt $(PNR)/pin_reset.txt $(PNR)/reports/cts_clock_buffers.txt \
        $(PNR)/spare_cells.txt $(PNR)/revision_cells.txt $(PNR)/reset_noise.txt scripts/check_targets.py
	$(PYTHON) scripts/check_targets.py --clock-buffers $(PNR)/reports/cts_clock_buffers.txt \
	    --reset detection=$(PNR)/detection_reset.txt --reset core=$(PNR)/core_reset.txt --reset rst_n=$(PNR)/pin_reset.txt \
	    --max-clock-buffers $(MAX_CLOCK_BUFFERS) --min-recovery-ns $(MIN_RESET_RECOVERY)

$(PNR)/reports/cts_clock_buffers.txt: $(PNR)/4_cts.odb ;

$(PNR)/reports/spare_cells.txt: $(PNR)/3_place.odb ;

$(PNR)/%_reset.txt: $(PNR)/6_final.odb $(SPEF_SLOW) $(FUNC_SDC) $(SYNTH)/$(TOP).v flow/report_reset_tree.tcl $(FLOW_COMMON)
	$(call run,DATABASE=$< SDC=$(FUNC_SDC) SPEF_SLOW=$(SPEF_SLOW) SYNTH_NETLIST=$(SYNTH)/$(TOP).v RESET_DRIVER=$(RESET_DRIVER_$*) RESULT=$@ \
	    $(LAYOUT) flow/report_reset_tree.tcl,$(PNR)/$*_reset.log)

# the coupled dip on every set and reset net against the bound that NEATH-VFB design derives from the
# flip-flops' reset input, on sign-off's extraction at the slow corner
RESET_NOISE_BOUND := 0.40

$(PNR)/reset_noise.txt: $(PNR)/6_final.odb $(SPEF_SLOW) flow/report_reset_noise.tcl $(FLOW_COMMON)
	$(call run,DATABASE=$< SPEF=$(SPEF_SLOW) BOUND=$(RESET_NOISE_BOUND) RESULT=$@ $(LAYOUT) flow/report_reset_noise.tcl,$(PNR)/reset_noise.log)

$(PNR)/revision_cells.txt: $(PNR)/6_final.def rtl/vfb_regs.sv scripts/check_revision.py scripts/check_spares.py
	$(PYTHON) scripts/check_revision.py $< $(REVISION_VALUE) $@ $(filter-out %_tech.lef,$(GDS_LEF))

$(PNR)/spare_cells.txt: $(PNR)/reports/spare_cells.txt $(PNR)/6_final.def scripts/check_spares.py
	$(PYTHON) scripts/check_spares.py $< $(PNR)/6_final.def $(SPARE_REACH) $@ \
	    $(filter-out %_tech.lef,$(GDS_LEF))

# the stand-in for sign-off's open slew rows at the slow and typical corners: the pins over the limit must be
# exactly the bond pads' pins of the output pads, in sign-off's items and its own max slew reports. A copy of the
# reports with one more pin over the limit must fail it.
SLEW_CORNERS := slow_1p08V_125C typ_1p20V_25C
SLEW_PAD_MASTER := sg13g2_IOPadOut16mA
SLEW_PAD_COUNT := 25
SLEW_DAMAGED := $(BUILD)/slew_damaged
SLEW_CHECK = $(PYTHON) scripts/check_slew_pins.py --report $(SIGNOFF_OUT)/report.json \
    --config $(SIGNOFF_CONFIG) signoff/neath_vfb.common.toml signoff/neath_vfb.limits.toml --def $(PNR)/6_final.def \
    --pad-master $(SLEW_PAD_MASTER) --count $(SLEW_PAD_COUNT) --modes $(VIEW_MODES) --corners $(SLEW_CORNERS)

.PHONY: slew-pins

slew-pins: scripts/check_slew_pins.py
	$(SLEW_CHECK) --timing $(SIGNOFF_OUT)/timing
	rm -rf $(SLEW_DAMAGED)
	for mode in $(VIEW_MODES); do for corner in $(SLEW_CORNERS); do mkdir -p $(SLEW_DAMAGED)/$$mode/$$corner; \
	    cp $(SIGNOFF_OUT)/timing/$$mode/$$corner/max_slew.rpt $(SLEW_DAMAGED)/$$mode/$$corner/ || exit 1; done; done
	printf '%-40s %11.6f %11.6f %11.6f (VIOLATED)\n' damaged_copy/X 1.5 1.6 -0.1 \
	    >> $(SLEW_DAMAGED)/$(word 1,$(VIEW_MODES))/$(word 1,$(SLEW_CORNERS))/max_slew.rpt
	if $(SLEW_CHECK) --timing $(SLEW_DAMAGED) > $(SLEW_DAMAGED)/check.log; then \
	    echo "FAIL slew pins: a copy with damaged_copy/X over the limit passed"; exit 1; fi
	grep -q 'other pins over: damaged_copy/X' $(SLEW_DAMAGED)/check.log
	@echo "slew pins: the copy with damaged_copy/X over the limit is refused"

# the Activ density, drawn and fill, of the density deck's window beside the keep-out on the final GDS
ACTIV_WINDOW ?= 400 400 1200 1200

activ-window: $(PNR)/6_final.gds scripts/activ_window.py
	$(PYTHON_EXE) scripts/activ_window.py --gds $< --top $(TOP) --window $(ACTIV_WINDOW)

# each hold cell that the class rule of hold-cells once took for capture, path by path and grouped by cause
capture-hold: $(PNR)/capture_hold.txt

$(PNR)/capture_hold.tsv: $(PNR)/6_final.odb $(SPEF_FAST) $(SPEF_SLOW) $(MODE_SDC) flow/report_capture_hold.tcl $(FLOW_COMMON)
	$(call run,DATABASE=$< MODE_SDC="$(MODE_SDC)" SPEF_FAST=$(SPEF_FAST) SPEF_SLOW=$(SPEF_SLOW) RESULT=$@ \
	    $(LAYOUT) flow/report_capture_hold.tcl,$(PNR)/capture_hold.log)

$(PNR)/capture_hold.txt: $(PNR)/capture_hold.tsv scripts/capture_hold_classes.py
	$(PYTHON) scripts/capture_hold_classes.py $< > $@
	cat $@

# the same at an earlier stage, on placement estimates
$(PNR)/hold_cells_%.txt: $(PNR)/%.odb $(MODE_SDC) flow/report_hold_cells.tcl $(FLOW_COMMON)
	$(call run,DATABASE=$< MODE_SDC="$(MODE_SDC)" SPEF_FAST=placement RESULT=$@ $(LAYOUT) flow/report_hold_cells.tcl,$(PNR)/hold_cells_$*.log)

# views of the placed design
def: $(PNR)/3_place.def

$(PNR)/%.def: $(PNR)/%.odb flow/write_def.tcl
	$(call run,DATABASE=$< RESULT=$@ $(LAYOUT) flow/write_def.tcl,$(PNR)/$*_def.log)

netlist: $(PNR)/3_place.v

$(PNR)/%.v: $(PNR)/%.odb flow/write_netlist.tcl flow/settings.tcl
	$(call run,DATABASE=$< RESULT=$@ $(LAYOUT) flow/write_netlist.tcl,$(PNR)/$*_netlist.log)

picture: $(PNR)/6_final.png

$(PNR)/%.png: $(PNR)/%.def flow/picture.tcl
	$(call run,DEF=$< RESULT=$@ RESOLUTION=3.5 QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/picture.tcl,$(PNR)/$*_picture.log)

check-floorplan: $(PNR)/3_place.def $(FLOW_COMMON)
	DEF=$< $(OPENROAD) -exit scripts/check_floorplan.tcl

# equivalence of the RTL and the netlist of the stage that ran last, scan_en held at 0 and the scan
# outputs taken off both sides
STAGES := 3_place 4_cts 5_global 5_route 5_eco
# ls with no file lists the folder, so it is asked only when some stage database exists
STAGE_DATABASES := $(wildcard $(STAGES:%=$(PNR)/%.odb))
EQUIV_STAGE ?= $(or $(basename $(notdir $(firstword $(if $(STAGE_DATABASES),$(shell ls -t $(STAGE_DATABASES)))))),3_place)
EQUIV_WALL_S ?= 600

equiv: $(EQUIV)/equiv.ok

$(EQUIV)/netlist.sha256: $(PNR)/$(EQUIV_STAGE).odb flow/write_netlist.tcl flow/settings.tcl FORCE
	$(call stamp,$(EQUIV_STAGE))

$(EQUIV)/netlist.v: $(EQUIV)/netlist.sha256
	$(call run,DATABASE=$(PNR)/$(EQUIV_STAGE).odb REMOVE_PORTS='scan_out*' RESULT=$@ $(LAYOUT) flow/write_netlist.tcl,$(EQUIV)/netlist.log)

$(EQUIV)/inputs.sha256: $(EQUIV)/netlist.v $(RTL) $(SYNTH)/$(TOP).v $(SRAM_LIBERTY) tools/equiv.tcl FORCE
	$(call stamp,$(EQUIV_WALL_S))

$(EQUIV)/equiv.ok: $(EQUIV)/inputs.sha256
	@rm -f $@
	$(call run,EQUIV_TOP=$(TOP) EQUIV_SOURCES="$(RTL)" EQUIV_NETLIST=$(EQUIV)/netlist.v EQUIV_STAGES=$(SYNTH)/stages \
	    EQUIV_OUT=$(EQUIV) EQUIV_WALL_S=$(EQUIV_WALL_S) $(EQUIVALENCE),$(EQUIV)/equiv.log)
	@tail -n 1 $(EQUIV)/equiv.log
	touch $@


# a change to a released layout: the patches in ECO_PATCH_DIR go onto a copy of rtl/, tb/ and model/, which
# synthesis takes with the same script and settings, and the changed registers' cones go into the final database
# of the release underneath. Release 1.2 was a functional ECO on release 1.1 and release 1.5 a change in metal and
# via layers alone on release 1.4; both sets of patches are folded into the sources. The stage waits for patches in
# eco/next/, and neither make signoff nor CI runs it. Sign-off reads a design's files from the project's root, so
# the copy's design.json names them under the copy.
ECO := $(BUILD)/eco
ECO_SRC := $(ECO)/src
ECO_SYNTH := $(ECO)/synth
ECO_PNR := $(ECO)/pnr
ECO_PATCH_DIR ?= eco/next
ECO_PATCHES := $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
ECO_CONFIG := signoff/neath_vfb_eco.toml
ECO_SIGNOFF_OUT := $(BUILD)/signoff/neath_vfb_eco
ECO_SPEF_SLOW := $(ECO_SIGNOFF_OUT)/parasitics/slow_1p08V_125C.spef
ECO_SPEF_FAST := $(ECO_SIGNOFF_OUT)/parasitics/fast_1p32V_m40C.spef
# the start of the ECO, which the frozen check compares with
BASE_PNR := $(BUILD)/pnr
ECO_START := $(BASE_PNR)/6_final

.PHONY: eco-source eco-synth eco-layout eco-final eco-paths eco-picture eco-bench eco-signoff

eco-source: $(ECO_SRC)/patched.ok

$(ECO_SRC)/inputs.sha256: $(ECO_PATCHES) $(RTL) $(wildcard tb/* model/*) design.json FORCE
	$(call stamp,)

$(ECO_SRC)/patched.ok: $(ECO_SRC)/inputs.sha256
	@test -n "$(ECO_PATCHES)" || { echo "no patch in $(ECO_PATCH_DIR)/"; exit 1; }
	rm -rf $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_SRC)/model $(ECO_SRC)/design.json $@
	cp -r rtl tb model design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do patch -p1 -s --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; done
	sed -i -e 's#"\(rtl\|tb\|model\)/#"$(ECO_SRC)/\1/#' $(ECO_SRC)/design.json
	grep -q '"$(ECO_SRC)/tb/' $(ECO_SRC)/design.json
	touch $@

$(ECO_RTL): $(ECO_SRC)/patched.ok ;

eco-synth: $(ECO_SYNTH)/$(TOP).v

$(ECO_SYNTH)/inputs.sha256: $(ECO_RTL) $(FUNC_SDC) tools/synth.tcl flow/settings.tcl $(SRAM_LIBERTY) FORCE
	$(call stamp,$(UNITS))

$(ECO_SYNTH)/$(TOP).v: $(ECO_SYNTH)/inputs.sha256
	$(call run,SYNTH_TOP=$(TOP) SYNTH_SOURCES="$(ECO_RTL)" SYNTH_SDC=$(FUNC_SDC) SYNTH_UNITS="$(UNITS)" \
	    SYNTH_PARAMETERS= SYNTH_OUT=$(ECO_SYNTH) $(SYNTHESIZE),$(ECO_SYNTH)/synth.log)

# the registers whose next state differs between the start's netlist and the new one, and their cones; the scan
# outputs are tied low in the RTL and driven by the chains in the layout
# a change in metal alone (ECO_KIND metal, from release 1.5) maps the cones onto the spare cells' kinds and moves
# the revision bits that change to their other tie cell; a functional ECO (release 1.2) places new cells in fill
ECO_KIND ?= metal
ECO_REVISION = $$(sed -n "s/.*\.VALUE (8'h\([0-9A-Fa-f]*\)).*/\1/p" $(1))
SPARE_REGISTER := $(shell sed -n 's/^set spare_register //p' flow/settings.tcl)
SPARE_KINDS := $(shell sed -n '/^set spare_mix {/,/^}/s/^ *\(sg13g2_[a-z0-9_]*\) [0-9]*$$/\1/p' flow/settings.tcl)
ECO_CONE_OPTIONS_metal = --revision $(call ECO_REVISION,rtl/vfb_regs.sv) $(call ECO_REVISION,$(ECO_SRC)/rtl/vfb_regs.sv) \
    --spares $(filter-out $(SPARE_REGISTER),$(SPARE_KINDS))

$(ECO_PNR)/cones.tcl: $(ECO_START).v $(ECO_SYNTH)/$(TOP).v scripts/eco_cones.py flow/settings.tcl
	@mkdir -p $(@D)
	$(call run,$(PYTHON) scripts/eco_cones.py --start $(ECO_START).v --new $(ECO_SYNTH)/$(TOP).v \
	    --lef $(filter-out %_tech.lef,$(GDS_LEF)) --liberty $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	    --inserted 'u_pad_scan_out_*' $(ECO_CONE_OPTIONS_$(ECO_KIND)) --output $@,$(ECO_PNR)/cones.log)

eco-layout: $(ECO_PNR)/7_eco.odb

$(ECO_PNR)/7_eco.sha256: $(ECO_START).odb $(ECO_PNR)/cones.tcl $(BASE_PNR)/scan_chains_cts.txt $(MODE_SDC) \
        flow/eco_$(ECO_KIND).tcl $(FLOW_COMMON) $(SRAM_TREE_LIBERTY) FORCE
	$(call stamp,$(THREADS) $(ECO_KIND))

$(ECO_PNR)/7_eco.odb: $(ECO_PNR)/7_eco.sha256
	$(call run,DATABASE=$(ECO_START).odb CONES=$(ECO_PNR)/cones.tcl MODE_SDC="$(MODE_SDC)" \
	    SRAM_LIBERTY_DIR=$(SRAM_TREE_LIBERTY_DIR) SCAN_CHAINS_START=$(BASE_PNR)/scan_chains_cts.txt \
	    SCAN_CHAINS=$(ECO_PNR)/scan_chains.txt REPORTS=$(ECO_PNR)/reports RESULT=$@ \
	    $(LAYOUT) flow/eco_$(ECO_KIND).tcl,$(ECO_PNR)/7_eco.log)

# the final database, DEF, netlist and GDS of the ECO through the same rules as the chip's
eco-final: $(ECO_PNR)/7_eco.odb
	$(MAKE) PNR=$(ECO_PNR) GDS=$(ECO)/gds ROUTED_STAGE=7_eco $(ECO_PNR)/6_final.def $(ECO_PNR)/6_final.gds \
	    $(ECO_PNR)/6_final.v

# the worst paths through the ECO's cells and rerouted nets, on sign-off's extraction of the ECO's layout
eco-paths: $(ECO_PNR)/eco_paths.txt

$(ECO_PNR)/eco_paths.txt: $(ECO_PNR)/6_final.odb $(ECO_SPEF_SLOW) $(ECO_SPEF_FAST) $(MODE_SDC) flow/report_eco_paths.tcl \
        $(FLOW_COMMON)
	@rm -f $(ECO_PNR)/eco_paths_paths.rpt
	$(call run,DATABASE=$< MODE_SDC="$(MODE_SDC)" SPEF_SLOW=$(ECO_SPEF_SLOW) SPEF_FAST=$(ECO_SPEF_FAST) \
	    CHANGES=$(ECO_PNR)/reports/eco_$(ECO_KIND)_changes.txt RESULT=$@ $(LAYOUT) flow/report_eco_paths.tcl,$(ECO_PNR)/eco_paths.log)

# the changed area with the ECO's cells marked, which needs the viewer's own session to mark them
eco-picture: $(ECO_PNR)/eco_area.png

$(ECO_PNR)/eco_area.png: $(ECO_PNR)/6_final.def $(ECO_PNR)/reports/eco_$(ECO_KIND)_changes.txt flow/picture_eco.tcl
	$(call run,DEF=$< CHANGES=$(ECO_PNR)/reports/eco_$(ECO_KIND)_changes.txt RESULT=$@ RESOLUTION=0.25 QT_QPA_PLATFORM=offscreen $(OPENROAD) -gui flow/picture_eco.tcl,$(ECO_PNR)/eco_picture.log)

# the patched bench on the patched RTL
eco-bench: $(ECO_SRC)/patched.ok
	signoff run $(ECO_CONFIG) -j $(THREADS) --only lock,design,bench --out $(BUILD)/signoff/eco_bench

# the sign-off of a change made by the ECO: the final database, the ECO to its GDS, the own simulations on the
# ECO's netlist with the patched RTL, the command's every check on the ECO configuration, and the same reports
ECO_CHECKS := CHECKS=$(ECO)/checks RTL="$(ECO_RTL)" LATENCY_NETLIST=$(ECO_PNR)/6_final.v SCAN_NETLIST=$(ECO_PNR)/6_final.v \
    XCHECK_NETLIST=$(ECO_PNR)/6_final.v SCAN_CHAIN_FILE=$(ECO_PNR)/scan_chains.txt
ECO_REPORTS := PNR=$(ECO_PNR) GDS=$(ECO)/gds ROUTED_STAGE=7_eco SIGNOFF_OUT=$(ECO_SIGNOFF_OUT) SPEF_SLOW=$(ECO_SPEF_SLOW) \
    SPEF_FAST=$(ECO_SPEF_FAST) FINAL_SYNTH_NETLIST=$(ECO_SYNTH)/$(TOP).v

eco-signoff: final eco-final
	$(MAKE) check-floorplan
	$(MAKE) checks $(ECO_CHECKS)
	signoff run $(ECO_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF_OUT); status=$$?; \
	    $(MAKE) dc-current CHECKS=$(ECO)/checks IR_DIR=$(ECO_SIGNOFF_OUT)/ir || status=1; \
	    $(MAKE) $(ECO_REPORTS) board-timing bank-paths hold-cells power-breakdown eco-paths || status=1; \
	    exit $$status

# the targets of a change in metal alone that sign-off has no figure for: REVISION on its cells, the kept reset
# trees' recovery with no cell of repair, the reset noise bound on every set and reset net, and the chip GDS
# against the start's, layer by layer
ECO_REVISION_VALUE = 0x$$(sed -n "s/.*\.VALUE (8'h\([0-9A-Fa-f]*\)).*/\1/p" $(ECO_SRC)/rtl/vfb_regs.sv)
KIT_LAYERS := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
METAL_LAYERS := Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4

.PHONY: eco-release-targets eco-xor

# the spares left free after the change, each kind within the reach of the next cluster out
SPARE_REACH_AFTER := 400

$(ECO_PNR)/reports/eco_$(ECO_KIND)_changes.txt: $(ECO_PNR)/7_eco.odb ;

$(ECO_PNR)/spare_cells_after.txt: $(BASE_PNR)/reports/spare_cells.txt $(ECO_PNR)/6_final.def \
        $(ECO_PNR)/reports/eco_$(ECO_KIND)_changes.txt scripts/check_spares.py
	$(PYTHON) scripts/check_spares.py --used $(ECO_PNR)/reports/eco_$(ECO_KIND)_changes.txt $< $(ECO_PNR)/6_final.def \
	    $(SPARE_REACH_AFTER) $@ $(filter-out %_tech.lef,$(GDS_LEF))

eco-release-targets: eco-xor $(ECO_PNR)/spare_cells_after.txt
	$(MAKE) $(ECO_REPORTS) REVISION_VALUE=$(ECO_REVISION_VALUE) $(ECO_PNR)/revision_cells.txt \
	    $(ECO_PNR)/detection_reset.txt $(ECO_PNR)/core_reset.txt $(ECO_PNR)/pin_reset.txt $(ECO_PNR)/reset_noise.txt
	$(PYTHON) scripts/check_targets.py --clock-buffers $(BASE_PNR)/reports/cts_clock_buffers.txt \
	    --reset detection=$(ECO_PNR)/detection_reset.txt --reset core=$(ECO_PNR)/core_reset.txt \
	    --reset rst_n=$(ECO_PNR)/pin_reset.txt --max-clock-buffers $(MAX_CLOCK_BUFFERS) --min-recovery-ns $(MIN_RESET_RECOVERY)
	$(MAKE) $(ECO_REPORTS) SIGNOFF_CONFIG=$(ECO_CONFIG) slew-pins

eco-xor: $(ECO_PNR)/gds_xor.txt

$(ECO_PNR)/gds_xor.txt: $(BASE_PNR)/6_final.gds $(ECO_PNR)/6_final.gds scripts/gds_xor.py
	$(PYTHON_EXE) scripts/gds_xor.py --before $(BASE_PNR)/6_final.gds --after $(ECO_PNR)/6_final.gds --top $(TOP) \
	    --layers $(KIT_LAYERS) --allow $(METAL_LAYERS) --threads $(THREADS) --output $@.new
	mv $@.new $@

# the hand-off views of an ECO's layout, written from its final database and sign-off's extraction of it after
# make signoff, and read back as those of 1.1
eco-views:
	$(MAKE) $(ECO_REPORTS) VIEWS=$(ECO)/views views

clean:
	rm -rf $(SYNTH) $(PNR) $(EQUIV) $(GDS) $(VIEWS) $(SRAM_LIBERTY_DIR) $(ECO)

FORCE:

include tests/checks.mk

# continuous integration: sources, bench and the flow through placement
CI_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function ci-early

ci: ci-function place check-floorplan equiv ci-early latency

ci-function:
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --only $(CI_CHECKS) --out $(BUILD)/signoff/ci_function

ci-early: $(PNR)/3_place.def
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) --early $< --out $(BUILD)/signoff/ci_early

# the whole sign-off of the chip: the chip from synthesis to its final GDS, the own simulations on the final
# netlist, the command's every check, the grid's current density from its drop analysis, the board timing on its
# extraction, the release targets and the slew stand-in. A failing run still gets the rest, and fails the target
# after them.
FINAL_NETLIST := $(PNR)/6_final.v
.PHONY: signoff eco-views

signoff: final $(FINAL_NETLIST)
	$(MAKE) check-floorplan
	$(MAKE) checks LATENCY_NETLIST=$(FINAL_NETLIST) SCAN_NETLIST=$(FINAL_NETLIST) XCHECK_NETLIST=$(FINAL_NETLIST) \
	    SCAN_CHAIN_FILE=$(PNR)/scan_chains_cts.txt
	signoff run $(SIGNOFF_CONFIG) -j $(THREADS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT); status=$$?; \
	    $(MAKE) dc-current IR_DIR=$(SIGNOFF_OUT)/ir || status=1; \
	    $(MAKE) board-timing bank-paths hold-cells power-breakdown || status=1; \
	    $(MAKE) release-targets || status=1; \
	    $(MAKE) slew-pins || status=1; \
	    exit $$status

# hand-off views of the final layout, each read back by a fresh session, which must also refuse a damaged copy
VIEWS := $(BUILD)/views
VIEW_WORK := $(VIEWS)/work
VIEW_CORNERS := slow_1p08V_125C fast_1p32V_m40C
VIEW_MODES := $(basename $(notdir $(MODE_SDC)))
FUNC_MODE := $(basename $(notdir $(FUNC_SDC)))
VIEW_NETLISTS := $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_power.v
VIEW_SDC := $(VIEW_MODES:%=$(VIEWS)/$(TOP)_%.sdc)
VIEW_LIBERTY := $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.lib)
VIEW_SPEF := $(VIEW_CORNERS:%=$(VIEWS)/$(TOP)_%.spef)
VIEW_FILES := $(VIEWS)/$(TOP).gds $(VIEWS)/$(TOP).lef $(VIEW_NETLISTS) $(VIEW_SDC) $(VIEW_LIBERTY) $(VIEW_SPEF)

views: views-check

$(VIEWS)/$(TOP).gds: $(PNR)/6_final.gds
$(VIEWS)/$(TOP)_$(word 1,$(VIEW_CORNERS)).spef: $(SPEF_SLOW)
$(VIEWS)/$(TOP)_$(word 2,$(VIEW_CORNERS)).spef: $(SPEF_FAST)
$(VIEWS)/$(TOP).gds $(VIEW_SPEF):
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(TOP).lef $(VIEW_NETLISTS) $(VIEW_SDC) &: $(PNR)/6_final.odb $(MODE_SDC) flow/write_views.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEW_WORK)
	$(call run,DATABASE=$< MODE_SDC="$(MODE_SDC)" VIEWS=$(VIEWS) $(LAYOUT) flow/write_views.tcl,$(VIEW_WORK)/write_views.log)

# the models take mode func without its input drivers, whose delay would enter every arc
$(VIEW_WORK)/model.sdc: $(VIEWS)/$(TOP)_$(FUNC_MODE).sdc
	grep -v '^set_driving_cell' $< > $@

$(VIEW_LIBERTY): $(VIEWS)/$(TOP)_%.lib: $(PNR)/6_final.odb $(VIEWS)/$(TOP)_%.spef $(VIEW_WORK)/model.sdc \
        flow/write_timing_model.tcl $(FLOW_COMMON)
	$(call run,DATABASE=$< CORNER=$* SPEF=$(word 2,$^) SDC=$(VIEW_WORK)/model.sdc RESULT=$@ \
	    $(LAYOUT) flow/write_timing_model.tcl,$(VIEW_WORK)/$(TOP)_$*_lib.log)

# $(call read_back,NAME,SETTINGS) runs one read-back session, prints its verdict and counts a failure
define read_back
if $(2) $(LAYOUT) flow/check_views.tcl > $(VIEW_WORK)/$(1).log 2>&1; then echo "PASS $(1)"; \
else echo "FAIL $(1): $$(grep -c '^FAULT' $(VIEW_WORK)/$(1).log) faults, see $(VIEW_WORK)/$(1).log"; status=1; fi
endef

# $(call read_back_damaged,NAME,SETTINGS,KIND,VIEW) does the same on a copy of VIEW with one object taken out or
# added, and passes only if the read-back fails on that object
define read_back_damaged
damaged=$(VIEW_WORK)/damaged_$(notdir $(4)); \
object=$$(tclsh flow/damage_view.tcl $(3) $(4) $$damaged) || object=""; \
if [ -z "$$object" ]; then echo "FAIL $(1): no damaged copy"; status=1; \
elif $(2) $(LAYOUT) flow/check_views.tcl > $(VIEW_WORK)/$(1).log 2>&1; then echo "FAIL $(1): passed"; status=1; \
elif grep '^FAULT' $(VIEW_WORK)/$(1).log | grep -qF -- "$$object"; then echo "PASS $(1): refused for $$object"; \
else echo "FAIL $(1): refused, but not for $$object"; status=1; fi; \
rm -f $$damaged
endef

views-check: $(VIEW_FILES) $(PNR)/6_final.def flow/check_views.tcl flow/damage_view.tcl
	@status=0; \
	$(call read_back,abstract,CHECK=abstract LEF=$(VIEWS)/$(TOP).lef DEF=$(PNR)/6_final.def); \
	for corner in $(VIEW_CORNERS); do for netlist in $(VIEW_NETLISTS); do \
	    $(call read_back,timing_$${corner}_$$(basename $$netlist .v),CHECK=timing UNROUTED=$(VIEWS)/unrouted_nets.txt CORNER=$$corner NETLIST=$$netlist \
	        SPEF=$(VIEWS)/$(TOP)_$$corner.spef LIBERTY=$(VIEWS)/$(TOP)_$$corner.lib SDC=$(VIEWS)/$(TOP)_$(FUNC_MODE).sdc); \
	done; done; \
	for mode in $(VIEW_MODES); do \
	    $(call read_back,constraints_$$mode,CHECK=constraints NETLIST=$(VIEWS)/$(TOP).v SDC=$(VIEWS)/$(TOP)_$$mode.sdc); \
	done; \
	corner=$(word 1,$(VIEW_CORNERS)); \
	$(call read_back_damaged,damaged_abstract,CHECK=abstract LEF=$$damaged DEF=$(PNR)/6_final.def,lef,$(VIEWS)/$(TOP).lef); \
	$(call read_back_damaged,damaged_spef,CHECK=timing UNROUTED=$(VIEWS)/unrouted_nets.txt CORNER=$$corner NETLIST=$(VIEWS)/$(TOP).v SPEF=$$damaged \
	    LIBERTY=$(VIEWS)/$(TOP)_$$corner.lib SDC=$(VIEWS)/$(TOP)_$(FUNC_MODE).sdc,spef,$(VIEWS)/$(TOP)_$$corner.spef); \
	$(call read_back_damaged,damaged_liberty,CHECK=timing UNROUTED=$(VIEWS)/unrouted_nets.txt CORNER=$$corner NETLIST=$(VIEWS)/$(TOP).v \
	    SPEF=$(VIEWS)/$(TOP)_$$corner.spef LIBERTY=$$damaged SDC=$(VIEWS)/$(TOP)_$(FUNC_MODE).sdc,liberty,$(VIEWS)/$(TOP)_$$corner.lib); \
	$(call read_back_damaged,damaged_sdc_port,CHECK=constraints NETLIST=$(VIEWS)/$(TOP).v SDC=$$damaged,sdc_port,$(VIEWS)/$(TOP)_$(FUNC_MODE).sdc); \
	$(call read_back_damaged,damaged_sdc_delay,CHECK=constraints NETLIST=$(VIEWS)/$(TOP).v SDC=$$damaged,sdc_delay,$(VIEWS)/$(TOP)_$(FUNC_MODE).sdc); \
	ls -l $(VIEW_FILES); \
	exit $$status
