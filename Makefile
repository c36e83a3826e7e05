DESIGN := tiler
LANES ?= 2
# Placement and routing repeat exactly only at one thread count, so the count is fixed here
# and recorded in every stage's stamp. The frozen flow's stages run one at a time, so each
# takes all but one of the machine's 15 cores.
override NUM_CORES := 14

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KIT_LIB := $(PLATFORM_DIR)/lib/NLDM

BUILD ?= build/flow
REPORTS := $(BUILD)/reports
LOGS := $(BUILD)/logs
STAMPS := $(BUILD)/stamps
LIB_DIR := $(BUILD)/lib
SYNTH_NETLIST := $(BUILD)/synth/tiler.v

export DESIGN LANES FLOW_HOME PLATFORM_DIR NUM_CORES

# pictures are drawn without a display
export QT_QPA_PLATFORM := offscreen
export REPORT_DIR := $(REPORTS)

# libraries

kit_libs = $(foreach vt,$(1), \
  asap7sc7p5t_AO_$(vt)_$(2)_nldm_211120.lib \
  asap7sc7p5t_INVBUF_$(vt)_$(2)_nldm_220122.lib \
  asap7sc7p5t_OA_$(vt)_$(2)_nldm_211120.lib \
  asap7sc7p5t_SIMPLE_$(vt)_$(2)_nldm_211120.lib \
  asap7sc7p5t_SEQ_$(vt)_$(2)_nldm_220123.lib)

MACROS := fakeram7_64x256 fakeram7_256x34 fakeregfile_128x64
MACRO_LIBS := $(foreach macro,$(MACROS),$(KIT_LIB)/$(macro).lib)
export MACRO_LEFS := $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# synthesis

