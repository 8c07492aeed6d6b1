all: place

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
MACRO_CELLS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach cell,$(MACRO_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef)
NETLIST ?= build/synth/mti.v
# the routed layout and its hand-off views
FINAL_DIR ?= build/final
VIEW_DIR ?= build/views
FUNC_SDC ?= constraints/mti_func.sdc
PYTHON ?= python3

include $(wildcard tools/*.mk)

# the stock flow works in build/flow, and each stage keeps its own copy
FLOW_WORK = $(CURDIR)/build/flow
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/mti/base
REPORTS = $(FLOW_WORK)/reports/ihp-sg13g2/mti/base
LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/mti/base
FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_WORK) SYNTH_NETLIST_FILES=$(abspath $(NETLIST)) SDC_FILE=$(abspath $(FUNC_SDC))

MACRO_LIBS = $(foreach cell,$(MACRO_CELLS),$(foreach corner,slow_1p08V_125C fast_1p32V_m55C,build/lib/$(cell)_$(corner).lib))

FLOORPLAN_INPUTS = $(NETLIST) $(FUNC_SDC) $(MACRO_LIBS) flow/config.mk tools/pnr.mk \
  flow/pins.csv $(addprefix flow/,die_size.tcl floorplan.tcl tracks.tcl fastroute.tcl rows.tcl scan_replace.tcl pdn.tcl)
PLACE_INPUTS = build/floorplan/2_floorplan.odb build/floorplan/2_floorplan.sdc flow/config.mk tools/pnr.mk \
  $(addprefix flow/,fastroute.tcl capture_place.tcl scan_stitch.tcl)
CTS_INPUTS = build/place/3_place.odb build/place/3_place.sdc $(FUNC_SDC) flow/config.mk tools/pnr.mk \
  $(addprefix flow/,clock_plan.tcl clock_tree.tcl clock_trim.tcl cts.tcl fastroute.tcl)
ROUTE_INPUTS = build/cts/4_cts.odb build/cts/4_cts.sdc build/cts/4_clock_taps.rpt flow/config.mk tools/pnr.mk \
  $(VIEW_DIR)/rcx_max.rules $(VIEW_DIR)/rcx_min.rules \
  $(addprefix flow/,fastroute.tcl clock_balance.tcl clock_trim.tcl hold_eco.tcl)
FINAL_INPUTS = build/route/5_route.odb build/route/5_route.sdc flow/config.mk tools/pnr.mk scripts/macro_markers.py

.PHONY: all synth floorplan place cts route final views views-commit test-views-sdc model-report signoff \
  check-floorplan check-floorplan-routed test-check-floorplan check-gds test-check-gds feed-points \
  decap-capacitance check-lef test-check-lef current-density test-current-density clock-report \
  test-clock-report clock-tree-report test-clock-tree-report recursion-slack read-data-slack port-slack \
  pin-pictures picture picture-final extra-drc clean FORCE

synth: $(NETLIST)

floorplan: build/floorplan/2_floorplan.odb

place: build/place/3_place.odb build/place/mti.def build/place/mti.v

cts: build/cts/4_cts.odb

route: build/route/5_route.odb

final: build/final/mti.def build/final/mti.gds build/final/mti.v

VIEWS = $(addprefix $(VIEW_DIR)/,mti.gds mti.def mti.lef mti_slow.lib mti_fast.lib mti_shift_slow.lib mti_shift_fast.lib mti_max.spef mti_min.spef mti.v \
  mti_func.sdc mti_shift.sdc)
views: $(VIEWS)

# The small views are committed, and sign-off compares them with the ones
# just built. The netlist, parasitics and GDS are not committed.
SMALL_VIEWS = $(addprefix $(VIEW_DIR)/,mti.lef mti_slow.lib mti_fast.lib mti_shift_slow.lib mti_shift_fast.lib \
  mti_func.sdc mti_shift.sdc)

views-commit: $(SMALL_VIEWS)
	@mkdir -p views
	cp $^ views/

# A stage's checksum file is rewritten only when the contents of its inputs
# change, so that a stage reruns on content and never on dates alone.
define checksum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# corrected run-time copies of the macros' timing views
build/lib/%.lib: $(PLATFORM_DIR)/lib/%.lib scripts/macro_liberty.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/macro_liberty.py $< $@

# floorplan, power grid and scan flops
build/floorplan/inputs.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(checksum)

build/floorplan/2_floorplan.odb: build/floorplan/inputs.sha256
	mkdir -p $(RESULTS)
	cp $(NETLIST) $(RESULTS)/1_2_yosys.v
	cp $(FUNC_SDC) $(RESULTS)/1_2_yosys.sdc
	$(FLOW) do-1_synth
	$(FLOW) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(REPORTS)/2_1_die_size.rpt $(LOGS)/2_*.log $(@D)/

build/floorplan/2_floorplan.sdc: build/floorplan/2_floorplan.odb

# placement and scan chains
build/place/inputs.sha256: $(PLACE_INPUTS) FORCE
	$(checksum)

build/place/3_place.odb: build/place/inputs.sha256
	mkdir -p $(RESULTS)
	cp build/floorplan/2_floorplan.odb build/floorplan/2_floorplan.sdc $(RESULTS)/
	$(FLOW) do-place
	cp $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(REPORTS)/3_*.rpt $(LOGS)/3_*.log $(@D)/

# the router's database is not readable by OpenROAD, so later steps take DEF
build/place/mti.def: build/place/3_place.odb
	DB_FILE=$< DEF_FILE=$@ VERILOG_FILE=$(@D)/mti.v $(OPENROAD_EXE) -exit -no_init flow/export.tcl

build/place/mti.v: build/place/mti.def

# clock trees, then timing repair against the constraints read again
build/cts/inputs.sha256: $(CTS_INPUTS) FORCE
	$(checksum)

build/cts/4_cts.odb: build/cts/inputs.sha256
	mkdir -p $(RESULTS)
	cp build/place/3_place.odb build/place/3_place.sdc $(RESULTS)/
	$(FLOW) do-cts
	cp $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(REPORTS)/4_*.rpt $(LOGS)/4_*.log $(@D)/

build/cts/4_cts.sdc build/cts/4_clock_taps.rpt: build/cts/4_cts.odb

# global routing, antenna repair, detailed routing and fill cells
build/route/inputs.sha256: $(ROUTE_INPUTS) FORCE
	$(checksum)

build/route/5_route.odb: build/route/inputs.sha256
	mkdir -p $(RESULTS)
	cp build/cts/4_cts.odb build/cts/4_cts.sdc $(RESULTS)/
	mkdir -p $(REPORTS)
	cp build/cts/4_clock_taps.rpt $(REPORTS)/
	$(FLOW) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $(REPORTS)/5_global_route.rpt $(LOGS)/5_1_grt.log $(@D)/
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(REPORTS)/5_*.rpt $(LOGS)/5_*.log $(@D)/

build/route/5_route.sdc: build/route/5_route.odb

# final report, extraction and the GDS merged with the macros' layouts, whose
# pin markers off the manufacturing grid are put on it
build/final/inputs.sha256: $(FINAL_INPUTS) FORCE
	$(checksum)

build/final/mti.gds: build/final/inputs.sha256
	mkdir -p $(RESULTS)
	cp build/route/5_route.odb build/route/5_route.sdc $(RESULTS)/
	$(FLOW) do-finish
	$(FLOW) do-gds
	cp $(RESULTS)/6_final.odb $(RESULTS)/6_final.sdc $(RESULTS)/6_final.spef $(REPORTS)/6_finish.rpt $(LOGS)/6_*.log $(@D)/
	cp $(RESULTS)/6_final.def $(@D)/mti.def
	cp $(RESULTS)/6_final.v $(@D)/mti.v
	$(PYTHON_EXE) scripts/macro_markers.py --gds $(RESULTS)/6_final.gds --output $@ --macros $(MACRO_CELLS)

build/final/mti.def build/final/mti.v build/final/6_final.sdc build/final/6_final.spef: build/final/mti.gds

# hand-off views
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %_slow_1p08V_125C.lib,$(MACRO_LIBS))
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter %_fast_1p32V_m55C.lib,$(MACRO_LIBS))

$(VIEW_DIR)/mti.gds $(VIEW_DIR)/mti.def $(VIEW_DIR)/mti.v: $(VIEW_DIR)/%: $(FINAL_DIR)/%
	@mkdir -p $(@D)
	cp $< $@

# Parasitics at the sign-off corners: the kit's extraction rules, each entry
# scaled by the ratio of the kit's corner rules to its nominal rules there
# (max for the slow corner, min for the fast one). openroad reads the DEF
# with the technology LEF, so that vias keep the kit's resistance.
RCX_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
SLOW_SPEF = $(VIEW_DIR)/mti_max.spef
FAST_SPEF = $(VIEW_DIR)/mti_min.spef
.SECONDARY: $(VIEW_DIR)/rcx_max.rules $(VIEW_DIR)/rcx_min.rules

$(VIEW_DIR)/rcx_%.rules: $(RCX_DIR)/ihp-sg13g2.%.magic.rules $(RCX_DIR)/IHP_rcx_patterns.rules scripts/corner_rules.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/corner_rules.py $(RCX_DIR)/IHP_rcx_patterns.rules $(RCX_DIR)/ihp-sg13g2.nom.magic.rules $< $@ \
	  > $(VIEW_DIR)/rcx_$*.txt
	cat $(VIEW_DIR)/rcx_$*.txt

$(VIEW_DIR)/mti_%.spef: $(FINAL_DIR)/mti.def $(VIEW_DIR)/rcx_%.rules flow/extract.tcl scripts/spef_totals.py
	LEF_FILES="$(LEF_FILES)" DEF_FILE=$< RULES_FILE=$(VIEW_DIR)/rcx_$*.rules SPEF_FILE=$@ \
	  openroad -exit -no_init -threads 4 flow/extract.tcl > $(VIEW_DIR)/extract_$*.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/extract_$*.log; rm -f $@; exit 1; }
	$(PYTHON) scripts/spef_totals.py $@ | tee -a $(VIEW_DIR)/extract_$*.log

# Each mode's constraints as sign-off reads them at the slow corner, written
# with the port delays resolved to numbers, then read back alone: every port's
# slack must come out as in the mode.
SDC_SESSION = LEF_FILES="$(LEF_FILES)" LIB_FILES="$(SLOW_LIBS)" DEF_FILE=$(FINAL_DIR)/mti.def SPEF_FILE=$(SLOW_SPEF) \
  openroad -exit -no_init -threads 4 flow/mode_sdc.tcl

$(VIEW_DIR)/raw/mti_%.sdc: constraints/mti_%.sdc $(FINAL_DIR)/mti.def $(SLOW_SPEF) flow/mode_sdc.tcl $(SLOW_LIBS)
	@mkdir -p $(@D)
	MODE_SDC=$< VIEW_SDC=$@ SLACK_FILE=$(VIEW_DIR)/$*_mode.slack $(SDC_SESSION) > $(VIEW_DIR)/$*_sdc.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/$*_sdc.log; rm -f $@; exit 1; }
	VIEW_SDC=$@ SLACK_FILE=$(VIEW_DIR)/$*_view.slack MODE_SLACK=$(VIEW_DIR)/$*_mode.slack $(SDC_SESSION) \
	  > $(VIEW_DIR)/$*_readback.log 2>&1 || { tail -20 $(VIEW_DIR)/$*_readback.log; rm -f $@; exit 1; }
	if grep -E "(WARNING|ERROR) STA" $(VIEW_DIR)/$*_readback.log; then rm -f $@; exit 1; fi
	tail -n 1 $(VIEW_DIR)/$*_readback.log

# the read-back must refuse a view whose echo input delays moved by 0.1 ns
test-views-sdc: $(VIEW_DIR)/mti_func.sdc
	$(PYTHON) tests/cases/move_input_delay.py $< $(VIEW_DIR)/moved_delay.sdc "echo_" 0.1
	if VIEW_SDC=$(VIEW_DIR)/moved_delay.sdc SLACK_FILE=$(VIEW_DIR)/moved_delay.slack \
	  MODE_SLACK=$(VIEW_DIR)/func_mode.slack $(SDC_SESSION) > $(VIEW_DIR)/moved_delay.log 2>&1; then exit 1; fi
	grep "FAIL  setup echo_i\[0\]" $(VIEW_DIR)/moved_delay.log

# each timing model against the flat block at a few ports of every
# interface, at its own corner and extraction
MODEL_PORTS = echo_i[0] echo_q[15] echo_valid echo_sweep video_i[0] video_q[15] video_valid \
  apb_paddr[2] apb_pwdata[0] apb_psel apb_pwrite apb_prdata[0] apb_pready
model-report: $(VIEW_DIR)/mti_slow.lib $(VIEW_DIR)/mti_fast.lib $(VIEW_DIR)/mti_func.sdc $(SLOW_SPEF) $(FAST_SPEF)
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; spef=$(SLOW_SPEF); else libs="$(FAST_LIBS)"; spef=$(FAST_SPEF); fi; \
	  LEF_FILES="$(LEF_FILES)" LIB_FILES="$$libs" DEF_FILE=$(FINAL_DIR)/mti.def SPEF_FILE=$$spef SDC_FILE=$(FUNC_SDC) \
	  VIEW_SDC=$(VIEW_DIR)/mti_func.sdc PORTS="$(MODEL_PORTS)" REPORT_FILE=$(VIEW_DIR)/ports_flat_$$corner.txt \
	  openroad -exit -no_init -threads 4 scripts/model_ports.tcl > $(VIEW_DIR)/ports_flat_$$corner.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/ports_flat_$$corner.log; exit 1; }; \
	  LIB_FILES="$$libs" MODEL_LIB=$(VIEW_DIR)/mti_$$corner.lib NETLIST=$(VIEW_DIR)/mti.v \
	  WRAPPER=$(VIEW_DIR)/model_wrapper.v VIEW_SDC=$(VIEW_DIR)/mti_func.sdc PORTS="$(MODEL_PORTS)" \
	  FLAT_REPORT=$(VIEW_DIR)/ports_flat_$$corner.txt REPORT_FILE=$(VIEW_DIR)/ports_model_$$corner.txt \
	  sta -no_init -exit scripts/model_ports.tcl > $(VIEW_DIR)/ports_model_$$corner.log 2>&1 \
	    || { tail -20 $(VIEW_DIR)/ports_model_$$corner.log; exit 1; }; \
	  echo "corner $$corner, parasitics $$spef"; \
	  grep -A100 "^port " $(VIEW_DIR)/ports_model_$$corner.log || exit 1; \
	done

# The driving cells name the slow library, which would count into every arc
# of the fast view, so the timing models are written without them. Each mode
# has its own models, with scan_en and test_mode held as the mode holds
# them, so that a path of the other mode, such as a reset's test bypass to
# every register, gives no arc.
$(VIEW_DIR)/model_func.sdc: $(FINAL_DIR)/6_final.sdc
	@mkdir -p $(@D)
	{ grep -v '^set_driving_cell' $<; echo 'set_case_analysis 0 [get_ports {scan_en test_mode}]'; } > $@

$(VIEW_DIR)/model_shift.sdc: $(FINAL_DIR)/6_final.sdc
	@mkdir -p $(@D)
	{ grep -v '^set_driving_cell' $<; echo 'set_case_analysis 1 [get_ports {scan_en test_mode}]'; } > $@

# Each corner's model is written in a session of its own, since with both
# corners loaded the fast view takes the slow corner's clock-to-output.
model_mode = $(if $(findstring shift,$(1)),shift,func)
$(VIEW_DIR)/raw/mti_slow.lib $(VIEW_DIR)/raw/mti_shift_slow.lib: $(VIEW_DIR)/raw/%.lib: $(FINAL_DIR)/mti.gds \
  $(VIEW_DIR)/model_func.sdc $(VIEW_DIR)/model_shift.sdc $(SLOW_SPEF) flow/views.tcl $(SLOW_LIBS)
	@mkdir -p $(@D)
	MODEL_NAME=$* LIB_FILES="$(SLOW_LIBS)" DB_FILE=$(FINAL_DIR)/6_final.odb \
	  VIEW_SDC=$(VIEW_DIR)/model_$(call model_mode,$*).sdc SPEF_FILE=$(SLOW_SPEF) VIEW_LIB=$@ \
	  $(OPENROAD_EXE) -exit -no_init -threads 4 flow/views.tcl > $(VIEW_DIR)/$*.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/$*.log; exit 1; }

$(VIEW_DIR)/raw/mti_fast.lib $(VIEW_DIR)/raw/mti_shift_fast.lib: $(VIEW_DIR)/raw/%.lib: $(FINAL_DIR)/mti.gds \
  $(VIEW_DIR)/model_func.sdc $(VIEW_DIR)/model_shift.sdc $(FAST_SPEF) flow/views.tcl $(FAST_LIBS)
	@mkdir -p $(@D)
	MODEL_NAME=$* LIB_FILES="$(FAST_LIBS)" DB_FILE=$(FINAL_DIR)/6_final.odb \
	  VIEW_SDC=$(VIEW_DIR)/model_$(call model_mode,$*).sdc SPEF_FILE=$(FAST_SPEF) VIEW_LIB=$@ \
	  $(OPENROAD_EXE) -exit -no_init -threads 4 flow/views.tcl > $(VIEW_DIR)/$*.log 2>&1 \
	  || { tail -20 $(VIEW_DIR)/$*.log; exit 1; }

# The router's abstract gives the pins, and the obstructions are drawn
# again: Metal1 to Metal5 covered but for the keep-out and a clearance round
# each signal pin, the shapes of Metal5 in the keep-out as they are, and on
# TopMetal1 only the supply pins.
$(FINAL_DIR)/abstract.lef: $(FINAL_DIR)/mti.gds flow/abstract.tcl
	DB_FILE=$(FINAL_DIR)/6_final.odb ABSTRACT_LEF=$@ $(OPENROAD_EXE) -exit -no_init flow/abstract.tcl \
	  > $(FINAL_DIR)/abstract.log 2>&1 || { tail -20 $(FINAL_DIR)/abstract.log; exit 1; }

$(VIEW_DIR)/raw/mti.lef: $(FINAL_DIR)/abstract.lef $(FINAL_DIR)/mti.gds flow/config.mk scripts/abstract_lef.py \
  scripts/check_gds.py scripts/keepout.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/abstract_lef.py --abstract $< --gds $(FINAL_DIR)/mti.gds --config flow/config.mk --output $@

# each small view says how it was made, without the router's own stamps
$(filter %.lef %.sdc,$(SMALL_VIEWS)): $(VIEW_DIR)/%: $(VIEW_DIR)/raw/%
	{ echo "# generated by make views, do not edit"; grep -v "generated-by:" $<; } > $@

$(filter %.lib,$(SMALL_VIEWS)): $(VIEW_DIR)/%: $(VIEW_DIR)/raw/%
	{ echo "/* generated by make views, do not edit */"; grep -v "generated-by:" $<; } > $@

# keep-out open on Metal1 to Metal4, the outline's cut-out, pin access, pins
# against the netlist and the GDS, and no block metal hidden from the chip
CHECK_LEF = $(PYTHON_EXE) scripts/check_lef.py --gds $(FINAL_DIR)/mti.gds --netlist $(FINAL_DIR)/mti.v \
  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --config flow/config.mk

check-lef: $(VIEW_DIR)/mti.lef $(FINAL_DIR)/mti.gds $(FINAL_DIR)/mti.v
	$(CHECK_LEF) --lef $(VIEW_DIR)/mti.lef

# the check must refuse the abstract with Metal1 to Metal4 covered over the
# whole die and no cut-out in the outline, one with a pin moved by a track,
# and one with TopMetal1 open over the block
test-check-lef: $(VIEW_DIR)/mti.lef $(FINAL_DIR)/mti.gds $(FINAL_DIR)/mti.v
	@mkdir -p build/check_lef
	$(PYTHON) tests/cases/cover_keepout.py $(VIEW_DIR)/mti.lef build/check_lef/covered.lef
	if $(CHECK_LEF) --lef build/check_lef/covered.lef > build/check_lef/covered.log 2>&1; then exit 1; fi
	grep "FAIL  no Metal1 obstruction or pin in the keep-out" build/check_lef/covered.log
	grep "FAIL  OVERLAP covers the die less the keep-out" build/check_lef/covered.log
	grep "FAIL  Metal2 signal pins clear of obstructions" build/check_lef/covered.log
	$(PYTHON) tests/cases/move_lef_pin.py $(VIEW_DIR)/mti.lef build/check_lef/moved_pin.lef "apb_psel" 0.48 0
	if $(CHECK_LEF) --lef build/check_lef/moved_pin.lef > build/check_lef/moved_pin.log 2>&1; then exit 1; fi
	grep "FAIL  171 signal pins .* first apb_psel north Metal2 at 264.480 um, planned north Metal2 at 264.000 um" \
	  build/check_lef/moved_pin.log
	$(PYTHON) tests/cases/open_topmetal1.py $(VIEW_DIR)/mti.lef build/check_lef/open_topmetal1.lef
	if $(CHECK_LEF) --lef build/check_lef/open_topmetal1.lef > build/check_lef/open_topmetal1.log 2>&1; then exit 1; fi
	grep "FAIL  TopMetal1 covered over the die less the keep-out" build/check_lef/open_topmetal1.log

# feed points of the chip grid assumed in flow/config.mk, on the routed
# straps; sign-off compares the committed copy with this one
$(FINAL_DIR)/feed.toml: $(FINAL_DIR)/mti.def scripts/feed_points.py flow/config.mk
	$(PYTHON) scripts/feed_points.py --def $(FINAL_DIR)/mti.def --config flow/config.mk --out $@

feed-points: $(FINAL_DIR)/feed.toml
	cp $< signoff/mti.feed.toml

# capacitance of the decap cells at the typical corner, for DECAP_CELLS
decap-capacitance:
	@mkdir -p build/decap
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit build/decap/
	cd build/decap && PDK=ihp-sg13g2 ngspice -b $(CURDIR)/scripts/decap_capacitance.spice 2>&1 | grep "_ff ="

# the placed layout
check-floorplan: build/place/mti.def
	openroad -python -exit scripts/check_floorplan.py --def $< --config flow/config.mk

# the routed layout, whose signal wires are also searched for the keep-out
check-floorplan-routed: $(FINAL_DIR)/mti.def
	openroad -python -exit scripts/check_floorplan.py --routed --def $< --config flow/config.mk

# the check must refuse a layout with the north row's west macro flipped,
# one with the keep-out's Metal1 blockage moved 1 nm off the grid, and one
# with a pin moved by one track
test-check-floorplan: build/place/mti.def
	$(PYTHON) tests/cases/rotate_macro.py $< build/place/rotated.def u_sweep2 FS
	if openroad -python -exit scripts/check_floorplan.py --def build/place/rotated.def --config flow/config.mk \
	  > build/place/rotated.log 2>&1; then exit 1; fi
	grep "FAIL  u_sweep2: MX, pins face north" build/place/rotated.log
	$(PYTHON) tests/cases/move_blockage.py $< build/place/off_grid.def Metal1 1
	if openroad -python -exit scripts/check_floorplan.py --def build/place/off_grid.def --config flow/config.mk \
	  > build/place/off_grid.log 2>&1; then exit 1; fi
	grep "FAIL  Metal1 blockage .* on the 5 nm manufacturing grid" build/place/off_grid.log
	$(PYTHON) tests/cases/move_pin.py $< build/place/moved_pin.def "echo_i[3]" 0 420
	if openroad -python -exit scripts/check_floorplan.py --def build/place/moved_pin.def --config flow/config.mk \
	  > build/place/moved_pin.log 2>&1; then exit 1; fi
	grep "FAIL  echo: 35 pins .*echo_i\[3\] west Metal3 at 687.120 um, planned west Metal3 at 686.700 um" \
	  build/place/moved_pin.log

# no block shape on TopMetal2, and no Metal1 to Metal4 shape in the keep-out
check-gds: $(FINAL_DIR)/mti.gds $(FINAL_DIR)/mti.def
	$(PYTHON_EXE) scripts/check_gds.py --gds $(FINAL_DIR)/mti.gds --def $(FINAL_DIR)/mti.def --config flow/config.mk

# the check must refuse a GDS with one TopMetal2 shape
test-check-gds: $(FINAL_DIR)/mti.gds $(FINAL_DIR)/mti.def
	$(PYTHON_EXE) tests/cases/topmetal2_shape.py $(FINAL_DIR)/mti.gds $(FINAL_DIR)/topmetal2.gds
	if $(PYTHON_EXE) scripts/check_gds.py --gds $(FINAL_DIR)/topmetal2.gds --def $(FINAL_DIR)/mti.def \
	  --config flow/config.mk > $(FINAL_DIR)/topmetal2.log 2>&1; then exit 1; fi
	grep "FAIL  no shape on TopMetal2 (1 found" $(FINAL_DIR)/topmetal2.log

# insertion delay and skew of each clock, the macros' trees and the hold
# cells, at each corner from that corner's extraction
# The specification's targets of the trees (section "Clock distribution"):
# clk_core's mean insertion and skew at the registers, and pclk no worse
# than in release 1.0. A missed target stands in signoff/pending under its
# key, such as clk_core_skew_slow, with its figure and cause.
CLOCK_TARGETS = clk_core:mean:slow:1.6 clk_core:skew:slow:0.15 clk_core:skew:fast:0.10 \
  pclk:mean:slow:0.78 pclk:skew:slow:0.06

clock-report: $(FINAL_DIR)/mti.def $(SLOW_SPEF) $(FAST_SPEF) $(SLOW_LIBS) $(FAST_LIBS)
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; spef=$(SLOW_SPEF); else libs="$(FAST_LIBS)"; spef=$(FAST_SPEF); fi; \
	  CLOCK_TARGETS="$(CLOCK_TARGETS)" PENDING_FILE=signoff/pending \
	  PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(LEF_FILES)" LIB_FILES="$$libs" CORNER=$$corner \
	  DEF_FILE=$(FINAL_DIR)/mti.def SPEF_FILE=$$spef SDC_FILE=$(FUNC_SDC) \
	  REPORT_FILE=$(FINAL_DIR)/clock_$$corner.rpt openroad -exit -no_init -threads 4 scripts/clock_report.tcl \
	    > $(FINAL_DIR)/clock_$$corner.log 2>&1 || { tail -20 $(FINAL_DIR)/clock_$$corner.log; exit 1; }; \
	  cat $(FINAL_DIR)/clock_$$corner.rpt; \
	done

# the report must refuse a macro clocked from another tree than its registers,
# a missed target that is not listed, and a met target that is
test-clock-report: $(FINAL_DIR)/mti.def $(SLOW_SPEF)
	if CLOCK_TARGETS="clk_core:mean:slow:1.0" PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(LEF_FILES)" \
	  LIB_FILES="$(SLOW_LIBS)" CORNER=slow DEF_FILE=$< SPEF_FILE=$(SLOW_SPEF) SDC_FILE=$(FUNC_SDC) \
	  REPORT_FILE=$(FINAL_DIR)/tight_clock.rpt openroad -exit -no_init -threads 4 scripts/clock_report.tcl \
	  > $(FINAL_DIR)/tight_clock.log 2>&1; then exit 1; fi
	grep "FAIL  clk_core_mean_slow" $(FINAL_DIR)/tight_clock.rpt
	echo "pclk_mean_slow  listed although met" > $(FINAL_DIR)/met_pending
	if CLOCK_TARGETS="pclk:mean:slow:0.78" PENDING_FILE=$(FINAL_DIR)/met_pending PLATFORM_DIR=$(PLATFORM_DIR) \
	  LEF_FILES="$(LEF_FILES)" LIB_FILES="$(SLOW_LIBS)" CORNER=slow DEF_FILE=$< SPEF_FILE=$(SLOW_SPEF) SDC_FILE=$(FUNC_SDC) \
	  REPORT_FILE=$(FINAL_DIR)/met_pending.rpt openroad -exit -no_init -threads 4 scripts/clock_report.tcl \
	  > $(FINAL_DIR)/met_pending.log 2>&1; then exit 1; fi
	grep "FAIL  pclk_mean_slow .* met, but listed as a miss" $(FINAL_DIR)/met_pending.rpt
	$(PYTHON) tests/cases/move_macro_clock.py $< $(FINAL_DIR)/moved_clock.def u_sweep1 pclk
	if PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(LEF_FILES)" LIB_FILES="$(SLOW_LIBS)" CORNER=slow \
	  DEF_FILE=$(FINAL_DIR)/moved_clock.def SDC_FILE=$(FUNC_SDC) REPORT_FILE=$(FINAL_DIR)/moved_clock.rpt \
	  openroad -exit -no_init scripts/clock_report.tcl > $(FINAL_DIR)/moved_clock.log 2>&1; then exit 1; fi
	grep "FAIL  u_sweep_store.u_sweep1.u_macro: clock from" $(FINAL_DIR)/moved_clock.rpt

# depth, insertion delay, skew, slew and power of the clock trees on the
# tree step's database, at both corners and, for power, the typical one
TYPICAL_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(foreach cell,$(MACRO_CELLS),build/lib/$(cell)_typ_1p20V_25C.lib)
CLOCK_TREE_DB ?= build/cts/4_cts.odb

clock-tree-report: $(CLOCK_TREE_DB) $(SLOW_LIBS) $(FAST_LIBS) $(TYPICAL_LIBS)
	for corner in slow fast typical; do \
	  case $$corner in slow) libs="$(SLOW_LIBS)";; fast) libs="$(FAST_LIBS)";; *) libs="$(TYPICAL_LIBS)";; esac; \
	  PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES="$$libs" CORNER=$$corner DB_FILE=$(CLOCK_TREE_DB) SDC_FILE=$(FUNC_SDC) \
	  GLOBAL_ROUTING=$(GLOBAL_ROUTING) REPORT_FILE=$(dir $(CLOCK_TREE_DB))clock_tree_$$corner.rpt \
	  $(OPENROAD_EXE) -exit -no_init scripts/clock_tree_report.tcl > $(dir $(CLOCK_TREE_DB))clock_tree_$$corner.log 2>&1 \
	    || { tail -20 $(dir $(CLOCK_TREE_DB))clock_tree_$$corner.log; exit 1; }; \
	  cat $(dir $(CLOCK_TREE_DB))clock_tree_$$corner.rpt; \
	done

