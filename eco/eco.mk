.PHONY: release-1.2.1 metal-eco metal-eco-stage metal-eco-spare-fault metal-eco-v0-fault metal-eco-wire-fault metal-eco-masks metal-eco-picture

# Release 1.2.1 is a metal-only ECO of release 1.2's routed database, which
# make release-1.2 rebuilds from that release's commit. Every stage of the
# base (synthesis constraints, placement, scan chains, routed database) is
# read from that tree.
RELEASE_1_2_TREE = build/release_1.2/$(BUILD)
RELEASE_1_2_DB = $(RELEASE_1_2_TREE)/eco/eco.odb
RELEASE_1_2_SDC = $(RELEASE_1_2_TREE)/synth/$(DESIGN).sdc
RELEASE_1_2_GDS = $(RELEASE_1_2_TREE)/final/$(DESIGN).gds
RELEASE_1_2_PLACED = $(RELEASE_1_2_TREE)/place/place.def
RELEASE_1_2_CHAINS = $(RELEASE_1_2_TREE)/stitch/chains.txt
$(RELEASE_1_2_DB) $(RELEASE_1_2_SDC) $(RELEASE_1_2_GDS) $(RELEASE_1_2_PLACED) $(RELEASE_1_2_CHAINS): $(RELEASE_1_2_DEF)

METAL_ECO_THREADS ?= $(NUM_THREADS)
METAL_ECO_STAGE = $(METAL_ECO)/eco
METAL_ECO_USED = $(METAL_ECO)/spares_used.txt
METAL_ECO_ENV = NETLIST= SDC=$(RELEASE_1_2_SDC) NET_LAYERS_HOOK=$(NET_LAYERS_HOOK)

release-1.2.1: $(METAL_ECO)/$(DESIGN).gds
metal-eco: $(METAL_ECO)/metal_eco.odb
metal-eco-stage: $(METAL_ECO_STAGE)/eco.odb

# The base is named by its final DEF, which stands for the whole tree: the
# release rule rebuilds them together from a fixed commit.
METAL_ECO_INPUTS = $(RELEASE_1_2_DEF) eco/metal_eco.tcl $(NET_LAYERS_HOOK) $(BACKEND_COMMON)

$(METAL_ECO)/inputs.sha: $(METAL_ECO_INPUTS) FORCE
	$(call input_hash,$(METAL_ECO_INPUTS))

$(METAL_ECO)/metal_eco.odb: $(METAL_ECO)/inputs.sha
	$(METAL_ECO_ENV) RESULTS_DIR=$(METAL_ECO) INPUT_DB=$(RELEASE_1_2_DB) THREADS=$(METAL_ECO_THREADS) \
	  $(PNR_RUN) -log $(METAL_ECO)/metal_eco.log eco/metal_eco.tcl > /dev/null || (tail -30 $(METAL_ECO)/metal_eco.log; exit 1)

$(METAL_ECO)/metal_eco.def: $(METAL_ECO)/metal_eco.odb
$(METAL_ECO_USED): $(METAL_ECO)/metal_eco.odb

# The flow's ECO stage on the ECO's database, as on the base one: the V0
# query and its repair, extraction and timing. The spare check there takes
# the spares that eco/metal_eco.tcl listed as connected.
METAL_ECO_STAGE_INPUTS = $(METAL_ECO)/metal_eco.odb $(METAL_ECO_USED) $(CELL_V0) flow/eco.tcl $(BACKEND_COMMON)

$(METAL_ECO_STAGE)/inputs.sha: $(METAL_ECO_STAGE_INPUTS) FORCE
	$(call input_hash,$(METAL_ECO_STAGE_INPUTS))

$(METAL_ECO_STAGE)/eco.odb: $(METAL_ECO_STAGE)/inputs.sha
	$(METAL_ECO_ENV) RESULTS_DIR=$(METAL_ECO_STAGE) INPUT_DB=$(METAL_ECO)/metal_eco.odb SPARES_USED=$(METAL_ECO_USED) \
	  $(PNR_RUN) -log $(METAL_ECO_STAGE)/eco.log flow/eco.tcl > /dev/null || (tail -30 $(METAL_ECO_STAGE)/eco.log; exit 1)

