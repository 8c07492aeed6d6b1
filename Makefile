all: place

PLATFORM_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2
MACRO_CELLS = RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
LEF_FILES = $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
  $(foreach cell,$(MACRO_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef)
NETLIST ?= build/synth/mti.v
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
  $(addprefix flow/,die_size.tcl floorplan.tcl tracks.tcl fastroute.tcl rows.tcl scan_replace.tcl pdn.tcl)
PLACE_INPUTS = build/floorplan/2_floorplan.odb build/floorplan/2_floorplan.sdc flow/config.mk tools/pnr.mk \
  $(addprefix flow/,fastroute.tcl capture_place.tcl scan_stitch.tcl)
CTS_INPUTS = build/place/3_place.odb build/place/3_place.sdc $(FUNC_SDC) flow/config.mk tools/pnr.mk \
  $(addprefix flow/,clock_plan.tcl cts.tcl)
ROUTE_INPUTS = build/cts/4_cts.odb build/cts/4_cts.sdc flow/config.mk tools/pnr.mk \
  $(addprefix flow/,fastroute.tcl)
FINAL_INPUTS = build/route/5_route.odb build/route/5_route.sdc flow/config.mk tools/pnr.mk

.PHONY: all synth floorplan place cts route final views signoff check-floorplan test-check-floorplan \
  check-gds test-check-gds feed-points decap-capacitance check-lef test-check-lef current-density test-current-density clock-report \
  test-clock-report clock-tree-report test-clock-tree-report recursion-slack picture picture-final clean FORCE

synth: $(NETLIST)

floorplan: build/floorplan/2_floorplan.odb

place: build/place/3_place.odb build/place/mti.def build/place/mti.v

cts: build/cts/4_cts.odb

route: build/route/5_route.odb

final: build/final/mti.def build/final/mti.gds build/final/mti.v

VIEWS = $(addprefix build/views/,mti.gds mti.lef mti_slow.lib mti_fast.lib mti.spef mti.v mti.sdc)
views: $(VIEWS)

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

build/cts/4_cts.sdc: build/cts/4_cts.odb

# global routing, antenna repair, detailed routing and fill cells
build/route/inputs.sha256: $(ROUTE_INPUTS) FORCE
	$(checksum)

build/route/5_route.odb: build/route/inputs.sha256
	mkdir -p $(RESULTS)
	cp build/cts/4_cts.odb build/cts/4_cts.sdc $(RESULTS)/
	$(FLOW) do-5_1_grt
	cp $(RESULTS)/5_1_grt.odb $(REPORTS)/5_global_route.rpt $(LOGS)/5_1_grt.log $(@D)/
	$(FLOW) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(REPORTS)/5_*.rpt $(LOGS)/5_*.log $(@D)/

build/route/5_route.sdc: build/route/5_route.odb

# final report, extraction and the GDS merged with the macros' layouts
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
	cp $(RESULTS)/6_final.gds $@

build/final/mti.def build/final/mti.v build/final/6_final.sdc build/final/6_final.spef: build/final/mti.gds

# hand-off views
SLOW_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(filter %_slow_1p08V_125C.lib,$(MACRO_LIBS))
FAST_LIBS = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter %_fast_1p32V_m55C.lib,$(MACRO_LIBS))

build/views/mti.gds build/views/mti.v: build/views/%: build/final/%
	@mkdir -p $(@D)
	cp $< $@

build/views/mti.spef: build/final/6_final.spef
	@mkdir -p $(@D)
	cp $< $@

build/views/mti.sdc: build/final/6_final.sdc
	@mkdir -p $(@D)
	cp $< $@

# The driving cells name the slow library, which would count into every arc
# of the fast view, so the timing models are written without them.
build/views/model.sdc: build/final/6_final.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

# Each corner's model is written in a session of its own, since with both
# corners loaded the fast view takes the slow corner's clock-to-output.
build/views/mti_slow.lib: build/final/mti.gds build/views/model.sdc flow/views.tcl $(SLOW_LIBS)
	CORNER=slow LIB_FILES="$(SLOW_LIBS)" DB_FILE=build/final/6_final.odb VIEW_SDC=build/views/model.sdc \
	  SPEF_FILE=build/final/6_final.spef VIEW_LIB=build/views/mti_slow.lib \
	  $(OPENROAD_EXE) -exit -no_init flow/views.tcl > build/views/slow.log 2>&1 || { tail -20 build/views/slow.log; exit 1; }

build/views/mti_fast.lib: build/final/mti.gds build/views/model.sdc flow/views.tcl $(FAST_LIBS)
	CORNER=fast LIB_FILES="$(FAST_LIBS)" DB_FILE=build/final/6_final.odb VIEW_SDC=build/views/model.sdc \
	  SPEF_FILE=build/final/6_final.spef VIEW_LIB=$@ \
	  $(OPENROAD_EXE) -exit -no_init flow/views.tcl > build/views/fast.log 2>&1 || { tail -20 build/views/fast.log; exit 1; }