# the report must refuse a clock that passes a cell other than a buffer,
# inverter or gate on its way to a register
test-clock-tree-report: $(CLOCK_TREE_DB) $(SLOW_LIBS)
	DB_FILE=$(CLOCK_TREE_DB) DEF_FILE=build/cts/clock_tree.def VERILOG_FILE=build/cts/clock_tree.v \
	  $(OPENROAD_EXE) -exit -no_init flow/export.tcl > build/cts/clock_tree_def.log 2>&1
	$(PYTHON) tests/cases/swap_clock_cell.py build/cts/clock_tree.def build/cts/swapped_clock.def sg13g2_and2_1
	if PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(LEF_FILES)" LIB_FILES="$(SLOW_LIBS)" CORNER=slow \
	  DEF_FILE=build/cts/swapped_clock.def SDC_FILE=$(FUNC_SDC) REPORT_FILE=build/cts/swapped_clock.rpt \
	  $(OPENROAD_EXE) -exit -no_init scripts/clock_tree_report.tcl > build/cts/swapped_clock.log 2>&1; then exit 1; fi
	grep "FAIL  .*: no way back to .* through buffers, inverters and gates" build/cts/swapped_clock.rpt

# supply current of every grid layer and via against the kit's limits,
# from the segment currents of sign-off's drop analysis
IR_DIR ?= build/signoff/mti/ir
CURRENT_DENSITY = $(PYTHON) scripts/current_density.py --lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
  --macro-lef $(foreach cell,$(MACRO_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef) --def $(FINAL_DIR)/mti.def

current-density: $(FINAL_DIR)/mti.def
	$(CURRENT_DENSITY) --ir $(IR_DIR)

# the check must refuse currents twenty times those of the analysis
test-current-density: $(FINAL_DIR)/mti.def
	mkdir -p $(FINAL_DIR)/scaled_ir
	for net in VDD VSS; do \
	  $(PYTHON) tests/cases/scale_current.py $(IR_DIR)/$$net.current.csv $(FINAL_DIR)/scaled_ir/$$net.current.csv 20; \
	done
	if $(CURRENT_DENSITY) --ir $(FINAL_DIR)/scaled_ir > $(FINAL_DIR)/scaled_ir.log 2>&1; then exit 1; fi
	grep "FAIL  VDD Metal5" $(FINAL_DIR)/scaled_ir.log

# slack of the range recursion's loop at each corner from that corner's
# extraction, with the worst setup and hold path stage by stage
recursion-slack: $(FINAL_DIR)/mti.def $(SLOW_SPEF) $(FAST_SPEF) $(SLOW_LIBS) $(FAST_LIBS)
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; spef=$(SLOW_SPEF); else libs="$(FAST_LIBS)"; spef=$(FAST_SPEF); fi; \
	  LEF_FILES="$(LEF_FILES)" LIB_FILES="$$libs" CORNER=$$corner \
	  DEF_FILE=$(FINAL_DIR)/mti.def SPEF_FILE=$$spef SDC_FILE=$(FUNC_SDC) \
	  REPORT_FILE=$(FINAL_DIR)/recursion_$$corner.rpt openroad -exit -no_init -threads 4 scripts/recursion_slack.tcl \
	    > $(FINAL_DIR)/recursion_$$corner.log 2>&1 || { tail -20 $(FINAL_DIR)/recursion_$$corner.log; exit 1; }; \
	  head -3 $(FINAL_DIR)/recursion_$$corner.rpt; \
	done

# worst setup and hold slack at the APB read data registers, at each corner
# from that corner's extraction
read-data-slack: $(FINAL_DIR)/mti.def $(SLOW_SPEF) $(FAST_SPEF) $(SLOW_LIBS) $(FAST_LIBS)
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; spef=$(SLOW_SPEF); else libs="$(FAST_LIBS)"; spef=$(FAST_SPEF); fi; \
	  LEF_FILES="$(LEF_FILES)" LIB_FILES="$$libs" CORNER=$$corner \
	  DEF_FILE=$(FINAL_DIR)/mti.def SPEF_FILE=$$spef SDC_FILE=$(FUNC_SDC) \
	  REPORT_FILE=$(FINAL_DIR)/read_data_$$corner.rpt openroad -exit -no_init -threads 4 scripts/read_data_slack.tcl \
	    > $(FINAL_DIR)/read_data_$$corner.log 2>&1 || { tail -5 $(FINAL_DIR)/read_data_$$corner.log; exit 1; }; \
	  cat $(FINAL_DIR)/read_data_$$corner.rpt; \
	done

# worst setup and hold slack of each interface's ports, at each corner from
# that corner's extraction
port-slack: $(FINAL_DIR)/mti.def $(SLOW_SPEF) $(FAST_SPEF) $(SLOW_LIBS) $(FAST_LIBS)
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; spef=$(SLOW_SPEF); else libs="$(FAST_LIBS)"; spef=$(FAST_SPEF); fi; \
	  LEF_FILES="$(LEF_FILES)" LIB_FILES="$$libs" CORNER=$$corner \
	  DEF_FILE=$(FINAL_DIR)/mti.def SPEF_FILE=$$spef SDC_FILE=$(FUNC_SDC) \
	  REPORT_FILE=$(FINAL_DIR)/ports_$$corner.rpt openroad -exit -no_init -threads 4 scripts/port_slack.tcl \
	    > $(FINAL_DIR)/ports_$$corner.log 2>&1 || { tail -5 $(FINAL_DIR)/ports_$$corner.log; exit 1; }; \
	  cat $(FINAL_DIR)/ports_$$corner.rpt; \
	done

# the pins of each edge, run by run, on the routed layout
pin-pictures: $(FINAL_DIR)/mti.def
	@mkdir -p $(FINAL_DIR)/pins
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" DEF_FILE=$< PNG_DIR=$(FINAL_DIR)/pins \
	  openroad -exit -no_init scripts/pin_picture.tcl

picture: build/place/mti.png

picture-final: $(FINAL_DIR)/mti.png

$(FINAL_DIR)/mti.png: $(FINAL_DIR)/mti.def
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" DEF_FILE=$< PNG_FILE=$@ \
	  openroad -exit -no_init scripts/layout_picture.tcl

build/place/mti.png: build/place/mti.def
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" DEF_FILE=$< PNG_FILE=$@ \
	  openroad -exit -no_init scripts/layout_picture.tcl

# sign-off, rerun when any of its inputs changes; the placed DEF is one,
# because the floorplan check's fault damages a copy of it
SIGNOFF_SOURCES = design.json $(wildcard runs/signoff.csv) \
  $(shell find signoff constraints rtl tb tests/cases model doc -type f -not -path '*/__pycache__/*' 2>/dev/null | sort)
SIGNOFF_INPUTS = build/place/mti.def build/final/mti.def build/final/mti.gds build/final/mti.v $(NETLIST) \
  $(SIGNOFF_SOURCES)

build/signoff/inputs.sha256: $(SIGNOFF_INPUTS) build/final/feed.toml $(VIEWS) FORCE
	$(checksum)

# A failed run drops the checksum, so that the next call runs it again.
build/signoff/mti/report.json: build/signoff/inputs.sha256
	signoff run signoff/mti.toml -j 4 --out build/signoff/mti || { rm -f $<; exit 1; }

# The simulations and proofs run where the Makefile has them. One that is
# missing fails the sign-off all the same. Besides the scan chains and the
# reset, they hold every run of the bench with its monitors, the other CORDIC
# stage counts, the counter wrap and the proofs of the estimator's address, of
# the cell order that it assumes, of the aligner's window_first mutant and of
# the settings crossing, and the check of the crossing's load enables against
# every order in which a reset reaches their flops.
SIMULATIONS = scan-sim reset-sim bench-sim stage-sim wrap-sim formal-write-address formal-cell-order \
  formal-settings-cdc formal-window-first reset-order

# The sign-off and the project's checks on the routed layout. The scan and
# reset simulations run the routed netlist, with scan stitched.
PROJECT_CHECKS = check-floorplan check-floorplan-routed check-gds check-lef current-density clock-report \
  recursion-slack read-data-slack

signoff: export SCAN_NETLIST = build/final/mti.v
signoff: export RESET_NETLIST = build/final/mti.v
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory build/signoff/mti/report.json || failed="$$failed sign-off"; \
	for target in $(PROJECT_CHECKS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	for target in $(SIMULATIONS); do \
	  if $(MAKE) -pn .no-such-target 2>/dev/null | grep -q "^$$target:"; then \
	    $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	  else \
	    echo "$$target: no such target, not run"; failed="$$failed $$target"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "failed:$$failed"; exit 1; fi; \
	echo "sign-off and project checks passed"

# The kit's extra DRC rules on the layout in build/final, once a release.
# They take over an hour on this die, so start the target in the
# background; it builds nothing and fails where a file is missing.
extra-drc:
	signoff run signoff/mti_extra.toml --only drc -j 4 --out build/signoff/extra_drc

clean:
	rm -rf build/flow build/lib build/floorplan build/place build/cts build/route build/final build/views build/signoff

# Proof that bit 5 of write_address inverted at the estimator's register changes no pin of the
# average memory, for cells in the order that the sweep store sends them. The pin task inverts the
# bit only at the memory's address and must fail.
FORMAL_TIMEOUT ?= 600

.PHONY: formal-write-address test-formal-write-address

# mutant $(1), sby task $(2)
define write_address_proof
	@mkdir -p build/formal/$(1)
	@$(PYTHON) formal/make_mutant.py rtl/mti_estimate.sv build/formal/$(1)/mti_estimate_mutant.sv --at $(1)
	@rm -rf build/formal/write_address_$(2)
	@cd formal && timeout $(FORMAL_TIMEOUT) sby -f write_address.sby $(2) -d ../build/formal/write_address_$(2) \
	  > ../build/formal/write_address_$(2).log 2>&1; echo $$? > ../build/formal/write_address_$(2).log.status
endef

formal-write-address:
	$(call write_address_proof,register,proof)
	@status=$$(cat build/formal/write_address_proof.log.status); \
	if [ "$$status" = 0 ] && grep -q "DONE (PASS, rc=0)" build/formal/write_address_proof.log; then \
	  echo "FORMAL PASS: the mutant drives every pin of the average memory as the original does"; \
	else \
	  grep "summary\|ERROR" build/formal/write_address_proof.log | tail -5; \
	  echo "FORMAL FAIL: no proof (status $$status), see build/formal/write_address_proof.log"; exit 1; \
	fi

test-formal-write-address:
	$(call write_address_proof,pin,pin)
	@grep -q "DONE (FAIL, rc=2)" build/formal/write_address_pin.log \
	  || { echo "TEST FAIL: the address inverted at the pin was not refused, see build/formal/write_address_pin.log"; exit 1; }
	@echo "TEST PASS: the address inverted at the pin was refused with a counterexample"

# Proof that window_first cleared in every cycle without a sweep or window start, instead of only
# while window_valid, changes no output of the aligner and no pin of its ring or datapath units.
# The Farrow and derotation units are kept as boxes with shared, free outputs and compared at their
# inputs, because the mutant touches control only and the full datapath gives no proof within
# 900 s. The fault task loads window_first with 1 while window_valid and must fail.
.PHONY: formal-window-first test-formal-window-first

# sby task $(1), mutant option $(2)
define window_first_proof
	@mkdir -p build/formal/window_first_mutants/$(1)
	@$(PYTHON) formal/make_window_mutant.py rtl/mti_align.sv build/formal/window_first_mutants/$(1)/mti_align_mutant.sv $(2)
	@rm -rf build/formal/window_first_$(1) build/formal/window_first_$(1).log build/formal/window_first_$(1).log.status
	@cd formal && timeout $(FORMAL_TIMEOUT) sby -f window_first.sby $(1) -d ../build/formal/window_first_$(1) \
	  > ../build/formal/window_first_$(1).log 2>&1; echo $$? > ../build/formal/window_first_$(1).log.status
endef

formal-window-first:
	$(call window_first_proof,proof,)
	@status=$$(cat build/formal/window_first_proof.log.status); \
	if [ "$$status" = 0 ] && grep -q "DONE (PASS, rc=0)" build/formal/window_first_proof.log; then \
	  echo "FORMAL PASS: the window_first mutant drives every output and every pin of the ring and datapath units as the original does"; \
	else \
	  grep "summary\|ERROR" build/formal/window_first_proof.log | tail -5; \
	  echo "FORMAL FAIL: no proof (status $$status), see build/formal/window_first_proof.log"; exit 1; \
	fi

test-formal-window-first:
	$(call window_first_proof,fault,--fault)
	@status=$$(cat build/formal/window_first_fault.log.status); \
	if [ "$$status" = 2 ] && grep -q "DONE (FAIL, rc=2)" build/formal/window_first_fault.log; then \
	  echo "TEST PASS: window_first loaded with 1 while window_valid was refused with a counterexample"; \
	else \
	  echo "TEST FAIL: window_first loaded with 1 while window_valid was not refused (status $$status), see build/formal/window_first_fault.log"; exit 1; \
	fi

# Proof of the settings crossing: the core receives every commit snapshot whole and once, and the
# last commit reaches it within the bound. The cover task shows the races and resets that the proof
# assumes reachable. The refusal runs each proof on a copy with a fault that it must find.
.PHONY: formal-settings-cdc test-formal-settings-cdc

SETTINGS_CDC_FAULT = build/formal/settings_cdc_fault

# sby tasks $(1), run side by side
define settings_cdc_tasks
	@mkdir -p build/formal
	@for task in $(1); do \
	  rm -rf build/formal/settings_cdc_$$task build/formal/settings_cdc_$$task.log*; \
	  (cd formal && timeout $(FORMAL_TIMEOUT) sby -f settings_cdc.sby $$task -d ../build/formal/settings_cdc_$$task \
	    > ../build/formal/settings_cdc_$$task.log 2>&1; echo $$? > ../build/formal/settings_cdc_$$task.log.status) & \
	done; wait
endef

formal-settings-cdc:
	$(call settings_cdc_tasks,sets delivery reach)
	@failed=""; \
	for task in sets delivery reach; do \
	  log=build/formal/settings_cdc_$$task.log; \
	  if [ "$$(cat $$log.status 2>/dev/null)" = 0 ] && grep -q "DONE (PASS, rc=0)" $$log; then \
	    grep "Elapsed clock time" $$log | sed "s/.*\[H:MM:SS (secs)\]: /$$task: /"; \
	  else \
	    grep "summary\|ERROR" $$log | tail -5; failed="$$failed $$task"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then \
	  echo "FORMAL FAIL: no proof or cover for$$failed, see build/formal/settings_cdc_*.log"; exit 1; \
	fi; \
	echo "FORMAL PASS: every set that reaches the core is one whole commit snapshot, taken once, and the last commit arrives"

# sby task $(1) must fail on one of the assertions $(2), or fault $(3) is listed as missed
define settings_cdc_refused
	@log=build/formal/settings_cdc_$(1).log; \
	failed=$$(sed -n "s/.*failed assertion settings_cdc_proof\.\([a-z_]*\) .*/\1/p" $$log | sort -u | tr "\n" " "); \
	grep "Elapsed clock time" $$log | sed "s/.*\[H:MM:SS (secs)\]: /$(1): /"; \
	hit=""; for name in $(2); do case " $$failed" in *" $$name "*) hit=$$name;; esac; done; \
	if grep -q "DONE (FAIL, rc=2)" $$log && [ -n "$$hit" ]; then \
	  echo "$(1): refused on $${failed% }"; \
	else \
	  echo "TEST FAIL: $(3) was not refused on $(2), see $$log"; touch $(SETTINGS_CDC_FAULT)/missed; \
	fi
endef

test-formal-settings-cdc:
	@mkdir -p $(SETTINGS_CDC_FAULT)/late_load $(SETTINGS_CDC_FAULT)/double_arrival
	@rm -f $(SETTINGS_CDC_FAULT)/missed
	@$(PYTHON) tests/cases/replace_once.py rtl/mti_settings_cdc.sv \
	  "transfer_open <= ~settings_take & ~(settings_req & ~settings_ack_seen);" \
	  "transfer_open <= ~settings_take;" $(SETTINGS_CDC_FAULT)/late_load/mti_settings_cdc.sv
	@$(PYTHON) tests/cases/replace_once.py rtl/mti_settings_cdc.sv \
	  "assign set_arrive   = settings_ack & ~settings_acked & pclk_running;" \
	  "assign set_arrive   = settings_ack & pclk_running;" $(SETTINGS_CDC_FAULT)/double_arrival/mti_settings_cdc.sv
	@$(PYTHON) tests/cases/replace_once.py rtl/mti_regs.sv "snap_pending <= commit | core_in_reset" \
	  "snap_pending <= (commit & ~settings_take) | core_in_reset" $(SETTINGS_CDC_FAULT)/mti_regs.sv
	$(call settings_cdc_tasks,late_load double_arrival lost_commit)
	$(call settings_cdc_refused,late_load,arrival_whole arrival_steady,the transfer register open while the request waits)
	$(call settings_cdc_refused,double_arrival,arrival_once,a set arriving in every cycle of the acknowledge)
	$(call settings_cdc_refused,lost_commit,last_taken,a commit in the take cycle not marked pending)
	@[ ! -e $(SETTINGS_CDC_FAULT)/missed ]
	@echo "TEST PASS: the transfer register open while the request waits, the double arrival and the commit lost in the take cycle were refused with counterexamples"

# Check that no order in which a reset reaches its flops can raise the load enable of a register
# without reset, with the flops and resets behind every SRAM enable. The refusal runs it on the
# previous release's crossing, whose load enables are ANDs of flops that the reset drives different
# ways, and must fail on both words with an order that raises the enable.
RESET_ORDER_DIR = build/reset_order
RESET_ORDER_COMB = tests/cases/settings_cdc_comb_enable.sv

.PHONY: reset-order test-reset-order

reset-order:
	@$(PYTHON) scripts/reset_order.py $(SYNTH_RTL) --top $(SYNTH_TOP) --out $(RESET_ORDER_DIR)/design

test-reset-order:
	@mkdir -p $(RESET_ORDER_DIR)
	@case " $(SYNTH_RTL) " in *" rtl/mti_settings_cdc.sv "*) ;; \
	  *) echo "TEST FAIL: rtl/mti_settings_cdc.sv is not among the RTL files"; exit 1;; esac
	@$(PYTHON) scripts/reset_order.py $(patsubst rtl/mti_settings_cdc.sv,$(RESET_ORDER_COMB),$(SYNTH_RTL)) \
	  --top $(SYNTH_TOP) --out $(RESET_ORDER_DIR)/comb_enable > $(RESET_ORDER_DIR)/comb_enable.log 2>&1; \
	  echo $$? > $(RESET_ORDER_DIR)/comb_enable.log.status
	@log=$(RESET_ORDER_DIR)/comb_enable.log; missed=""; \
	grep "^u_settings_cdc\.\(transfer\|status_snapshot\):" $$log; grep "^RESET ORDER" $$log; \
	[ "$$(cat $$log.status)" = 1 ] || missed="$$missed exit-status"; \
	grep -q "^RESET ORDER FAIL: u_settings_cdc.transfer, u_settings_cdc.status_snapshot$$" $$log || missed="$$missed summary"; \
	grep -q "^u_settings_cdc\.transfer: FAIL, pclk, .*enable rises when the presetn reset reaches .* before [a-z]" $$log \
	  || missed="$$missed transfer"; \
	grep -q "^u_settings_cdc\.status_snapshot: FAIL, clk_core, .*enable rises when the rst_core_n reset reaches .* before [a-z]" $$log \
	  || missed="$$missed status_snapshot"; \
	if [ -n "$$missed" ]; then echo "TEST FAIL: the crossing with combinational load enables was not refused as required ($$missed), see $$log"; exit 1; fi
	@echo "TEST PASS: the crossing with combinational load enables was refused on both words, with an order of the reset that raises each enable"