$(METAL_ECO_STAGE)/eco.def: $(METAL_ECO_STAGE)/eco.odb

# final DEF and GDS, as the flow's final stage writes them
$(METAL_ECO)/$(DESIGN).gds: $(METAL_ECO_STAGE)/eco.def flow/gds.py
	cp $(METAL_ECO_STAGE)/eco.def $(METAL_ECO)/$(DESIGN).def
	$(PYTHON_EXE) flow/gds.py $(METAL_ECO)/$(DESIGN).def $@ > $(METAL_ECO)/gds.log 2>&1 || (tail -20 $(METAL_ECO)/gds.log; exit 1)
	@sha256sum $(METAL_ECO)/$(DESIGN).def

$(METAL_ECO)/$(DESIGN).def: $(METAL_ECO)/$(DESIGN).gds

# Layers whose shapes differ between the GDS of release 1.2 and 1.2.1: the
# masks that the ECO makes again.
metal-eco-masks: $(METAL_ECO)/$(DESIGN).gds $(RELEASE_1_2_GDS)
	$(PYTHON_EXE) flow/mask_diff.py $(RELEASE_1_2_GDS) $(METAL_ECO)/$(DESIGN).gds | tee $(METAL_ECO)/masks.txt

# the nets that the ECO routed, over the cells around islands 35 and 40
METAL_ECO_PICTURE_AREA = 62 72 82 106

metal-eco-picture: $(METAL_ECO)/$(DESIGN).def flow/eco_picture.tcl flow/settings.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< AREA="$(METAL_ECO_PICTURE_AREA)" IMAGE=$(METAL_ECO)/picture-full.png \
	  NETS="$$(awk '/^nets whose/ {list = 1; next} list && NF == 0 {exit} list {print $$1}' $(METAL_ECO)/wires.txt)" \
	  openroad -no_splash -gui flow/eco_picture.tcl > $(METAL_ECO)/picture.log 2>&1 || (tail -20 $(METAL_ECO)/picture.log; exit 1)
	convert $(METAL_ECO)/picture-full.png -resize 700x -colors 64 PNG8:$(METAL_ECO)/picture.png

# The ECO stage's spare check on the ECO's database must refuse it without
# the list, and refuse a list and a layout that the cases have broken, each
# for every fault that the case expects.
METAL_ECO_FAULT = $(BUILD)/metal_eco_spare_fault
METAL_ECO_FAULT_RUN = $(METAL_ECO_ENV) INPUT_DB=$(METAL_ECO)/metal_eco.odb
METAL_ECO_NO_LIST = spare_40_inv_x1/A is not on spare_40_tie_low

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
	  ECO_FAULT_DIR=$(METAL_ECO_FAULT)/v0 SDC=$(RELEASE_1_2_SDC)

# The ECO's wire check must stop it when a net that it did not touch is
# routed again, and when a net that only gained a pin loses its wire.
METAL_ECO_WIRE_FAULTS = metal_eco_untouched_rerouted metal_eco_branch_rerouted

metal-eco-wire-fault: $(RELEASE_1_2_DEF)
	@for fault in $(METAL_ECO_WIRE_FAULTS); do \
	  folder=$(BUILD)/metal_eco_wire_fault/$$fault; mkdir -p $$folder; \
	  $(METAL_ECO_ENV) RESULTS_DIR=$$folder INPUT_DB=$(RELEASE_1_2_DB) THREADS=$(METAL_ECO_THREADS) EDIT=tests/cases/$$fault.tcl \
	    $(PNR_RUN) -log $$folder/metal_eco.log eco/metal_eco.tcl > /dev/null \
	    && { echo "metal-eco-wire-fault: $$fault passed the ECO"; exit 1; }; \
	  expected=$$(sed -n 's/^# expect: //p' tests/cases/$$fault.tcl); \
	  grep -qF -- "$$expected" $$folder/metal_eco.log \
	    || { echo "metal-eco-wire-fault: $$fault stopped, but without \"$$expected\""; tail -3 $$folder/metal_eco.log; exit 1; }; \
	  echo "metal-eco-wire-fault: $$fault refused ($$expected)"; \
	done
