.PHONY: release-1.0 release-1.1 release-1.2 compare-release

# A release's routed layout, rebuilt from the committed files of its commit
# in a tree of its own under build/, so that any clone with history gives
# the same DEF. Release 1.0's is the start of sign-off's frozen check, and
# release 1.2's the base of its metal-only changes.
RELEASE_THREADS = 8
RELEASE_1_0_COMMIT = 122f5ac7ff09ac9707f21ffc4bfa3d7e860fcf6f
RELEASE_1_1_COMMIT = 81a5c35a47d071d7a7c12ef5d109ed7048c02b5b
RELEASE_1_0_DEF = $(BUILD)/release_1.0/$(DESIGN).def
RELEASE_1_1_DEF = $(BUILD)/release_1.1/$(DESIGN).def
RELEASE_1_2_COMMIT = bd592b84527173242dd94de8091ae3268504d397
RELEASE_1_2_DEF = $(BUILD)/release_1.2/$(DESIGN).def

# The tree's own make runs without this make's flags and variables, so the
# release is rebuilt with its own settings and a pinned thread count. It is
# called by name, not as a sub-make, so that a dry run does not start it.
# The commit is fixed, so its id is the only input.
define release_rule
release-$(1): $$(BUILD)/release_$(1)/$$(DESIGN).def

$$(BUILD)/release_$(1)/commit: FORCE
	@mkdir -p $$(@D)
	@if [ "$$$$(cat $$@ 2>/dev/null)" != "$(2)" ]; then echo "$(2)" > $$@; fi

$$(BUILD)/release_$(1)/$$(DESIGN).def: $$(BUILD)/release_$(1)/commit
	@git cat-file -e $(2)^{commit} 2>/dev/null || { \
	  echo "release-$(1): commit $(2) is not in this clone (a shallow clone?); fetch the history first"; exit 1; }
	rm -rf build/release_$(1)
	mkdir -p build/release_$(1)
	git archive $(2) | tar -x -C build/release_$(1)
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C build/release_$(1) final NUM_THREADS=$$(RELEASE_THREADS) \
	  > $$(BUILD)/release_$(1)/build.log 2>&1 || (tail -30 $$(BUILD)/release_$(1)/build.log; exit 1)
	cp build/release_$(1)/build/$$(DESIGN)/final/$$(DESIGN).def $$@
endef

$(eval $(call release_rule,1.0,$(RELEASE_1_0_COMMIT)))
$(eval $(call release_rule,1.1,$(RELEASE_1_1_COMMIT)))
$(eval $(call release_rule,1.2,$(RELEASE_1_2_COMMIT)))

# Figures of the signed-off layout against release 1.0's, as RST tables for
# the release record. Release 1.0's report.json is that of its own sign-off.
RELEASE_1_0_REPORT ?=
compare-release: $(RELEASE_1_0_DEF)
	@test -n "$(RELEASE_1_0_REPORT)" || { echo "compare-release: set RELEASE_1_0_REPORT to release 1.0's sign-off report.json"; exit 1; }
	python3 flow/compare_release.py $(RELEASE_1_0_REPORT) $(BUILD)/signoff/report.json \
	  --before-def $(RELEASE_1_0_DEF) --after-def $(FINAL_DEF)