# Proof that the sweep store sends the estimator's cells in runs that start even and alternate, at
# every CORDIC_STAGES from 10 to 14. The refusal feeds the odd pipe from bit 1 of the step and must
# fail on the order assertion itself.
CELL_ORDER_STAGES = 10 11 12 13 14
CELL_ORDER_LINE = estimate_odd_pipe     <= {estimate_odd_pipe[1:0], estimate_step[0]};
CELL_ORDER_FAULT = estimate_odd_pipe     <= {estimate_odd_pipe[1:0], estimate_step[1]};

.PHONY: formal-cell-order test-formal-cell-order

formal-cell-order:
	@mkdir -p build/formal
	@cd formal && timeout $(FORMAL_TIMEOUT) sby -j 4 -f --prefix ../build/formal/cell_order cell_order.sby \
	  $(addprefix stages,$(CELL_ORDER_STAGES)) > ../build/formal/cell_order.log 2>&1; \
	  echo $$? > ../build/formal/cell_order.log.status
	@status=$$(cat build/formal/cell_order.log.status); \
	passed=$$(grep -c "DONE (PASS, rc=0)" build/formal/cell_order.log); \
	if [ "$$status" = 0 ] && [ "$$passed" = $(words $(CELL_ORDER_STAGES)) ]; then \
	  echo "FORMAL PASS: the estimator's cells start even and alternate at CORDIC_STAGES $(CELL_ORDER_STAGES)"; \
	else \
	  grep "DONE\|ERROR\|failed assertion" build/formal/cell_order.log | tail -8; \
	  echo "FORMAL FAIL: no proof at every stage count (status $$status, $$passed passed), see build/formal/cell_order.log"; \
	  exit 1; \
	fi

