.PHONY: phy-view phy-check phy-check-fault

# Black-box views of the PHY south of the block, generated from the block's
# abstract into the build folder and copied into views/, where sign-off
# compares the two.
PHY_WORK = $(BUILD)/phy
PHY_CORNERS = slow typical fast
PHY_VIEW_FILES = d2d_phy_stub.v d2d_phy.lef $(foreach corner,$(PHY_CORNERS),d2d_phy_$(corner).lib)
PHY_BUILT = $(addprefix $(PHY_WORK)/views/,$(PHY_VIEW_FILES))
PHY_VIEW_INPUTS = $(HANDOFF)/$(DESIGN).lef constraints/common.sdc flow/phy_view.tcl flow/settings.tcl

phy-view: $(PHY_BUILT)
	cp $(PHY_BUILT) views/

$(PHY_WORK)/views/inputs.sha: $(PHY_VIEW_INPUTS) FORCE
	$(call input_hash,$(PHY_VIEW_INPUTS))

$(PHY_WORK)/views/d2d_phy.lef: $(PHY_WORK)/views/inputs.sha
	BLOCK_LEF=$(HANDOFF)/$(DESIGN).lef SDC=constraints/common.sdc OUT_DIR=$(PHY_WORK)/views \
	  $(PNR_RUN) -log $(PHY_WORK)/phy_view.log flow/phy_view.tcl > /dev/null || (tail -20 $(PHY_WORK)/phy_view.log; exit 1)

$(filter-out %.lef,$(PHY_BUILT)): $(PHY_WORK)/views/d2d_phy.lef

# The committed PHY views against the block's timing models, one corner a
# session. The typical corner joins once the block has a typical model.
PHY_CHECK_CORNERS ?= slow fast
PHY_CHECK_ENV = PHY_STUB=views/d2d_phy_stub.v WORK=$(PHY_WORK)/check

phy-check: $(foreach corner,$(PHY_CHECK_CORNERS),$(HANDOFF)/$(DESIGN)_$(corner).lib views/d2d_phy_$(corner).lib)
	@mkdir -p $(PHY_WORK)/check
	@status=0; \
	for corner in $(PHY_CHECK_CORNERS); do \
	  log=$(PHY_WORK)/check/$$corner.log; \
	  $(PHY_CHECK_ENV) CORNER=$$corner BLOCK_LIB=$(HANDOFF)/$(DESIGN)_$$corner.lib PHY_LIB=views/d2d_phy_$$corner.lib \
	    $(PNR_RUN) -log $$log checks/phy_timing.tcl > /dev/null || status=1; \
	  grep -E "^(PASS|FAIL)" $$log; \
	  grep -q "^PASS phy timing at $$corner" $$log || { echo "phy-check: no pass at $$corner, see $$log"; status=1; }; \
	done; \
	exit $$status

# The check must refuse a PHY view whose receive window is narrowed past
# the block's hold margin.
PHY_FAULT = $(PHY_WORK)/fault
PHY_FAULT_CASE = tests/cases/phy_receive_window_narrow.sed

phy-check-fault: $(HANDOFF)/$(DESIGN)_slow.lib views/d2d_phy_slow.lib
	@rm -rf $(PHY_FAULT)
	@mkdir -p $(PHY_FAULT)
	sed -f $(PHY_FAULT_CASE) views/d2d_phy_slow.lib > $(PHY_FAULT)/d2d_phy_slow.lib
	@! cmp -s views/d2d_phy_slow.lib $(PHY_FAULT)/d2d_phy_slow.lib || { echo "phy-check-fault: the case changed nothing"; exit 1; }
	@log=$(PHY_FAULT)/slow.log; expected="$$(sed -n 's/^# expect: //p' $(PHY_FAULT_CASE))"; \
	  PHY_STUB=views/d2d_phy_stub.v WORK=$(PHY_FAULT) CORNER=slow BLOCK_LIB=$(HANDOFF)/$(DESIGN)_slow.lib \
	  PHY_LIB=$(PHY_FAULT)/d2d_phy_slow.lib $(PNR_RUN) -log $$log checks/phy_timing.tcl > /dev/null \
	    && { echo "phy-check-fault: the narrowed window passed"; exit 1; }; \
	  grep -E "^FAIL" $$log; \
	  grep -q "^$$expected" $$log || { echo "phy-check-fault: refused, but not with '$$expected'"; exit 1; }; \
	  echo "phy-check-fault: the narrowed receive window was refused"