VERILOG_FILES ?= $(sort $(wildcard rtl/*.v))
SYNTH_VT ?= LVT RVT
PLACE_VT ?= LVT RVT SLVT

# The platform bans the small and fractional sizes, scan flops and clock gates. DFFHQx4 is
# banned as well because it has no scan twin, so every flop maps to a DFFHQN that the scan
# step can swap.
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ABC maps combinational logic between flops, so its target leaves room for clock-to-output,
# setup, uncertainty and the wires that placement adds.
ABC_DELAY_PS ?= 700
SYNTH_KEEP_MODULES ?= $(addprefix tiler_,intake asm vbuf binner comb axi alloc ring)

export VERILOG_FILES DONT_USE_CELLS ABC_DELAY_PS SYNTH_KEEP_MODULES
export LIB_BLACKBOX = $(addprefix $(LIB_DIR)/,$(call kit_libs,LVT RVT SLVT,SS)) $(MACRO_LIBS)
export LIB_MAP = $(addprefix $(LIB_DIR)/,$(call kit_libs,$(SYNTH_VT),SS))
export LIB_FLOPS = $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
export ABC_DRIVER_CELL = BUFx2_ASAP7_75t_L
export ABC_LOAD_FF = 3.898
export TIEHI_CELL = TIEHIx1_ASAP7_75t_L H
export TIELO_CELL = TIELOx1_ASAP7_75t_L L
export MIN_BUF_CELL = BUFx2_ASAP7_75t_L A Y

# physical design

export CELL_LEFS := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SLOW_LIBS = $(addprefix $(LIB_DIR)/,$(call kit_libs,$(PLACE_VT),SS)) $(MACRO_LIBS)
# The SRAMs have a typical view only. The fast corner gets a copy under its own library
# name, since the timer reads a library once and leaves a corner without it otherwise.
FAST_MACRO_LIBS := $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro)_fast.lib)
export FAST_LIBS = $(addprefix $(LIB_DIR)/,$(call kit_libs,$(PLACE_VT),FF)) $(FAST_MACRO_LIBS)
export SDC_FILE := constraints/tiler_func.sdc

# outline frozen at RTL freeze, derived in the plan's floorplan section
export CORE_WIDTH ?= 258.714
export CORE_HEIGHT ?= 172.530
export CORE_MARGIN ?= 1.08
export CORE_UTILIZATION ?= 0.52
export CORE_ASPECT ?= 1.5
export MACRO_HALO ?= 2.16
export BANK_CHANNEL ?= 10
export EAST_STRIP ?= 20
export TAP_DISTANCE ?= 25
export RESERVE_PITCH ?= 12
export MAX_ROUTING_LAYER ?= M7
# Placement may size scan flops, so only the negative-edge and plain flops stay banned.
export PLACE_DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFF*
export PLACE_DENSITY ?= 0.62
# Nets of 70 to 97 loads in a column were the slew misses of every routed run (runs/closure.rst),
# so repair buffers any net above this fanout before routing.
export MAX_FANOUT ?= 64
export SETUP_MARGIN_PS ?= 0
export REPAIR_TNS_PERCENT ?= 20
export SLEW_MARGIN_PERCENT ?= 0

FLOORPLAN_SETTINGS := CORE_WIDTH CORE_HEIGHT CORE_MARGIN TAP_DISTANCE
MACRO_SETTINGS := BANK_CHANNEL EAST_STRIP
TAP_SETTINGS := MACRO_HALO TAP_DISTANCE
PDN_SETTINGS := RESERVE_PITCH
GLOBAL_SETTINGS := PLACE_DONT_USE PLACE_DENSITY PLACE_VT MAX_FANOUT
REPAIR_SETTINGS := PLACE_DONT_USE MAX_FANOUT SETUP_MARGIN_PS REPAIR_TNS_PERCENT PLACE_VT
DETAIL_SETTINGS := PLACE_VT MAX_ROUTING_LAYER

OPENROAD = openroad -no_init -exit -threads $(NUM_CORES)
YOSYS := yosys

# A stage reruns when the content of its inputs or settings changes. Each stamp lists the
# hashes and values, and is rewritten only when that list differs, so its date moves only then.
# The list goes to a file of the shell's own, so that two makes can check one stamp at once.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' $(foreach v,NUM_CORES $(1),"$(v)=$($(v))"); } > $@.$$$$.new; \
	  if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; echo "inputs of $(@F) changed"; fi
endef

# stage name, script, input database, output database
define openroad_stage
	@mkdir -p $(REPORTS) $(LOGS)
	@echo "== $(1)"
	@/usr/bin/time -f "$(1) %e s %M kB" -o $(LOGS)/$(1).time \
	  env STAGE=$(1) IN_DB=$(3) OUT_DB=$(4) LOG=$(LOGS)/$(1).log $(OPENROAD) $(2) > $(LOGS)/$(1).log 2>&1 \
	  || { grep -v 'STA-1212\|STA-1111' $(LOGS)/$(1).log | tail -20; exit 1; }
	@cat $(LOGS)/$(1).time
endef

# a stage that fails leaves no output behind that could pass for a finished one
.DELETE_ON_ERROR:

.PHONY: all test test-function test-lanes bench-lanes test-flow synth floorplan place chains cts route final scan-shift scan-shift-fault reset-x reset-x-fault check-layout-fault port-skew port-skew-fault own-checks signoff-run signoff own-verdict-fault final-image grid-drc congestion clean ci-flow ci-flow-fault check-floorplan check-floorplan-fault openroad FORCE
all: place

FORCE:

$(LIB_DIR)/%.lib:
	@mkdir -p $(@D)
	@if [ -f $(KIT_LIB)/$*.lib.gz ]; then gunzip -c $(KIT_LIB)/$*.lib.gz > $@; else cp $(KIT_LIB)/$*.lib $@; fi

$(LIB_DIR)/%_fast.lib: $(KIT_LIB)/%.lib
	@mkdir -p $(@D)
	sed 's/^library *( *$* *)/library($*_fast)/' $< > $@

LIB_COPIES = $(sort $(filter $(LIB_DIR)/%,$(LIB_BLACKBOX) $(SLOW_LIBS) $(FAST_LIBS)))

# synthesis

synth: $(SYNTH_NETLIST)

$(STAMPS)/1_synth: $(VERILOG_FILES) flow/synth.tcl FORCE
	$(call stamp,LANES SYNTH_VT DONT_USE_CELLS ABC_DELAY_PS SYNTH_KEEP_MODULES ABC_DRIVER_CELL ABC_LOAD_FF TIEHI_CELL TIELO_CELL MIN_BUF_CELL)

$(SYNTH_NETLIST): $(STAMPS)/1_synth | $(LIB_COPIES)
	@mkdir -p $(REPORTS) $(LOGS) $(@D)
	@echo "== 1_synth"
	@/usr/bin/time -f "1_synth %e s %M kB" -o $(LOGS)/1_synth.time \
	  env TMPDIR=/tmp OUT_DIR=$(BUILD) SYNTH_NETLIST=$(SYNTH_NETLIST) $(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/synth.tcl \
	  || { tail -20 $(LOGS)/1_synth.log; exit 1; }
	@cat $(LOGS)/1_synth.time
	@grep -A40 "=== design hierarchy ===" $(REPORTS)/synth_stat.txt | grep -E "cells|Chip area" | head -3

# floorplan

floorplan: $(BUILD)/2_6_pins.odb

$(STAMPS)/2_1_floorplan: $(SYNTH_NETLIST) flow/setup.tcl flow/floorplan.tcl FORCE
	$(call stamp,$(FLOORPLAN_SETTINGS))
$(BUILD)/2_1_floorplan.odb: $(STAMPS)/2_1_floorplan
	$(call openroad_stage,2_1_floorplan,flow/floorplan.tcl,$(SYNTH_NETLIST),$@)

$(STAMPS)/2_2_scan: $(BUILD)/2_1_floorplan.odb flow/setup.tcl flow/scan.tcl FORCE
	$(call stamp)
$(BUILD)/2_2_scan.odb: $(STAMPS)/2_2_scan
	$(call openroad_stage,2_2_scan,flow/scan.tcl,$(BUILD)/2_1_floorplan.odb,$@)

$(STAMPS)/2_3_macros: $(BUILD)/2_2_scan.odb flow/setup.tcl flow/macros.tcl FORCE
	$(call stamp,$(MACRO_SETTINGS))
$(BUILD)/2_3_macros.odb: $(STAMPS)/2_3_macros
	$(call openroad_stage,2_3_macros,flow/macros.tcl,$(BUILD)/2_2_scan.odb,$@)

$(STAMPS)/2_4_tapcell: $(BUILD)/2_3_macros.odb flow/setup.tcl flow/tapcell.tcl FORCE
	$(call stamp,$(TAP_SETTINGS))
$(BUILD)/2_4_tapcell.odb: $(STAMPS)/2_4_tapcell
	$(call openroad_stage,2_4_tapcell,flow/tapcell.tcl,$(BUILD)/2_3_macros.odb,$@)

$(STAMPS)/2_5_pdn: $(BUILD)/2_4_tapcell.odb flow/setup.tcl flow/pdn.tcl FORCE
	$(call stamp,$(PDN_SETTINGS))
$(BUILD)/2_5_pdn.odb: $(STAMPS)/2_5_pdn
	$(call openroad_stage,2_5_pdn,flow/pdn.tcl,$(BUILD)/2_4_tapcell.odb,$@)

$(STAMPS)/2_6_pins: $(BUILD)/2_5_pdn.odb flow/setup.tcl flow/pins.tcl FORCE
	$(call stamp)
$(BUILD)/2_6_pins.odb: $(STAMPS)/2_6_pins
	$(call openroad_stage,2_6_pins,flow/pins.tcl,$(BUILD)/2_5_pdn.odb,$@)

# placement

place: $(BUILD)/3_3_detail.odb

PLACE_INPUTS := flow/setup.tcl flow/timing.tcl $(wildcard constraints/*.sdc)

# QUICK_PLACE=1 (CI) places without the timing-driven and routability-driven passes,
GLOBAL_PLACE_SCRIPT := $(if $(QUICK_PLACE),flow/global_place_quick.tcl,flow/global_place.tcl)
$(STAMPS)/3_1_global: $(BUILD)/2_6_pins.odb flow/global_place.tcl $(filter-out flow/global_place.tcl,$(GLOBAL_PLACE_SCRIPT)) $(PLACE_INPUTS) FORCE
	$(call stamp,$(GLOBAL_SETTINGS))
$(BUILD)/3_1_global.odb: $(STAMPS)/3_1_global | $(LIB_COPIES)
	$(call openroad_stage,3_1_global,$(GLOBAL_PLACE_SCRIPT),$(BUILD)/2_6_pins.odb,$@)

# and repairs without the setup repair
REPAIR_SCRIPT := $(if $(QUICK_PLACE),flow/repair_quick.tcl,flow/repair.tcl)
$(STAMPS)/3_2_repair: $(BUILD)/3_1_global.odb flow/repair.tcl $(filter-out flow/repair.tcl,$(REPAIR_SCRIPT)) $(PLACE_INPUTS) FORCE
	$(call stamp,$(REPAIR_SETTINGS))
$(BUILD)/3_2_repair.odb: $(STAMPS)/3_2_repair | $(LIB_COPIES)
	$(call openroad_stage,3_2_repair,$(REPAIR_SCRIPT),$(BUILD)/3_1_global.odb,$@)

$(STAMPS)/3_3_detail: $(BUILD)/3_2_repair.odb flow/detail_place.tcl flow/report.tcl flow/images.tcl $(PLACE_INPUTS) FORCE
	$(call stamp,$(DETAIL_SETTINGS))
$(BUILD)/3_3_detail.odb: $(STAMPS)/3_3_detail | $(LIB_COPIES)
	$(call openroad_stage,3_3_detail,flow/detail_place.tcl,$(BUILD)/3_2_repair.odb,$@)
	@cat $(REPORTS)/place_summary.txt

# scan chains

chains: $(BUILD)/4_1_chains.odb

$(STAMPS)/4_1_chains: $(BUILD)/3_3_detail.odb flow/scan_chains.tcl $(PLACE_INPUTS) FORCE
	$(call stamp)
$(BUILD)/4_1_chains.odb: $(STAMPS)/4_1_chains | $(LIB_COPIES)
	$(call openroad_stage,4_1_chains,flow/scan_chains.tcl,$(BUILD)/3_3_detail.odb,$@)
	@cat $(REPORTS)/scan_chains.txt

# clock tree and its repair

export CTS_ROOT_BUFFER ?= BUFx16f_ASAP7_75t_L
export CTS_BUFFERS ?= BUFx12_ASAP7_75t_L
export CTS_CLUSTER_SIZE ?= 20
# A 40 um leaf in closure-4 left sinks 25 um from their buffer at 124 ps of slew at TT, where
# the clock limit is 60 ps.
export CTS_CLUSTER_DIAMETER ?= 20
export HOLD_MARGIN_PS ?= 10
# An SRAM's own clock buffer and its wire to the pins took 50 to 82 ps at the slow corner on
# the placement estimate (median 70), so the SRAM is hung that far above the flops' mean.
export CTS_MACRO_BELOW_PS ?= 70
export CTS_PORT_SKEW_PS ?= 15
CTS_SETTINGS := CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_MACRO_BELOW_PS CTS_PORT_SKEW_PS
CTS_REPAIR_SETTINGS := PLACE_DONT_USE MAX_FANOUT SETUP_MARGIN_PS REPAIR_TNS_PERCENT HOLD_MARGIN_PS SLEW_MARGIN_PERCENT PLACE_VT
TREE_INPUTS := flow/setup.tcl flow/timing_tree.tcl flow/route_report.tcl $(wildcard constraints/*.sdc)

cts: $(BUILD)/4_3_cts_repair.odb

$(STAMPS)/4_2_cts: $(BUILD)/4_1_chains.odb flow/cts.tcl flow/clock_tree.tcl $(PLACE_INPUTS) flow/route_report.tcl FORCE
	$(call stamp,$(CTS_SETTINGS))
$(BUILD)/4_2_cts.odb: $(STAMPS)/4_2_cts | $(LIB_COPIES)
	$(call openroad_stage,4_2_cts,flow/cts.tcl,$(BUILD)/4_1_chains.odb,$@)
	@cat $(REPORTS)/4_2_cts_summary.txt

# The global route read hold up to 1.9 ps worse than the placement estimate (90th percentile of
# the endpoints under 25 ps) and extraction 3.5 ps worse again, and a clock-stage repair that
# stopped at 10 ps left a third of its pile for the global route's repair, at an incremental
# route per trial. The clock stage's repair keeps 15 ps.
CTS_HOLD_MARGIN_PS := 15
$(BUILD)/4_3_cts_repair.odb: private export HOLD_MARGIN_PS := $(CTS_HOLD_MARGIN_PS)

$(STAMPS)/4_3_cts_repair: $(BUILD)/4_2_cts.odb flow/cts_repair.tcl flow/repair_sequence.tcl $(TREE_INPUTS) FORCE
	$(call stamp,$(CTS_REPAIR_SETTINGS) CTS_HOLD_MARGIN_PS)
$(BUILD)/4_3_cts_repair.odb: $(STAMPS)/4_3_cts_repair | $(LIB_COPIES)
	$(call openroad_stage,4_3_cts_repair,flow/cts_repair.tcl,$(BUILD)/4_2_cts.odb,$@)
	@cat $(REPORTS)/4_3_cts_repair_summary.txt

# routing

export ROUTE_ADJUSTMENT ?= 0.25
export ROUTE_ADJUSTMENT_M2 ?= 0.25
export ROUTE_ADJUSTMENT_M3 ?= 0.25
GLOBAL_ROUTE_SETTINGS := MAX_ROUTING_LAYER ROUTE_ADJUSTMENT ROUTE_ADJUSTMENT_M2 ROUTE_ADJUSTMENT_M3

# On closure-6's first route the repair at global route read 38.7 ps more setup slack and 5.7 ps
# more hold slack than extraction, since it stops on each endpoint at its margin and the estimate
# of an endpoint scatters about the extraction (90% within 34 ps among the 200 worst, calibrated).
# Setup keeps 30 ps there, and hold the flow's 10 ps. The estimate read the worst pins' slew up to
# 37% low on nets of many loads, which the fanout limit now splits, so slew keeps 20%.
GLOBAL_ROUTE_SETUP_MARGIN_PS := 30
GLOBAL_ROUTE_SLEW_MARGIN_PERCENT := 20
$(BUILD)/5_1_global_route.odb: private export SETUP_MARGIN_PS := $(GLOBAL_ROUTE_SETUP_MARGIN_PS)
$(BUILD)/5_1_global_route.odb: private export SLEW_MARGIN_PERCENT := $(GLOBAL_ROUTE_SLEW_MARGIN_PERCENT)

route: $(BUILD)/5_2_route.odb

$(STAMPS)/5_1_global_route: $(BUILD)/4_3_cts_repair.odb flow/global_route.tcl flow/route_rc.tcl flow/repair_sequence.tcl $(TREE_INPUTS) FORCE
	$(call stamp,$(GLOBAL_ROUTE_SETTINGS) $(CTS_REPAIR_SETTINGS) GLOBAL_ROUTE_SETUP_MARGIN_PS GLOBAL_ROUTE_SLEW_MARGIN_PERCENT)
$(BUILD)/5_1_global_route.odb: $(STAMPS)/5_1_global_route | $(LIB_COPIES)
	$(call openroad_stage,5_1_global_route,flow/global_route.tcl,$(BUILD)/4_3_cts_repair.odb,$@)
	@cat $(REPORTS)/5_1_global_route_summary.txt

$(STAMPS)/5_2_route: $(BUILD)/5_1_global_route.odb flow/setup.tcl flow/detail_route.tcl FORCE
	$(call stamp,MAX_ROUTING_LAYER)
$(BUILD)/5_2_route.odb: $(STAMPS)/5_2_route
	$(call openroad_stage,5_2_route,flow/detail_route.tcl,$(BUILD)/5_1_global_route.odb,$@)

# repair on the routed block's extracted parasitics, then an incremental route of the nets
# that it changed

# The repair times the nets of new and resized cells on their global routes, which the
# incremental route draws afresh, and every other wire stays.
ROUTE_SETUP_MARGIN_PS := 15
ROUTE_REPAIR_TNS_PERCENT := 100
# In closure-4 the block slice's enable net came down from 445 ps to the 320 ps limit on
# global routes and read 375 ps once routed again.
ROUTE_SLEW_MARGIN_PERCENT := 20
ECO_REPAIR_SETTINGS := $(CTS_REPAIR_SETTINGS) ROUTE_SETUP_MARGIN_PS ROUTE_REPAIR_TNS_PERCENT ROUTE_SLEW_MARGIN_PERCENT MAX_ROUTING_LAYER
$(BUILD)/5_3_eco.odb: private export SETUP_MARGIN_PS := $(ROUTE_SETUP_MARGIN_PS)
$(BUILD)/5_3_eco.odb: private export REPAIR_TNS_PERCENT := $(ROUTE_REPAIR_TNS_PERCENT)
$(BUILD)/5_3_eco.odb: private export SLEW_MARGIN_PERCENT := $(ROUTE_SLEW_MARGIN_PERCENT)

ROUTED_SPEF := $(BUILD)/extract/5_2_route.spef

$(STAMPS)/5_3_extract: $(BUILD)/5_2_route.odb flow/setup.tcl flow/eco_extract.tcl FORCE
	$(call stamp)
$(ROUTED_SPEF): $(STAMPS)/5_3_extract
	$(call openroad_stage,5_3_extract,flow/eco_extract.tcl,$(BUILD)/5_2_route.odb,$@)

$(ROUTED_SPEF): export KIT_DIR := $(PLATFORM_DIR)
$(ROUTED_SPEF): export SPEF := $(ROUTED_SPEF)
$(BUILD)/5_3_eco.odb: export SPEF := $(ROUTED_SPEF)

# The detailed router saves its own guides, which the incremental global router can't join to
# every pin (GRT-0703), so the repair starts from the global router's guides.
ROUTED_GUIDES := $(BUILD)/extract/5_1_global_route.guide

$(STAMPS)/5_3_guides: $(BUILD)/5_1_global_route.odb flow/setup.tcl flow/write_guides.tcl FORCE
	$(call stamp)
$(ROUTED_GUIDES): $(STAMPS)/5_3_guides
	$(call openroad_stage,5_3_guides,flow/write_guides.tcl,$(BUILD)/5_1_global_route.odb,$@)

$(BUILD)/5_3_eco.odb: export GUIDES := $(ROUTED_GUIDES)

$(STAMPS)/5_3_eco: $(BUILD)/5_2_route.odb $(ROUTED_SPEF) $(ROUTED_GUIDES) flow/eco_repair.tcl flow/route_rc.tcl flow/eco_reroute.tcl flow/repair_sequence.tcl $(TREE_INPUTS) FORCE
	$(call stamp,$(ECO_REPAIR_SETTINGS))
$(BUILD)/5_3_eco.odb: $(STAMPS)/5_3_eco | $(LIB_COPIES)
	$(call openroad_stage,5_3_eco,flow/eco_repair.tcl,$(BUILD)/5_2_route.odb,$@)
	@cat $(REPORTS)/5_3_eco_changes.txt

$(BUILD)/5_3_eco.guide: $(BUILD)/5_3_eco.odb
	@test -f $@

$(STAMPS)/5_3_eco_route: $(BUILD)/5_3_eco.odb flow/setup.tcl flow/eco_route.tcl flow/eco_reroute.tcl FORCE
	$(call stamp,MAX_ROUTING_LAYER)
$(BUILD)/5_3_eco_route.odb: $(STAMPS)/5_3_eco_route
	$(call openroad_stage,5_3_eco_route,flow/eco_route.tcl,$(BUILD)/5_3_eco.odb,$@)

# Vt swaps on the routed block, timed on its extracted parasitics

# The swaps leave the wires as they are, so only the difference between the flow's timing and
# sign-off's needs a margin.
VT_SETUP_MARGIN_PS := 5
ROUTED_ECO_SPEF := $(BUILD)/extract/5_3_eco_route.spef

$(STAMPS)/5_4_extract: $(BUILD)/5_3_eco_route.odb flow/setup.tcl flow/eco_extract.tcl FORCE
	$(call stamp)
$(ROUTED_ECO_SPEF): $(STAMPS)/5_4_extract
	$(call openroad_stage,5_4_extract,flow/eco_extract.tcl,$(BUILD)/5_3_eco_route.odb,$@)

$(ROUTED_ECO_SPEF): private export KIT_DIR := $(PLATFORM_DIR)
$(ROUTED_ECO_SPEF): private export SPEF := $(ROUTED_ECO_SPEF)
$(BUILD)/5_4_vt.odb: private export SPEF := $(ROUTED_ECO_SPEF)
$(BUILD)/5_4_vt.odb: private export VT_SETUP_MARGIN_PS := $(VT_SETUP_MARGIN_PS)

$(STAMPS)/5_4_vt: $(BUILD)/5_3_eco_route.odb $(ROUTED_ECO_SPEF) flow/vt_repair.tcl $(TREE_INPUTS) FORCE
	$(call stamp,VT_SETUP_MARGIN_PS PLACE_DONT_USE)
$(BUILD)/5_4_vt.odb: $(STAMPS)/5_4_vt | $(LIB_COPIES)
	$(call openroad_stage,5_4_vt,flow/vt_repair.tcl,$(BUILD)/5_3_eco_route.odb,$@)
	@cat $(REPORTS)/5_4_vt_changes.txt

# filler, the final views and the GDS

FINAL := $(BUILD)/final

final: $(FINAL)/tiler.gds

$(STAMPS)/5_4_final: $(BUILD)/5_4_vt.odb flow/final.tcl $(TREE_INPUTS) FORCE
	$(call stamp)
$(FINAL)/tiler.odb: $(STAMPS)/5_4_final | $(LIB_COPIES)
	$(call openroad_stage,final,flow/final.tcl,$(BUILD)/5_4_vt.odb,$@)
	@cat $(REPORTS)/final_summary.txt

# pictures of the final database: a floorplan view and a small routed one, and copies in 256
# colours (ImageMagick) of the size that runs/images keeps
final-image: $(FINAL)/tiler.odb
	@mkdir -p $(REPORTS)/final
	env IN_DB=$< REPORT_DIR=$(REPORTS)/final $(OPENROAD) flow/final_image.tcl > $(LOGS)/final_image.log 2>&1 \
	  || { tail -20 $(LOGS)/final_image.log; exit 1; }
	convert $(REPORTS)/final/final_floorplan.png -resize 1000x -colors 256 PNG8:$(REPORTS)/final/final_floorplan_small.png
	convert $(REPORTS)/final/final.png -colors 256 PNG8:$(REPORTS)/final/final_small.png

# The layout LEFs are named by absolute paths in a run-time copy of the kit's layer setup,
# since the copy's relative paths would count from the DEF's folder. The SRAM views have no
# layout, the DEF's finer units and the M7 reserve's blockages are expected warnings, and
# any other warning stops the stage.
GDS_FILES = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# def folder, def, output gds, log
define stream_gds
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(1)/klayout.lyt --reference-dir $(1) --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)
	env GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=tiler -rd in_def=$(2) \
	  -rd in_files="$(GDS_FILES)" -rd seal_file="" -rd out_file=$(3:.gds=.new.gds) -rd tech_file=$(1)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(4) 2>&1 || { tail -20 $(4); exit 1; }
	@if grep -i "warn\|error" $(4) | grep -v -e "Matches GDS_ALLOW_EMPTY" -e "DEF UNITS does not match" \
	  -e "layer 'M7', purpose 'BLK'"; then echo "the GDS merge reported the lines above"; exit 1; fi
	mv $(3:.gds=.new.gds) $(3)
endef

$(FINAL)/tiler.gds: $(FINAL)/tiler.odb
	$(call stream_gds,$(FINAL),$(FINAL)/tiler.def,$@,$(LOGS)/gds.log)

# The kit's deck on the power grid from M5 up, ahead of any routing, with its markers
# counted by rule. The rails on M1 and M2 are the kit's own pattern and would take the deck
# most of an hour. signoff's drc judges the classes on the final GDS.
GRID := $(BUILD)/grid

grid-drc: $(BUILD)/2_6_pins.odb
	@mkdir -p $(GRID)
	env IN_DB=$< $(OPENROAD) flow/write_def.tcl > $(LOGS)/grid_def.log 2>&1 || { tail -20 $(LOGS)/grid_def.log; exit 1; }
	mv $(BUILD)/2_6_pins.def $(GRID)/tiler.def
	$(call stream_gds,$(GRID),$(GRID)/tiler.def,$(GRID)/tiler.gds,$(LOGS)/grid_gds.log)
	python3 -c "import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  [layout.delete_layer(index) for index in list(layout.layer_indexes()) if layout.get_info(index).layer < 50]; \
	  layout.write(sys.argv[2])" $(GRID)/tiler.gds $(GRID)/upper.gds
	klayout -b -rd in_gds=$(abspath $(GRID))/upper.gds -rd report_file=$(abspath $(GRID))/drc.lyrdb \
	  -r $(PLATFORM_DIR)/drc/asap7.lydrc > $(LOGS)/grid_drc.log 2>&1 || { tail -20 $(LOGS)/grid_drc.log; exit 1; }
	@python3 -c "import sys, xml.etree.ElementTree as t; r = t.parse(sys.argv[1]).getroot(); \
	  items = r.find('items'); assert items is not None, 'no items section'; \
	  import collections; c = collections.Counter(i.findtext('category') for i in items); \
	  [print(n, k) for k, n in sorted(c.items())]; print(sum(c.values()), 'markers')" $(GRID)/drc.lyrdb | tee $(REPORTS)/grid_drc.txt

# scan shift and four-state reset simulations of a gate netlist

GATESIM := $(BUILD)/gatesim
SCAN_NETLIST ?= $(FINAL)/tiler.v
RESET_NETLIST ?= $(SCAN_NETLIST)
SIM_LIBS = $(addprefix $(LIB_DIR)/,$(call kit_libs,LVT RVT SLVT,SS))

$(FINAL)/tiler.v: $(FINAL)/tiler.odb
	@test -f $@

scan-shift: $(SCAN_NETLIST) | $(SIM_LIBS)
	python3 scripts/scan_shift.py $< $(REPORTS)/scan_chains.txt --liberty $(SIM_LIBS) --work $(GATESIM)/scan_shift

reset-x: $(RESET_NETLIST) | $(SIM_LIBS)
	python3 scripts/reset_x.py $< --liberty $(SIM_LIBS) --work $(GATESIM)/reset_x

# The shift check must reject a netlist in which the scan input of one flop in the middle of
# chain 5 is tied low, and pass every other chain.
CUT_CHAIN := 5
CUT_FLOP := 600

scan-shift-fault: $(SCAN_NETLIST) | $(SIM_LIBS)
	@mkdir -p $(GATESIM)/cut
	@flop=$$(awk '$$1 == $(CUT_CHAIN) && ++n == $(CUT_FLOP) {print $$2}' $(REPORTS)/scan_order.txt | tr -d '\\'); \
	  test -n "$$flop" || { echo "chain $(CUT_CHAIN) has no flop $(CUT_FLOP)"; exit 1; }; \
	  line=$$(grep -nF -e " \\$$flop  (" -e " $$flop (" $< | head -1 | cut -d: -f1); \
	  test -n "$$line" || { echo "flop $$flop is not in $<"; exit 1; }; \
	  echo "tie SI of $$flop low"; \
	  sed "$$line,/;/ s/\.SI([^)]*)/.SI(1'b0)/" $< > $(GATESIM)/cut/netlist.v
	@test $$(grep -c "\.SI(1'b0)" $(GATESIM)/cut/netlist.v) -eq 1 || { echo "the cut was not made once"; exit 1; }
	@if python3 scripts/scan_shift.py $(GATESIM)/cut/netlist.v $(REPORTS)/scan_chains.txt --liberty $(SIM_LIBS) \
	  --work $(GATESIM)/cut > $(GATESIM)/cut/check.txt; then \
	  echo "scan_shift passed a netlist with chain $(CUT_CHAIN) cut"; exit 1; fi
	@grep "^FAIL" $(GATESIM)/cut/check.txt
	@test "$$(grep -c '^FAIL  chain' $(GATESIM)/cut/check.txt)" = 1 && grep -q "^FAIL  chain $(CUT_CHAIN) " $(GATESIM)/cut/check.txt \
	  || { echo "scan_shift did not name chain $(CUT_CHAIN) alone"; exit 1; }
	@echo "scan_shift rejected the cut chain"

# The reset check must reject a netlist in which the vtx_ready register loads an AXI data
# output, which no reset clears.
reset-x-fault: $(RESET_NETLIST) | $(SIM_LIBS)
	@mkdir -p $(GATESIM)/unreset
	sed '/vtx_ready\$$_/,/;/ s/\.D([^)]*)/.D(axi_wdata[0])/' $< > $(GATESIM)/unreset/netlist.v
	@test $$(grep -c '\.D(axi_wdata\[0\])' $(GATESIM)/unreset/netlist.v) -eq 1 || { echo "the fault was not made once"; exit 1; }
	@if python3 scripts/reset_x.py $(GATESIM)/unreset/netlist.v --liberty $(SIM_LIBS) \
	  --work $(GATESIM)/unreset > $(GATESIM)/unreset/check.txt; then \
	  echo "reset_x passed a netlist with vtx_ready never reset"; exit 1; fi
	@grep "^FAIL" $(GATESIM)/unreset/check.txt
	@grep -q "^FAIL  settled  vtx_ready = x" $(GATESIM)/unreset/check.txt || { echo "reset_x did not name vtx_ready"; exit 1; }
	@echo "reset_x rejected the unreset output"

# The bench at another lane count, e.g. make bench-lanes LANES=6 TESTS="bigring smallring", for the
# rates and lane-dependent cases that the sign-off runs check only at the default. Verilator sets a
# parameter only on the top module, which is the bench, so the build takes a copy of the top with
# LANES as its default. Each test runs with its plusargs from design.json, and the target fails
# unless every run ends with BENCH PASS.
TESTS ?= bigring
BENCH_LANES := build/bench-lanes$(LANES)
BENCH_MODELS := sim/fakeram7_64x256.v sim/fakeram7_256x34.v sim/fakeregfile_128x64.v sim/cells/ICGx2_ASAP7_75t_R.v

bench-lanes:
	@mkdir -p $(BENCH_LANES)
	sed 's/^  parameter LANES = [0-9]*$$/  parameter LANES = $(LANES)/' rtl/tiler.v > $(BENCH_LANES)/tiler.v
	@grep -q '^  parameter LANES = $(LANES)$$' $(BENCH_LANES)/tiler.v || { echo "no LANES default set in rtl/tiler.v"; exit 1; }
	verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-TIMESCALEMOD --x-initial unique --x-assign unique --top-module tiler_tb --Mdir $(BENCH_LANES)/obj \
	  -o bench $(BENCH_MODELS) $(filter-out rtl/tiler.v,$(VERILOG_FILES)) $(BENCH_LANES)/tiler.v tb/tiler_tb.sv \
	  > $(BENCH_LANES)/build.log 2>&1 || { tail -20 $(BENCH_LANES)/build.log; exit 1; }
	@failed=0; for test in $(TESTS); do \
	  args=$$(python3 -c "import json, sys; runs = json.load(open('design.json'))['bench']['plusargs']; \
	    print(next((r for r in runs if r.split()[0] == '+test=' + sys.argv[1]), '+test=' + sys.argv[1]))" $$test); \
	  $(BENCH_LANES)/obj/bench +verilator+seed+1 $$args > $(BENCH_LANES)/$$test.log 2>&1; status=$$?; \
	  grep -E "^(rate|drain) " $(BENCH_LANES)/$$test.log; grep -m 10 "^ERROR" $(BENCH_LANES)/$$test.log; \
	  verdict=$$(grep -E "^BENCH (PASS|FAIL)" $(BENCH_LANES)/$$test.log | tail -1); \
	  echo "LANES=$(LANES) $$args: $${verdict:-no verdict, exit $$status}"; \
	  if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ] || grep -q "^BENCH FAIL" $(BENCH_LANES)/$$test.log; then \
	    failed=1; fi; \
	done; exit $$failed

CHECK_DB ?= $(BUILD)/3_3_detail.odb

# The check must also reject a signal wire in a reserved M7 stripe and an SLVT share above
# 35%, each planted alone in a copy of the database.
LAYOUT_FAULTS := m7_reserve:m7_reserve/signals slvt:slvt/share

check-layout-fault: $(CHECK_DB)
	@mkdir -p $(BUILD)/fault $(LOGS)
	@for fault in $(LAYOUT_FAULTS); do \
	  name=$${fault%%:*}; item=$${fault#*:}; \
	  env IN_DB=$< OUT_DB=$(BUILD)/fault/$$name.odb $(OPENROAD) scripts/$${name}_fault.tcl > $(LOGS)/$${name}_fault.log 2>&1 \
	    || { tail -5 $(LOGS)/$${name}_fault.log; exit 1; }; \
	  if $(call CHECK_FLOORPLAN,$(BUILD)/fault/$$name.odb) > $(BUILD)/fault/$$name.txt 2>&1; then \
	    echo "check_floorplan passed the $$name fault"; exit 1; fi; \
	  grep "^FAIL" $(BUILD)/fault/$$name.txt; \
	  grep -q "^FAIL  $$item " $(BUILD)/fault/$$name.txt || { echo "check_floorplan missed the $$name fault"; exit 1; }; \
	done
	@echo "check_floorplan rejected every planted layout fault"

# port registers against the mean clock arrival, with the final parasitics
export PORT_SKEW_PS ?= 30

PORT_SKEW_DB ?= $(FINAL)/tiler.odb

port-skew: $(PORT_SKEW_DB)
	env IN_DB=$< SPEF=$(<:.odb=.spef) $(OPENROAD) scripts/check_port_skew.tcl

# The check must reject a port register moved to the root of the clock tree.
port-skew-fault: $(FINAL)/tiler.odb
	@mkdir -p $(BUILD)/fault
	env IN_DB=$< OUT_DB=$(BUILD)/fault/early_register.odb $(OPENROAD) scripts/port_skew_fault.tcl > $(LOGS)/port_skew_fault.log 2>&1 \
	  || { tail -5 $(LOGS)/port_skew_fault.log; exit 1; }
	@if env IN_DB=$(BUILD)/fault/early_register.odb $(OPENROAD) scripts/check_port_skew.tcl > $(BUILD)/fault/port_skew.txt 2>&1; then \
	  echo "check_port_skew passed a port register on the clock root"; exit 1; fi
	@grep "^FAIL" $(BUILD)/fault/port_skew.txt
	@echo "check_port_skew rejected the early port register"

# The verdict must fail a check without a result and a failing check without a pending row.
own-verdict-fault:
	@rm -rf $(BUILD)/fault/verdict && mkdir -p $(BUILD)/fault/verdict
	@echo 0 > $(BUILD)/fault/verdict/scan_shift.status
	@echo 1 > $(BUILD)/fault/verdict/reset_x.status
	@echo 1 > $(BUILD)/fault/verdict/floorplan.status
	@printf 'FAIL  utilization/floorplan   56.2 %%\nFAIL  macros/count   13 macros\ncheck_floorplan: 2 items missed\n' \
	  > $(BUILD)/fault/verdict/floorplan.log
	@printf 'floorplan/utilization/floorplan  held open\n' > $(BUILD)/fault/verdict/pending
	@if python3 scripts/own_verdict.py frozen $(BUILD)/fault/verdict $(BUILD)/fault/verdict/pending > $(BUILD)/fault/verdict/out.txt; then \
	  echo "own_verdict passed a failing and a missing check"; exit 1; fi
	@grep -q "^FAIL  reset_x" $(BUILD)/fault/verdict/out.txt && grep -q "^FAIL  port_skew .*did not run" $(BUILD)/fault/verdict/out.txt \
	  && grep -q "^FAIL  floorplan .*without a row: macros/count" $(BUILD)/fault/verdict/out.txt \
	  || { cat $(BUILD)/fault/verdict/out.txt; echo "own_verdict missed a fault"; exit 1; }
	@echo "own_verdict rejected the failing and the missing check, and the floorplan miss that no row holds"

# global routing of the placement, for its congestion
congestion: $(BUILD)/3_3_detail.odb
	env IN_DB=$< $(OPENROAD) flow/congestion.tcl > $(LOGS)/congestion.log 2>&1 || { tail -20 $(LOGS)/congestion.log; exit 1; }
	grep -A12 "Final congestion report" $(LOGS)/congestion.log

# floorplan and scan targets on the placed database

CHECK_FLOORPLAN = env FLOORPLAN_DB=$(BUILD)/2_6_pins.odb IN_DB=$(1) $(OPENROAD) scripts/check_floorplan.tcl

check-floorplan: $(CHECK_DB)
	$(call CHECK_FLOORPLAN,$<)

# The check must reject a database with a turned macro and a pin on the wrong edge.
check-floorplan-fault: $(CHECK_DB)
	@mkdir -p $(BUILD)/fault
	env IN_DB=$< OUT_DB=$(BUILD)/fault/turned.odb $(OPENROAD) scripts/floorplan_fault.tcl > $(LOGS)/floorplan_fault.log 2>&1
	@if $(call CHECK_FLOORPLAN,$(BUILD)/fault/turned.odb) > $(BUILD)/fault/check.txt 2>&1; then \
	  echo "check_floorplan passed a faulty database"; exit 1; fi
	@grep "^FAIL" $(BUILD)/fault/check.txt
	@grep -q "^FAIL  orientation vertex_buffers" $(BUILD)/fault/check.txt
	@grep -q "^FAIL  pins/sides .*vtx_valid" $(BUILD)/fault/check.txt
	@echo "check_floorplan rejected the faulty database"

# CI: the flow through global placement, then its constraints, macros and supplies

ci-flow: $(BUILD)/3_1_global.odb
	@mkdir -p $(BUILD)/ci
	env IN_DB=$< $(OPENROAD) scripts/ci_reports.tcl > $(BUILD)/ci/reports.log 2>&1 \
	  || { tail -20 $(BUILD)/ci/reports.log; exit 1; }
	env IN_DB=$(BUILD)/2_6_pins.odb $(OPENROAD) scripts/ci_grid.tcl >> $(BUILD)/ci/reports.log 2>&1 \
	  || { tail -20 $(BUILD)/ci/reports.log; exit 1; }
	python3 scripts/ci_flow_check.py $(BUILD)/ci/reports.log $(LOGS)/3_1_global.log

# The CI check must reject reports with a section missing, a constraint that matched
# nothing or an illegal macro.
CI_FAULTS := $(BUILD)/ci/faults

ci-flow-fault:
	@test -f $(BUILD)/ci/reports.log || { echo "no CI reports yet: run make ci-flow"; exit 1; }
	@mkdir -p $(CI_FAULTS)
	sed '/^@@ grid/,/^@@ end grid/d' $(BUILD)/ci/reports.log > $(CI_FAULTS)/no_grid.log
	{ cat $(BUILD)/ci/reports.log; echo "[WARNING STA-0349] instance 'ring_node?config_request*' not found."; } > $(CI_FAULTS)/unmatched.log
	sed '0,/^legal /s/^legal \(.*\)$$/illegal \1 orientation R90/' $(BUILD)/ci/reports.log > $(CI_FAULTS)/macro.log
	@for fault in no_grid:"section grid is missing" unmatched:"not found" macro:"orientation R90"; do \
	  name=$${fault%%:*}; expected=$${fault#*:}; \
	  if python3 scripts/ci_flow_check.py $(CI_FAULTS)/$$name.log > $(CI_FAULTS)/$$name.txt; then \
	    echo "ci_flow_check passed the $$name fault"; exit 1; fi; \
	  grep "$$expected" $(CI_FAULTS)/$$name.txt || { echo "ci_flow_check missed the $$name fault"; exit 1; }; \
	done
	@echo "ci_flow_check rejected every planted fault"

# The test that CI runs: the bench and its mutants, and the flow through placement with its
# own checks and signoff's early run on the placed database. The goals wait for make signoff,
# since the die area among them is measured on the final database. The keep-outs are judged only
# after legalization, so the flow goes on past global placement to the detailed placement.
SIGNOFF_CORES ?= 6

test: test-function test-lanes test-flow

test-function:
	signoff run signoff/tiler.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci-function

# every bench run again at the largest lane count, since sign-off builds the default of two
BENCH_RUNS = $(shell python3 -c "import json; print(' '.join(r.split()[0][len('+test='):] for r in json.load(open('design.json'))['bench']['plusargs']))")

test-lanes:
	$(MAKE) --no-print-directory bench-lanes LANES=6 TESTS="$(BENCH_RUNS)"

# The floorplan check may miss only the items that rows floorplan/ITEM of signoff/pending hold
# open, and must have run to its count line (scripts/own_verdict.py covered).
floorplan_open = python3 scripts/own_verdict.py covered floorplan $(1) signoff/pending

test-flow: ci-flow $(BUILD)/3_3_detail.odb
	$(MAKE) ci-flow-fault
	$(MAKE) check-floorplan-fault check-layout-fault own-verdict-fault
	@mkdir -p $(BUILD)/ci; if $(MAKE) --no-print-directory check-floorplan > $(BUILD)/ci/floorplan.txt 2>&1; then echo "check_floorplan passed"; \
	elif $(call floorplan_open,$(BUILD)/ci/floorplan.txt); then grep '^FAIL' $(BUILD)/ci/floorplan.txt; \
	  echo "check_floorplan: open under its pending row"; \
	else tail -20 $(BUILD)/ci/floorplan.txt; exit 1; fi
	@if $(call floorplan_open,$(BUILD)/fault/check.txt) > /dev/null; then \
	  echo "the pending floorplan rows took the faulty database's misses"; exit 1; fi
	@echo "the pending floorplan rows leave the faulty database's misses failing"
	signoff run signoff/tiler.toml --early $(BUILD)/3_3_detail.odb --out build/signoff/ci-early

clean:
	rm -rf $(BUILD)

# any script in the flow's environment, e.g. make openroad SCRIPT=x.tcl IN_DB=build/flow/3_3_detail.odb
openroad:
	env IN_DB=$(IN_DB) $(OPENROAD) $(SCRIPT)

include flow/eco.mk
include flow/signoff.mk
include flow/handoff.mk