test-formal-cell-order:
	@mkdir -p build/formal/cell_order_fault
	@$(PYTHON) tests/cases/replace_once.py rtl/mti_sweep_store.sv "$(CELL_ORDER_LINE)" "$(CELL_ORDER_FAULT)" \
	  build/formal/cell_order_fault/mti_sweep_store.sv
	@cd formal && timeout $(FORMAL_TIMEOUT) sby -f cell_order.sby fault -d ../build/formal/cell_order_fault_run \
	  > ../build/formal/cell_order_fault.log 2>&1; echo $$? > ../build/formal/cell_order_fault.log.status
	@grep -q "DONE (FAIL, rc=2)" build/formal/cell_order_fault.log \
	  && grep -q "failed assertion .* at cell_order.sv:" build/formal/cell_order_fault.log \
	  || { echo "TEST FAIL: the odd pipe fed from step bit 1 was not refused, see build/formal/cell_order_fault.log"; exit 1; }
	@echo "TEST PASS: the odd pipe fed from step bit 1 was refused with a counterexample"

# the landing test, as CI runs it
.PHONY: ci
ci:
	bash scripts/ci.sh

# Drop-in trial: the hand-off set placed, powered, routed, checked and timed
# in a chip context of its own (integration notes, section "Drop-in trial").
# It reads the committed LEF, Liberty and SDC views, and the GDS, netlist and
# SPEF of make views, once the views just built equal the committed ones.
TRIAL_DIR ?= build/trial
TRIAL_ABSTRACT ?= views/mti.lef
TRIAL_THREADS ?= 4
TRIAL_INPUTS = tests/cases/trial_chip.v tests/cases/trial_monitor.lef tests/cases/trial_func.sdc \
  tests/cases/trial_shift.sdc flow/trial_floorplan.tcl flow/trial_route.tcl flow/tracks.tcl flow/config.mk