# The router's abstract gives the pins, and the obstructions are drawn
# again: Metal1 to Metal5 covered but for the keep-out and a clearance round
# each signal pin, the shapes of Metal5 in the keep-out as they are, and on
# TopMetal1 only the supply pins.
build/final/abstract.lef: build/final/mti.gds flow/abstract.tcl
	DB_FILE=build/final/6_final.odb ABSTRACT_LEF=$@ $(OPENROAD_EXE) -exit -no_init flow/abstract.tcl \
	  > build/final/abstract.log 2>&1 || { tail -20 build/final/abstract.log; exit 1; }

build/views/mti.lef: build/final/abstract.lef build/final/mti.gds flow/config.mk scripts/abstract_lef.py \
  scripts/check_gds.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/abstract_lef.py --abstract $< --gds build/final/mti.gds --config flow/config.mk --output $@

# keep-out open on Metal1 to Metal4, the outline's cut-out, pin access, pins
# against the netlist and the GDS, and no block metal hidden from the chip
CHECK_LEF = $(PYTHON_EXE) scripts/check_lef.py --gds build/final/mti.gds --netlist build/final/mti.v \
  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef --config flow/config.mk

check-lef: build/views/mti.lef build/final/mti.gds build/final/mti.v
	$(CHECK_LEF) --lef build/views/mti.lef

# the check must refuse the abstract with Metal1 to Metal4 covered over the
# whole die and no cut-out in the outline
test-check-lef: build/views/mti.lef build/final/mti.gds build/final/mti.v
	@mkdir -p build/check_lef
	$(PYTHON) tests/cases/cover_keepout.py build/views/mti.lef build/check_lef/covered.lef
	if $(CHECK_LEF) --lef build/check_lef/covered.lef > build/check_lef/covered.log 2>&1; then exit 1; fi
	grep "FAIL  no Metal1 obstruction or pin in the keep-out" build/check_lef/covered.log
	grep "FAIL  OVERLAP covers the die less the keep-out" build/check_lef/covered.log
	grep "FAIL  Metal2 signal pins clear of obstructions" build/check_lef/covered.log

# feed points of the chip grid assumed in flow/config.mk, on the routed
# straps; sign-off compares the committed copy with this one
build/final/feed.toml: build/final/mti.def scripts/feed_points.py flow/config.mk
	$(PYTHON) scripts/feed_points.py --def build/final/mti.def --config flow/config.mk --out $@

feed-points: build/final/feed.toml
	cp $< signoff/mti.feed.toml

# capacitance of the decap cells at the typical corner, for DECAP_CELLS
decap-capacitance:
	@mkdir -p build/decap
	cp $(PDK_ROOT)/ihp-sg13g2/libs.tech/ngspice/.spiceinit build/decap/
	cd build/decap && PDK=ihp-sg13g2 ngspice -b $(CURDIR)/scripts/decap_capacitance.spice 2>&1 | grep "_ff ="

check-floorplan: build/place/mti.def
	openroad -python -exit scripts/check_floorplan.py --def $< --config flow/config.mk

# the check must refuse a layout with the north row's west macro flipped
test-check-floorplan: build/place/mti.def
	$(PYTHON) tests/cases/rotate_macro.py $< build/place/rotated.def u_sweep2 FS
	if openroad -python -exit scripts/check_floorplan.py --def build/place/rotated.def --config flow/config.mk \
	  > build/place/rotated.log 2>&1; then exit 1; fi
	grep "FAIL  u_sweep2: MX, pins face north" build/place/rotated.log

# no block shape on TopMetal2, and no Metal1 to Metal4 shape in the keep-out
check-gds: build/final/mti.gds build/final/mti.def
	$(PYTHON_EXE) scripts/check_gds.py --gds build/final/mti.gds --def build/final/mti.def --config flow/config.mk

# the check must refuse a GDS with one TopMetal2 shape
test-check-gds: build/final/mti.gds build/final/mti.def
	$(PYTHON_EXE) tests/cases/topmetal2_shape.py build/final/mti.gds build/final/topmetal2.gds
	if $(PYTHON_EXE) scripts/check_gds.py --gds build/final/topmetal2.gds --def build/final/mti.def \
	  --config flow/config.mk > build/final/topmetal2.log 2>&1; then exit 1; fi
	grep "FAIL  no shape on TopMetal2 (1 found" build/final/topmetal2.log

