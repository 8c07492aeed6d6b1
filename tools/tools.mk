# synthesis and equivalence, included by the top Makefile

PYTHON ?= python3
DESIGN_JSON ?= design.json

# sources from design.json, or the RTL folder until it exists
ifneq ($(wildcard $(DESIGN_JSON)),)
design_key = $(shell $(PYTHON) -c 'import json, sys; value = json.load(open(sys.argv[1])).get(sys.argv[2]) or ""; print(value if isinstance(value, str) else " ".join(value))' $(DESIGN_JSON) $(1))
SYNTH_TOP := $(call design_key,top)
SYNTH_RTL := $(call design_key,files)
SYNTH_INCLUDE := $(call design_key,inc)
else
SYNTH_TOP := mti
SYNTH_RTL := $(wildcard rtl/*.sv)
SYNTH_INCLUDE :=
endif

# CORDIC_STAGES=N builds another stage count into a folder of its own
CORDIC_STAGES ?=
SYNTH_DIR ?= build/synth$(if $(CORDIC_STAGES),_cordic$(CORDIC_STAGES))
SYNTH_SDC ?= constraints/mti_func.sdc
SYNTH_NETLIST := $(SYNTH_DIR)/$(SYNTH_TOP).v

# the last netlist of the flow, with scan stitched and cells placed
EQCHECK_NETLIST ?= build/place/$(SYNTH_TOP).v
EQCHECK_DIR ?= build/eqcheck
EQCHECK_ARGS = --design $(DESIGN_JSON) $(if $(CORDIC_STAGES),--parameter CORDIC_STAGES=$(CORDIC_STAGES))

.PHONY: synth eqcheck eqcheck-synth eqcheck-netlist tool-versions FORCE

synth: $(SYNTH_NETLIST)

# Synthesis reruns only when the content of an input changes, not its date.
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum tools/synth.tcl $(SYNTH_SDC) $(SYNTH_RTL); \
	   echo "top=$(SYNTH_TOP) include=$(SYNTH_INCLUDE) stages=$(CORDIC_STAGES) synth_constraints=1"; \
	   gatesyn --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -rf $(SYNTH_DIR)/stages $(SYNTH_DIR)/hints
	SYNTH_DIR=$(SYNTH_DIR) SYNTH_TOP=$(SYNTH_TOP) SYNTH_RTL="$(SYNTH_RTL)" SYNTH_INCLUDE="$(SYNTH_INCLUDE)" \
	SYNTH_SDC=$(SYNTH_SDC) CORDIC_STAGES=$(CORDIC_STAGES) SYNTH_CONSTRAINTS=1 \
	gatesyn tools/synth.tcl > $(SYNTH_DIR)/synth.log 2>&1 || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@sed -n -e 's/^Note: \[FLOW-040\] /layout estimate: /p' -e 's/^Note: \[FLOW-046\] the /layout estimate: the /p' \
	  $(SYNTH_DIR)/synth.log | sed 's/; report_estimate.*//' >> $(SYNTH_DIR)/cells.rpt
	@cat $(SYNTH_DIR)/cells.rpt

eqcheck-synth: $(SYNTH_NETLIST)
	$(PYTHON) tools/eqcheck.py $(SYNTH_NETLIST) --hints $(SYNTH_DIR)/hints --work $(SYNTH_DIR)/eqcheck $(EQCHECK_ARGS)

eqcheck: $(EQCHECK_NETLIST) $(SYNTH_NETLIST)
	$(PYTHON) tools/eqcheck.py $(EQCHECK_NETLIST) --hints $(SYNTH_DIR)/hints --work $(EQCHECK_DIR) $(EQCHECK_ARGS)

# a netlist against a golden netlist with no hints, for a netlist that no
# synthesis led to; eqcheck-synth proves the golden equal to the RTL
EQCHECK_GOLDEN ?=

eqcheck-netlist: $(EQCHECK_NETLIST) $(EQCHECK_GOLDEN)
	$(PYTHON) tools/eqcheck.py $(EQCHECK_NETLIST) --golden $(EQCHECK_GOLDEN) --work $(EQCHECK_DIR) $(EQCHECK_ARGS)

tool-versions:
	@for tool in gatesyn laypnr poppy eqcheck; do $$tool --version | head -1; done

# the flow's name for the equivalence step
.PHONY: equivalence
equivalence: eqcheck
