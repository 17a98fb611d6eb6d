.PHONY: release-1.0 compare-release

# Release 1.0's routed layout, the start of sign-off's frozen check. It is
# built from the committed files of the release commit, in a tree of its own
# under build/, so that any clone with history gives the same DEF.
RELEASE_1_0_COMMIT = 122f5ac7ff09ac9707f21ffc4bfa3d7e860fcf6f
RELEASE_1_0_TREE = build/release_1.0
RELEASE_1_0_DEF = $(BUILD)/release_1.0/$(DESIGN).def
RELEASE_1_0_THREADS = 8

release-1.0: $(RELEASE_1_0_DEF)

# the commit is fixed, so its id is the only input
$(BUILD)/release_1.0/commit: FORCE
	@mkdir -p $(@D)
	@if [ "$$(cat $@ 2>/dev/null)" != "$(RELEASE_1_0_COMMIT)" ]; then echo "$(RELEASE_1_0_COMMIT)" > $@; fi

# The tree's own make runs without this make's flags and variables, so the
# release is rebuilt with its own settings and a pinned thread count. It is
# called by name, not as a sub-make, so that a dry run does not start it.
$(RELEASE_1_0_DEF): $(BUILD)/release_1.0/commit
	@git cat-file -e $(RELEASE_1_0_COMMIT)^{commit} 2>/dev/null || { \
	  echo "release-1.0: commit $(RELEASE_1_0_COMMIT) is not in this clone (a shallow clone?); fetch the history first"; exit 1; }
	rm -rf $(RELEASE_1_0_TREE)
	mkdir -p $(RELEASE_1_0_TREE)
	git archive $(RELEASE_1_0_COMMIT) | tar -x -C $(RELEASE_1_0_TREE)
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL make -C $(RELEASE_1_0_TREE) final NUM_THREADS=$(RELEASE_1_0_THREADS) \
	  > $(BUILD)/release_1.0/build.log 2>&1 || (tail -30 $(BUILD)/release_1.0/build.log; exit 1)
	cp $(RELEASE_1_0_TREE)/build/$(DESIGN)/final/$(DESIGN).def $@

# Figures of the signed-off layout against release 1.0's, as RST tables for
# the release record. Release 1.0's report.json is that of its own sign-off.
RELEASE_1_0_REPORT ?=
compare-release: $(RELEASE_1_0_DEF)
	@test -n "$(RELEASE_1_0_REPORT)" || { echo "compare-release: set RELEASE_1_0_REPORT to release 1.0's sign-off report.json"; exit 1; }
	python3 flow/compare_release.py $(RELEASE_1_0_REPORT) $(BUILD)/signoff/report.json \
	  --before-def $(RELEASE_1_0_DEF) --after-def $(BUILD)/final/$(DESIGN).def