# insertion delay and skew of each clock, the macros' trees and the hold
# cells, at each corner from the extracted parasitics
clock-report: build/final/mti.def build/final/6_final.spef
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(LEF_FILES)" LIB_FILES="$$libs" CORNER=$$corner \
	  DEF_FILE=build/final/mti.def SPEF_FILE=build/final/6_final.spef SDC_FILE=$(FUNC_SDC) \
	  REPORT_FILE=build/final/clock_$$corner.rpt openroad -exit -no_init scripts/clock_report.tcl \
	    > build/final/clock_$$corner.log 2>&1 || { tail -20 build/final/clock_$$corner.log; exit 1; }; \
	  cat build/final/clock_$$corner.rpt; \
	done

# the report must refuse a macro clocked from another tree than its registers
test-clock-report: build/final/mti.def
	$(PYTHON) tests/cases/move_macro_clock.py $< build/final/moved_clock.def u_sweep1 pclk
	if PLATFORM_DIR=$(PLATFORM_DIR) LEF_FILES="$(LEF_FILES)" LIB_FILES="$(SLOW_LIBS)" CORNER=slow \
	  DEF_FILE=build/final/moved_clock.def SDC_FILE=$(FUNC_SDC) REPORT_FILE=build/final/moved_clock.rpt \
	  openroad -exit -no_init scripts/clock_report.tcl > build/final/moved_clock.log 2>&1; then exit 1; fi
	grep "FAIL  u_sweep_store.u_sweep1.u_macro: clock from" build/final/moved_clock.rpt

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
  --macro-lef $(foreach cell,$(MACRO_CELLS),$(PLATFORM_DIR)/lef/$(cell).lef) --def build/final/mti.def

current-density: build/final/mti.def
	$(CURRENT_DENSITY) --ir $(IR_DIR)

# the check must refuse currents twenty times those of the analysis
test-current-density: build/final/mti.def
	mkdir -p build/final/scaled_ir
	for net in VDD VSS; do \
	  $(PYTHON) tests/cases/scale_current.py $(IR_DIR)/$$net.current.csv build/final/scaled_ir/$$net.current.csv 20; \
	done
	if $(CURRENT_DENSITY) --ir build/final/scaled_ir > build/final/scaled_ir.log 2>&1; then exit 1; fi
	grep "FAIL  VDD Metal5" build/final/scaled_ir.log

# slack of the range recursion's loop at each corner
recursion-slack: build/final/mti.def build/final/6_final.spef
	for corner in slow fast; do \
	  if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; else libs="$(FAST_LIBS)"; fi; \
	  LEF_FILES="$(LEF_FILES)" LIB_FILES="$$libs" CORNER=$$corner \
	  DEF_FILE=build/final/mti.def SPEF_FILE=build/final/6_final.spef SDC_FILE=$(FUNC_SDC) \
	  REPORT_FILE=build/final/recursion_$$corner.rpt openroad -exit -no_init scripts/recursion_slack.tcl \
	    > build/final/recursion_$$corner.log 2>&1 || { tail -20 build/final/recursion_$$corner.log; exit 1; }; \
	  head -3 build/final/recursion_$$corner.rpt; \
	done

picture: build/place/mti.png

picture-final: build/final/mti.png

build/final/mti.png: build/final/mti.def
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" DEF_FILE=$< PNG_FILE=$@ \
	  openroad -exit -no_init scripts/layout_picture.tcl

build/place/mti.png: build/place/mti.def
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" DEF_FILE=$< PNG_FILE=$@ \
	  openroad -exit -no_init scripts/layout_picture.tcl

# sign-off, rerun when any of its inputs changes
SIGNOFF_INPUTS = build/final/mti.def build/final/mti.gds build/final/mti.v $(NETLIST) design.json \
  $(wildcard runs/signoff.csv) \
  $(shell find signoff constraints rtl tb tests/cases model doc -type f -not -path '*/__pycache__/*' 2>/dev/null | sort)

build/signoff/inputs.sha256: $(SIGNOFF_INPUTS) build/final/feed.toml FORCE
	$(checksum)

# A failed run drops the checksum, so that the next call runs it again.
build/signoff/mti/report.json: build/signoff/inputs.sha256
	signoff run signoff/mti.toml -j 4 --out build/signoff/mti || { rm -f $<; exit 1; }

# The simulations of the scan chains and of the reset run where the
# Makefile has them. One that is missing fails the sign-off all the same.
SIMULATIONS = scan-sim reset-sim

# the scan simulation flushes the chains of the routed netlist
signoff: export SCAN_NETLIST = build/final/mti.v
signoff:
	@failed=""; \
	$(MAKE) --no-print-directory build/signoff/mti/report.json || failed="$$failed sign-off"; \
	for target in check-floorplan check-gds check-lef current-density clock-report recursion-slack; do \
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

clean:
	rm -rf build/flow build/lib build/floorplan build/place build/cts build/route build/final build/views build/signoff

# the landing test, as CI runs it
.PHONY: ci
ci:
	bash scripts/ci.sh
