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

FLOORPLAN_INPUTS = $(NETLIST) $(FUNC_SDC) flow/config.mk tools/pnr.mk \
  $(addprefix flow/,die_size.tcl floorplan.tcl tracks.tcl fastroute.tcl rows.tcl scan_replace.tcl pdn.tcl)
PLACE_INPUTS = build/floorplan/2_floorplan.odb build/floorplan/2_floorplan.sdc flow/config.mk tools/pnr.mk \
  $(addprefix flow/,fastroute.tcl capture_place.tcl scan_stitch.tcl)

.PHONY: all synth floorplan place check-floorplan test-check-floorplan picture clean FORCE

synth: $(NETLIST)

floorplan: build/floorplan/2_floorplan.odb

place: build/place/3_place.odb build/place/mti.def build/place/mti.v

# A stage's checksum file is rewritten only when the contents of its inputs
# change, so that a stage reruns on content and never on dates alone.
define checksum
	@mkdir -p $(@D)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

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

check-floorplan: build/place/mti.def
	openroad -python -exit scripts/check_floorplan.py --def $< --config flow/config.mk

# the check must refuse a layout with the north row's west macro flipped
test-check-floorplan: build/place/mti.def
	$(PYTHON) tests/cases/rotate_macro.py $< build/place/rotated.def u_sweep2 FS
	if openroad -python -exit scripts/check_floorplan.py --def build/place/rotated.def --config flow/config.mk \
	  > build/place/rotated.log 2>&1; then exit 1; fi
	grep "FAIL  u_sweep2: MX, pins face north" build/place/rotated.log

picture: build/place/mti.png

build/place/mti.png: build/place/mti.def
	QT_QPA_PLATFORM=offscreen LEF_FILES="$(LEF_FILES)" DEF_FILE=$< PNG_FILE=$@ \
	  openroad -exit -no_init scripts/layout_picture.tcl

clean:
	rm -rf build/flow build/floorplan build/place
