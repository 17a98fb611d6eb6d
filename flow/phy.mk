.PHONY: phy-view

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