config_value = $(shell sed -n 's/^export $(1) = //p' flow/config.mk)
TRIAL_KEEPOUT = $(shell $(PYTHON) -c 'import sys; sys.path.insert(0, "scripts"); \
  from check_gds import flow_settings; from keepout import keepout_box; \
  print(*(value / 1000 for value in keepout_box(flow_settings("flow/config.mk"), (0, 0, 2330400, 1553580))))')
TRIAL_ENV = TRIAL_DIR=$(TRIAL_DIR) TRIAL_THREADS=$(TRIAL_THREADS) FLOW_DIR=flow PLATFORM_DIR=$(PLATFORM_DIR) \
  TRIAL_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TRIAL_ABSTRACT) tests/cases/trial_monitor.lef" \
  TRIAL_LIBS="$(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib views/mti_slow.lib" \
  TRIAL_NETLIST=tests/cases/trial_chip.v TRIAL_SDC=tests/cases/trial_func.sdc \
  TRIAL_DIE="5160 2160" TRIAL_BLOCK_ORIGIN="201.6 302.4" TRIAL_KEEPOUT="$(TRIAL_KEEPOUT)" \
  TRIAL_MONITOR_PINS_Y=1650.18 TRIAL_CROSS_Y=1066.0 TRIAL_CROSS_X=1500.0 \
  CHIP_STRAP_PITCH=$(call config_value,CHIP_STRAP_PITCH) CHIP_STRAP_OFFSET=$(call config_value,CHIP_STRAP_OFFSET)

.PHONY: trial trial-views trial-route trial-open-route
trial-views: $(VIEWS)
	@for view in $(notdir $(SMALL_VIEWS)); do \
	  cmp -s $(VIEW_DIR)/$$view views/$$view || { echo "TRIAL FAIL: views/$$view differs from the one make views built"; exit 1; }; \
	done
	@echo "trial: the committed views equal those of make views"

$(TRIAL_DIR)/inputs.sha256: $(TRIAL_INPUTS) $(TRIAL_ABSTRACT) views/mti_slow.lib FORCE
	$(checksum)

$(TRIAL_DIR)/4_route.def: $(TRIAL_DIR)/inputs.sha256
	rm -f $(TRIAL_DIR)/*.def $(TRIAL_DIR)/congestion.rpt $(TRIAL_DIR)/route_drc.rpt
	$(TRIAL_ENV) $(OPENROAD_EXE) -exit -no_init -threads $(TRIAL_THREADS) flow/trial_floorplan.tcl \
	  > $(TRIAL_DIR)/floorplan.log 2>&1 || { tail -20 $(TRIAL_DIR)/floorplan.log; exit 1; }
	$(TRIAL_ENV) $(OPENROAD_EXE) -exit -no_init -threads $(TRIAL_THREADS) flow/trial_route.tcl \
	  > $(TRIAL_DIR)/route.log 2>&1 || { tail -20 $(TRIAL_DIR)/route.log; exit 1; }

trial-route: $(TRIAL_DIR)/4_route.def

# The first route of the trial, with TopMetal1 open over the block as the
# abstracts up to release 1.6 left it.
TRIAL_OPEN_DIR = build/trial_open

$(TRIAL_OPEN_DIR)/mti_open.lef: views/mti.lef tests/cases/open_topmetal1.py
	@mkdir -p $(@D)
	$(PYTHON) tests/cases/open_topmetal1.py $< $@

trial-open-route: $(TRIAL_OPEN_DIR)/mti_open.lef
	$(MAKE) --no-print-directory TRIAL_DIR=$(TRIAL_OPEN_DIR) TRIAL_ABSTRACT=$< trial-route

# Chip-level timing: the chip's own wires extracted at each corner, then
# each port group timed with the block as its Liberty model and flat, with
# its netlist and SPEF under u_block, one corner and mode a session.
# The timer drops the block SPEF's coupling capacitors that end on a port
# node when it reads them under a path, so the flat sessions read a copy
# in which those capacitors go to ground, as the timer takes every other.
TRIAL_TIMING = $(TRIAL_DIR)/timing
trial_stdcell_slow = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
trial_stdcell_fast = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
trial_macros_slow = $(foreach cell,$(MACRO_CELLS),build/lib/$(cell)_slow_1p08V_125C.lib)
trial_macros_fast = $(foreach cell,$(MACRO_CELLS),build/lib/$(cell)_fast_1p32V_m55C.lib)
trial_rc_slow = max
trial_rc_fast = min

.PHONY: trial-timing test-trial-timing
trial-timing: $(TRIAL_DIR)/4_route.def $(VIEWS) $(MACRO_LIBS) scripts/trial_timing.tcl scripts/trial_timing_table.py
	@mkdir -p $(TRIAL_TIMING)
	@for corner in slow fast; do \
	  rc=$$([ $$corner = slow ] && echo max || echo min); \
	  LEF_FILES="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TRIAL_ABSTRACT) tests/cases/trial_monitor.lef" \
	  DEF_FILE=$(TRIAL_DIR)/4_route.def RULES_FILE=$(VIEW_DIR)/rcx_$$rc.rules SPEF_FILE=$(TRIAL_TIMING)/trial_chip_$$corner.spef \
	    openroad -exit -no_init -threads $(TRIAL_THREADS) flow/extract.tcl > $(TRIAL_TIMING)/extract_$$corner.log 2>&1 \
	    || { tail -5 $(TRIAL_TIMING)/extract_$$corner.log; exit 1; }; \
	done
	@for corner in slow fast; do \
	  rc=$$([ $$corner = slow ] && echo max || echo min); \
	  stdcell=$$([ $$corner = slow ] && echo $(trial_stdcell_slow) || echo $(trial_stdcell_fast)); \
	  macros="$$([ $$corner = slow ] && echo $(trial_macros_slow) || echo $(trial_macros_fast))"; \
	  for view in model flat; do \
	    for mode in func shift; do \
	      model=views/mti_$$([ $$mode = shift ] && echo shift_)$$corner.lib; \
	      libs=$$([ $$view = model ] && echo "$$stdcell $$model" || echo "$$stdcell $$macros"); \
	      TRIAL_CORNER=$$corner TRIAL_MODE=$$mode TRIAL_VIEW=$$view LIB_FILES="$$libs" \
	      BLOCK_NETLIST=$(VIEW_DIR)/mti.v BLOCK_SPEF=$(VIEW_DIR)/mti_$$rc.spef \
	      BLOCK_SPEF_GROUNDED=$(TRIAL_TIMING)/mti_$${rc}_grounded.spef \
	      CHIP_NETLIST=$(TRIAL_DIR)/trial_chip.v CHIP_SPEF=$(TRIAL_TIMING)/trial_chip_$$corner.spef \
	      SDC_FILE=tests/cases/trial_$$mode.sdc MONITOR_LEF=tests/cases/trial_monitor.lef \
	      MONITOR_LIB=$(TRIAL_TIMING)/trial_monitor.lib TIMING_FILE=$(TRIAL_TIMING)/$${view}_$${corner}_$$mode.txt \
	        sta -no_init -exit scripts/trial_timing.tcl > $(TRIAL_TIMING)/$${view}_$${corner}_$$mode.log 2>&1 \
	        || { tail -5 $(TRIAL_TIMING)/$${view}_$${corner}_$$mode.log; exit 1; }; \
	    done; \
	  done; \
	done
	$(PYTHON) scripts/trial_timing_table.py --limit-ps 10 \
	  $(foreach view,model flat,$(foreach corner,slow fast,$(foreach mode,func shift,$(TRIAL_TIMING)/$(view)_$(corner)_$(mode).txt))) \
	  > $(TRIAL_TIMING)/table.txt || { cat $(TRIAL_TIMING)/table.txt; exit 1; }
	@cat $(TRIAL_TIMING)/table.txt

# the table must refuse a model whose setup at echo_i[0] is 50 ps short
test-trial-timing: trial-timing
	@mkdir -p $(TRIAL_TIMING)/optimistic
	$(PYTHON) tests/cases/optimistic_model.py views/mti_slow.lib $(TRIAL_TIMING)/optimistic/mti_slow.lib
	TRIAL_CORNER=slow TRIAL_MODE=func TRIAL_VIEW=model LIB_FILES="$(trial_stdcell_slow) $(TRIAL_TIMING)/optimistic/mti_slow.lib" \
	CHIP_NETLIST=$(TRIAL_DIR)/trial_chip.v CHIP_SPEF=$(TRIAL_TIMING)/trial_chip_slow.spef SDC_FILE=tests/cases/trial_func.sdc \
	MONITOR_LEF=tests/cases/trial_monitor.lef MONITOR_LIB=$(TRIAL_TIMING)/trial_monitor.lib \
	TIMING_FILE=$(TRIAL_TIMING)/optimistic/model_slow_func.txt \
	  sta -no_init -exit scripts/trial_timing.tcl > $(TRIAL_TIMING)/optimistic/model_slow_func.log 2>&1
	if $(PYTHON) scripts/trial_timing_table.py --limit-ps 10 $(TRIAL_TIMING)/optimistic/model_slow_func.txt \
	  $(TRIAL_TIMING)/model_slow_shift.txt $(TRIAL_TIMING)/model_fast_func.txt $(TRIAL_TIMING)/model_fast_shift.txt \
	  $(foreach corner,slow fast,$(foreach mode,func shift,$(TRIAL_TIMING)/flat_$(corner)_$(mode).txt)) \
	  > $(TRIAL_TIMING)/optimistic/table.txt; then exit 1; fi
	grep "FAIL  slow func setup echo_i\[0\]: .* model optimistic by" $(TRIAL_TIMING)/optimistic/table.txt

# The trial's GDS, with the block's GDS unchanged, the kit's DRC on it (main
# rules), the project's TM2.bR measurement, the chip shapes inside the
# block's outline, the landings on the block's straps against the feed
# points, and the room left in the keep-out.
TRIAL_GDS = $(TRIAL_DIR)/gds/trial_chip.gds
TRIAL_DEF_CHECK = --block-lef $(TRIAL_ABSTRACT) --monitor-lef tests/cases/trial_monitor.lef

.PHONY: trial-gds trial-drc trial-checks trial-pictures test-trial test-trial-layers test-trial-tm2 test-trial-landings \
  test-keepout-room
trial-gds: $(TRIAL_GDS)

$(TRIAL_GDS): $(TRIAL_DIR)/4_route.def $(VIEW_DIR)/mti.gds $(TRIAL_ABSTRACT) tests/cases/trial_monitor.lef scripts/trial_gds.py
	@mkdir -p $(@D)
	$(PYTHON) scripts/trial_gds.py merge --def $< --out $@ --block-gds $(VIEW_DIR)/mti.gds --block-lef $(TRIAL_ABSTRACT)

trial-drc: $(TRIAL_GDS)
	rm -rf $(TRIAL_DIR)/gds/drc
	$(PYTHON) scripts/trial_gds.py drc --gds $< --run-dir $(TRIAL_DIR)/gds/drc --mp 4
	$(PYTHON) scripts/trial_gds.py markers --report $(TRIAL_DIR)/gds/drc/trial_chip_trial_chip_full.lyrdb

trial-checks: $(TRIAL_GDS) $(TRIAL_DIR)/4_route.def $(FINAL_DIR)/mti.gds
	$(PYTHON) scripts/tm2_spacing.py $(TRIAL_GDS)
	openroad -python -exit scripts/trial_layers.py --def $(TRIAL_DIR)/4_route.def $(TRIAL_DEF_CHECK)
	openroad -python -exit scripts/trial_landings.py --def $(TRIAL_DIR)/4_route.def $(TRIAL_DEF_CHECK)
	$(PYTHON_EXE) scripts/keepout_room.py --gds $(FINAL_DIR)/mti.gds --config flow/config.mk

trial-pictures: $(TRIAL_DIR)/4_route.def
	TRIAL_LEFS="$(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef $(TRIAL_ABSTRACT) tests/cases/trial_monitor.lef" \
	DEF_FILE=$< PNG_FILE=$(TRIAL_DIR)/trial.png ZOOM_FILE=$(TRIAL_DIR)/trial_keepout.png \
	ZOOM_BOX="$(shell echo $(TRIAL_KEEPOUT) | awk '{print $$1 + 201.6 - 20, $$2 + 302.4 - 20, $$3 + 201.6 + 20, $$4 + 302.4 + 20}')" \
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/trial_picture.tcl > $(TRIAL_DIR)/picture.log 2>&1 \
	  || { tail -5 $(TRIAL_DIR)/picture.log; exit 1; }

# the layer check must refuse the first route, with TopMetal1 open over the
# block; the TM2.bR measurement a line 3 um beside a strap; the landing count
# a chip grid with one landing left out; the room in the keep-out a supply
# stack larger than the keep-out's free room
test-trial-layers: trial-open-route
	if openroad -python -exit scripts/trial_layers.py --def $(TRIAL_OPEN_DIR)/4_route.def \
	  --block-lef $(TRIAL_OPEN_DIR)/mti_open.lef > $(TRIAL_OPEN_DIR)/layers.log 2>&1; then exit 1; fi
	grep "FAIL  .* chip shapes on Metal1 to TopMetal1 inside the block's outline" $(TRIAL_OPEN_DIR)/layers.log
	grep "TopMetal1 chip wire inside the outline" $(TRIAL_OPEN_DIR)/layers.log

test-trial-tm2: $(TRIAL_GDS)
	$(PYTHON) tests/cases/tm2_beside_strap.py $(TRIAL_GDS) $(TRIAL_DIR)/gds/tm2_beside_strap.gds
	if $(PYTHON) scripts/tm2_spacing.py $(TRIAL_DIR)/gds/tm2_beside_strap.gds > $(TRIAL_DIR)/gds/tm2_beside_strap.log 2>&1; \
	  then exit 1; fi
	grep "FAIL" $(TRIAL_DIR)/gds/tm2_beside_strap.log

test-trial-landings: $(TRIAL_DIR)/4_route.def
	awk '/NEW TopMetal1 .*via/ && !done { done = 1; next } { print }' $< > $(TRIAL_DIR)/one_landing_less.def
	if openroad -python -exit scripts/trial_landings.py --def $(TRIAL_DIR)/one_landing_less.def $(TRIAL_DEF_CHECK) \
	  > $(TRIAL_DIR)/one_landing_less.log 2>&1; then exit 1; fi
	grep "FAIL" $(TRIAL_DIR)/one_landing_less.log

test-keepout-room: $(FINAL_DIR)/mti.gds
	if $(PYTHON_EXE) scripts/keepout_room.py --gds $(FINAL_DIR)/mti.gds --config flow/config.mk --supply "120 120" \
	  > build/keepout_room_large.log 2>&1; then exit 1; fi
	grep "FAIL  the monitor needs 6 signal and 2 supply stacks" build/keepout_room_large.log

# LVS of the trial's GDS against the trial's netlist with the block's netlist
# inside, by the kit's deck; the SRAMs and the monitor stand-in are compared
# at their pins. The block's netlist holds no decap cells, which have
# devices, so they come from the block's DEF, which the views hold for it.
.PHONY: trial-lvs test-trial-lvs
trial-lvs: $(TRIAL_GDS) $(VIEW_DIR)/mti.v $(VIEW_DIR)/mti.def scripts/trial_lvs.py scripts/trial_lvs_netlist.py
	$(PYTHON) scripts/trial_lvs.py --gds $(TRIAL_GDS) --chip $(TRIAL_DIR)/trial_chip.v --block $(VIEW_DIR)/mti.v \
	  --block-def $(VIEW_DIR)/mti.def --monitor-lef tests/cases/trial_monitor.lef --work $(TRIAL_DIR)/lvs

# LVS must refuse the trial's GDS with two block pins shorted at the edge
test-trial-lvs: $(TRIAL_GDS) $(VIEW_DIR)/mti.v $(VIEW_DIR)/mti.def
	$(PYTHON) tests/cases/short_block_pin.py $(TRIAL_GDS) $(TRIAL_DIR)/gds/short_block_pin.gds
	if $(PYTHON) scripts/trial_lvs.py --gds $(TRIAL_DIR)/gds/short_block_pin.gds --chip $(TRIAL_DIR)/trial_chip.v \
	  --block $(VIEW_DIR)/mti.v --block-def $(VIEW_DIR)/mti.def --monitor-lef tests/cases/trial_monitor.lef \
	  --work $(TRIAL_DIR)/lvs_short > $(TRIAL_DIR)/lvs_short.log 2>&1; then exit 1; fi
	grep "LVS FAIL: trial_chip differs from its schematic" $(TRIAL_DIR)/lvs_short.log

# the whole trial, and the refusals of its checks
.PHONY: trial test-trial
trial: trial-views trial-route trial-checks trial-timing trial-drc trial-lvs trial-pictures

test-trial: test-trial-layers test-trial-tm2 test-trial-landings test-keepout-room test-trial-timing test-trial-lvs

# the same comparison by Magic's extraction and Netgen, with the block
# dissolved one level into the chip, as a cross-check outside make trial
.PHONY: trial-lvs-netgen
trial-lvs-netgen: $(TRIAL_GDS) $(VIEW_DIR)/mti.v $(VIEW_DIR)/mti.def scripts/trial_lvs_netgen.py scripts/trial_lvs_netlist.py
	$(PYTHON) scripts/trial_lvs_netgen.py --gds $(TRIAL_GDS) --chip $(TRIAL_DIR)/trial_chip.v --block $(VIEW_DIR)/mti.v \
	  --block-def $(VIEW_DIR)/mti.def --monitor-lef tests/cases/trial_monitor.lef --work $(TRIAL_DIR)/lvs_netgen
