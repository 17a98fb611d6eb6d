.PHONY: metal-eco-source metal-eco-synth metal-eco metal-eco-stage metal-eco-spare-fault metal-eco-v0-fault metal-eco-bits metal-eco-signoff

# The metal-only ECO of the routed database that this checkout builds
# (release 1.2). The RTL and testbench changes stay patches, applied to
# copies under build/, so that the base database is rebuilt from the
# unchanged files.
METAL_ECO = $(BUILD)/metal_eco
METAL_ECO_SOURCE = $(METAL_ECO)/source
METAL_ECO_BASE = $(ROUTED_DB)
METAL_ECO_START = $(BUILD)/final/$(DESIGN).def
METAL_ECO_REVISION = 1
METAL_ECO_THREADS ?= $(NUM_THREADS)
METAL_ECO_STAGE = $(METAL_ECO)/eco
METAL_ECO_USED = $(METAL_ECO)/spares_used.txt

metal-eco-source: $(METAL_ECO_SOURCE)/design.json
metal-eco-synth: $(METAL_ECO)/synth/$(DESIGN).v
metal-eco-stage: $(METAL_ECO_STAGE)/eco.odb
metal-eco: $(METAL_ECO)/$(DESIGN).gds

# patched copies of the RTL and testbench, and their design description
METAL_ECO_SOURCE_INPUTS = $(RTL) $(wildcard tb/*) design.json eco/rtl.patch eco/bench.patch eco/design.py

$(METAL_ECO_SOURCE)/inputs.sha: $(METAL_ECO_SOURCE_INPUTS) FORCE
	$(call input_hash,$(METAL_ECO_SOURCE_INPUTS))

$(METAL_ECO_SOURCE)/design.json: $(METAL_ECO_SOURCE)/inputs.sha
	rm -rf $(METAL_ECO_SOURCE)/rtl $(METAL_ECO_SOURCE)/tb
	cp -r rtl tb $(METAL_ECO_SOURCE)/
	patch -s -d $(METAL_ECO_SOURCE) -p1 < eco/rtl.patch
	patch -s -d $(METAL_ECO_SOURCE) -p1 < eco/bench.patch
	python3 eco/design.py design.json $(METAL_ECO_SOURCE) $(METAL_ECO_REVISION) > $@

# Synthesis of the patched RTL, in the copy's folder with the flow's
# constraints and script, for sign-off's equivalence check.
METAL_ECO_SYNTH_INPUTS = $(METAL_ECO_SOURCE)/design.json constraints/func.sdc constraints/common.sdc tools/synth.tcl tools/tools.mk

$(METAL_ECO)/synth/inputs.sha: $(METAL_ECO_SYNTH_INPUTS) FORCE
	$(call input_hash,$(METAL_ECO_SYNTH_INPUTS))

$(METAL_ECO)/synth/$(DESIGN).v: $(METAL_ECO)/synth/inputs.sha
	rm -rf $(METAL_ECO_SOURCE)/constraints $(METAL_ECO_SOURCE)/tools
	cp -r constraints tools $(METAL_ECO_SOURCE)/
	cd $(METAL_ECO_SOURCE) && $(SYNTH_RUN) $(abspath $(@D)) > $(abspath $(@D))/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; exit 1)

# the ECO on the base database: reconnected cells, incremental routing of
# the changed nets, extraction and timing
METAL_ECO_INPUTS = $(METAL_ECO_BASE) $(BACKEND_SDC) eco/metal_eco.tcl $(BACKEND_COMMON)

$(METAL_ECO)/inputs.sha: $(METAL_ECO_INPUTS) FORCE
	$(call input_hash,$(METAL_ECO_INPUTS))

$(METAL_ECO)/metal_eco.odb: $(METAL_ECO)/inputs.sha
	$(PNR_ENV) RESULTS_DIR=$(METAL_ECO) INPUT_DB=$(METAL_ECO_BASE) THREADS=$(METAL_ECO_THREADS) \
	  $(PNR_RUN) -log $(METAL_ECO)/metal_eco.log eco/metal_eco.tcl > /dev/null || (tail -30 $(METAL_ECO)/metal_eco.log; exit 1)

$(METAL_ECO)/metal_eco.def: $(METAL_ECO)/metal_eco.odb
$(METAL_ECO_USED): $(METAL_ECO)/metal_eco.odb

# The flow's ECO stage on the ECO's database, as on the base one: the V0
# query and its repair, extraction and timing. The spare check there takes
# the spares that eco/metal_eco.tcl listed as connected.
METAL_ECO_STAGE_INPUTS = $(METAL_ECO)/metal_eco.odb $(METAL_ECO_USED) $(BACKEND_SDC) $(CELL_V0) flow/eco.tcl $(BACKEND_COMMON)

$(METAL_ECO_STAGE)/inputs.sha: $(METAL_ECO_STAGE_INPUTS) FORCE
	$(call input_hash,$(METAL_ECO_STAGE_INPUTS))

$(METAL_ECO_STAGE)/eco.odb: $(METAL_ECO_STAGE)/inputs.sha
	$(PNR_ENV) RESULTS_DIR=$(METAL_ECO_STAGE) INPUT_DB=$(METAL_ECO)/metal_eco.odb SPARES_USED=$(METAL_ECO_USED) \
	  $(PNR_RUN) -log $(METAL_ECO_STAGE)/eco.log flow/eco.tcl > /dev/null || (tail -30 $(METAL_ECO_STAGE)/eco.log; exit 1)

$(METAL_ECO_STAGE)/eco.def: $(METAL_ECO_STAGE)/eco.odb

# The ECO stage's spare check on the ECO's database must refuse it without
# the list, and refuse a list and a layout that the cases have broken, each
# for every fault that the case expects.
METAL_ECO_FAULT = $(BUILD)/metal_eco_spare_fault
METAL_ECO_FAULT_RUN = $(PNR_ENV) INPUT_DB=$(METAL_ECO)/metal_eco.odb
METAL_ECO_NO_LIST = spare_50_inv_x1/A is not on spare_50_tie_low

metal-eco-spare-fault: $(METAL_ECO)/metal_eco.odb $(METAL_ECO_USED) $(CELL_V0)
	@mkdir -p $(METAL_ECO_FAULT)/no_list
	@$(METAL_ECO_FAULT_RUN) RESULTS_DIR=$(METAL_ECO_FAULT)/no_list SPARES_USED= \
	  $(PNR_RUN) -log $(METAL_ECO_FAULT)/no_list.log flow/eco.tcl > /dev/null \
	  && { echo "metal-eco-spare-fault: the stage took the used spares without a list"; exit 1; }; \
	grep -qF -- "$(METAL_ECO_NO_LIST)" $(METAL_ECO_FAULT)/no_list.log \
	  || { echo "metal-eco-spare-fault: stopped without a list, but not on \"$(METAL_ECO_NO_LIST)\""; exit 1; }; \
	echo "metal-eco-spare-fault: no list refused"
	@for fault in spare_used_list.sed spare_used_unparsed.sed spare_used_broken.tcl; do \
	  name=$${fault%.*}; list=$(METAL_ECO_USED); edit=; mkdir -p $(METAL_ECO_FAULT)/$$name; \
	  case $$fault in \
	    *.sed) list=$(METAL_ECO_FAULT)/$$name.txt; sed -f tests/cases/$$fault $(METAL_ECO_USED) > $$list;; \
	    *.tcl) edit=tests/cases/$$fault;; \
	  esac; \
	  $(METAL_ECO_FAULT_RUN) RESULTS_DIR=$(METAL_ECO_FAULT)/$$name SPARES_USED=$$list EDIT=$$edit \
	    $(PNR_RUN) -log $(METAL_ECO_FAULT)/$$name.log flow/eco.tcl > /dev/null \
	    && { echo "metal-eco-spare-fault: $$name passed the stage"; exit 1; }; \
	  sed -n 's/^# expect: //p' tests/cases/$$fault > $(METAL_ECO_FAULT)/$$name.expect; \
	  while IFS= read -r line; do \
	    grep -qF -- "$$line" $(METAL_ECO_FAULT)/$$name.log \
	      || { echo "metal-eco-spare-fault: $$name stopped, but without \"$$line\""; exit 1; }; \
	  done < $(METAL_ECO_FAULT)/$$name.expect || exit 1; \
	  echo "metal-eco-spare-fault: $$name refused for each of its $$(wc -l < $(METAL_ECO_FAULT)/$$name.expect) faults"; \
	done

# the ECO stage's V0 case on the ECO's database, as on the base one
metal-eco-v0-fault: $(METAL_ECO)/metal_eco.odb $(METAL_ECO_USED)
	@$(MAKE) --no-print-directory eco-fault ECO_FAULT_DB=$(METAL_ECO)/metal_eco.odb ECO_FAULT_SPARES=$(METAL_ECO_USED) \
	  ECO_FAULT_DIR=$(METAL_ECO_FAULT)/v0

# final DEF and GDS, as the flow's final stage writes them
$(METAL_ECO)/$(DESIGN).gds: $(METAL_ECO_STAGE)/eco.def flow/gds.py
	cp $(METAL_ECO_STAGE)/eco.def $(METAL_ECO)/$(DESIGN).def
	$(PYTHON_EXE) flow/gds.py $(METAL_ECO)/$(DESIGN).def $@ > $(METAL_ECO)/gds.log 2>&1 || (tail -20 $(METAL_ECO)/gds.log; exit 1)

$(METAL_ECO)/$(DESIGN).def: $(METAL_ECO)/$(DESIGN).gds

# the revision pairs of the ECO's layout, with bit 0 now on its tie-high cell
metal-eco-bits: $(METAL_ECO)/$(DESIGN).def
	DEF=$< SETTINGS=flow/settings.tcl openroad -no_splash -exit checks/metal_bits.tcl > $(METAL_ECO)/metal_bits.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL)" $(METAL_ECO)/metal_bits.log; test $$status -eq 0
	@grep -q "^PASS metal bit 0 net: level 1" $(METAL_ECO)/metal_bits.log || { echo "metal-eco-bits: bit 0 is not at level 1"; exit 1; }

# sign-off of the ECO against its base: frozen base layers, the patched RTL's
# netlist, the patched bench on both netlists, timing, DRC and LVS
metal-eco-signoff: $(METAL_ECO)/$(DESIGN).gds $(METAL_ECO)/synth/$(DESIGN).v $(METAL_ECO_START)
	signoff run signoff/$(DESIGN)_eco.toml --only frozen,equiv,gatesim,slack,drc,lvs --out build/so_metal_eco \
	  -j $(SIGNOFF_JOBS) > $(BUILD)/metal_eco_signoff.log 2>&1; \
	  status=$$?; grep -E "^(PASS|FAIL|OPEN|ERROR) " $(BUILD)/metal_eco_signoff.log; tail -1 $(BUILD)/metal_eco_signoff.log; exit $$status
