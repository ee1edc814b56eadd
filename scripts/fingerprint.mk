FINGERPRINT = $(BUILD)/fingerprint
FINGERPRINT_LEVELS = agnel_channel agnel_ed
FINGERPRINT_TOOL = $(PYTHON_EXE) scripts/layout_fingerprint.py
# a metal-only change is checked with FINGERPRINT_SELECT='--except $(METAL_ONLY_LAYERS)'. placements count in the
# layers of the placed cell, so the via cells leave with these layers and a moved standard cell still shows
METAL_ONLY_LAYERS = Metal1,Metal2,Metal3,Metal4,Metal5,Via1,Via2,Via3,Via4,instances
FINGERPRINT_SELECT ?=

# each level's final GDS against release 1.4's, shape for shape
fingerprint:
	@mkdir -p $(FINGERPRINT)
	@status=0; for level in $(FINGERPRINT_LEVELS); do \
	  rm -f $(FINGERPRINT)/$$level.fingerprint; \
	  $(FINGERPRINT_TOOL) write $(BUILD)/$$level/results/ihp-sg13g2/$$level/base/6_final.gds $$level \
	    $(FINGERPRINT)/$$level.fingerprint || status=1; \
	  $(FINGERPRINT_TOOL) compare eco/frozen/$$level.fingerprint $(FINGERPRINT)/$$level.fingerprint \
	    $(FINGERPRINT_SELECT) > $(FINGERPRINT)/$$level.compare.txt 2>&1 || status=1; \
	  grep -v '^[AB] ' $(FINGERPRINT)/$$level.compare.txt; done; exit $$status

# the comparison must pass on the same shapes written with another library name, dates, cell and element order and
# first points, fail on one moved and on one added rectangle naming exactly that layer, and refuse a missing,
# unreadable or empty layout and an unknown layer. the layouts are written by tests/cases/fingerprint/
FINGERPRINT_NEGATIVE = $(FINGERPRINT)/negative
FINGERPRINT_CASES = tests/cases/fingerprint
fingerprint_case = $(FINGERPRINT_NEGATIVE)/$(1)
fingerprint_refused = status=0; $(FINGERPRINT_TOOL) $(1) > $(FINGERPRINT_NEGATIVE)/$(2).log 2>&1 || status=$$?; \
  test $$status -eq $(3) || { echo "fingerprint-negative: $(2) gave exit status $$status"; exit 1; }
fingerprint_names = test "$$(grep '^DIFF' $(FINGERPRINT_NEGATIVE)/$(1).log | cut -d: -f1)" = "DIFF $(2)" \
  || { echo "fingerprint-negative: $(1) must name exactly $(2)"; cat $(FINGERPRINT_NEGATIVE)/$(1).log; exit 1; }

fingerprint-negative:
	rm -rf $(FINGERPRINT_NEGATIVE)
	mkdir -p $(FINGERPRINT_NEGATIVE)
	$(PYTHON_EXE) $(FINGERPRINT_CASES)/make_layout.py $(FINGERPRINT_NEGATIVE)/case.gds
	$(PYTHON_EXE) $(FINGERPRINT_CASES)/make_layout.py --shuffled $(FINGERPRINT_NEGATIVE)/shuffled.gds
	$(PYTHON_EXE) $(FINGERPRINT_CASES)/make_layout.py --empty $(FINGERPRINT_NEGATIVE)/empty.gds
	$(PYTHON_EXE) $(FINGERPRINT_CASES)/change_shape.py $(FINGERPRINT_NEGATIVE)/case.gds case_top \
	  $(FINGERPRINT_NEGATIVE)/moved.gds 10/0 --move 100,0
	$(PYTHON_EXE) $(FINGERPRINT_CASES)/change_shape.py $(FINGERPRINT_NEGATIVE)/case.gds case_top \
	  $(FINGERPRINT_NEGATIVE)/added.gds 19/0 --add 5000,5000,5200,5200
	printf 'not a layout\n' > $(FINGERPRINT_NEGATIVE)/unreadable.gds
	for case in case shuffled moved added; do \
	  $(FINGERPRINT_TOOL) write $(FINGERPRINT_NEGATIVE)/$$case.gds case_top $(FINGERPRINT_NEGATIVE)/$$case.fingerprint \
	    || exit 1; done

	$(FINGERPRINT_TOOL) compare $(call fingerprint_case,case.fingerprint) $(call fingerprint_case,shuffled.fingerprint) \
	  > $(FINGERPRINT_NEGATIVE)/shuffled.log
	$(call fingerprint_refused,compare $(call fingerprint_case,case.fingerprint) \
	  $(call fingerprint_case,moved.fingerprint),moved,1)
	$(call fingerprint_names,moved,Metal2.drawing 10/0)
	$(call fingerprint_refused,compare $(call fingerprint_case,case.fingerprint) \
	  $(call fingerprint_case,added.fingerprint),added,1)
	$(call fingerprint_names,added,Via1.drawing 19/0)
	grep -q '^DIFF Via1.drawing 19/0: 2 shapes and 1 placements in A, 3 shapes and 1 placements in B$$' \
	  $(FINGERPRINT_NEGATIVE)/added.log
	$(FINGERPRINT_TOOL) compare $(call fingerprint_case,case.fingerprint) $(call fingerprint_case,moved.fingerprint) \
	  --except Metal2 > $(FINGERPRINT_NEGATIVE)/moved_except.log
	# the metal-only comparison: a moved Metal2 shape passes it, an added Activ shape fails it
	$(FINGERPRINT_TOOL) compare $(call fingerprint_case,case.fingerprint) $(call fingerprint_case,moved.fingerprint) \
	  --except $(METAL_ONLY_LAYERS) > $(FINGERPRINT_NEGATIVE)/moved_metal_only.log
	$(PYTHON_EXE) $(FINGERPRINT_CASES)/change_shape.py $(FINGERPRINT_NEGATIVE)/case.gds case_top \
	  $(FINGERPRINT_NEGATIVE)/base_moved.gds 1/0 --add 5000,5000,5200,5200
	$(FINGERPRINT_TOOL) write $(FINGERPRINT_NEGATIVE)/base_moved.gds case_top $(call fingerprint_case,base_moved.fingerprint)
	$(call fingerprint_refused,compare $(call fingerprint_case,case.fingerprint) \
	  $(call fingerprint_case,base_moved.fingerprint) --except $(METAL_ONLY_LAYERS),base_moved,1)
	$(call fingerprint_names,base_moved,Activ.drawing 1/0)

	$(call fingerprint_refused,write $(call fingerprint_case,missing.gds) case_top $(call fingerprint_case,x),missing,2)
	grep -q '^FAIL fingerprint: no such GDS' $(FINGERPRINT_NEGATIVE)/missing.log
	$(call fingerprint_refused,write $(call fingerprint_case,unreadable.gds) case_top $(call fingerprint_case,x),unreadable,2)
	grep -q '^FAIL fingerprint: cannot read .*unreadable.gds' $(FINGERPRINT_NEGATIVE)/unreadable.log
	$(call fingerprint_refused,write $(call fingerprint_case,empty.gds) case_top $(call fingerprint_case,x),empty,2)
	grep -q '^FAIL fingerprint: no shapes under case_top' $(FINGERPRINT_NEGATIVE)/empty.log
	test ! -e $(call fingerprint_case,x)
	$(call fingerprint_refused,compare $(call fingerprint_case,case.fingerprint) \
	  $(call fingerprint_case,moved.fingerprint) --except Metal9,unknown_layer,2)
	grep -q "^FAIL fingerprint: unknown layer 'Metal9'" $(FINGERPRINT_NEGATIVE)/unknown_layer.log
	@echo "fingerprint-negative: a moved and an added rectangle found on their layers alone, an added Activ shape refused by the metal-only comparison, four bad inputs refused"

.PHONY: fingerprint fingerprint-negative

# a metal-only change: the top's GDS against the one it started from, every layer but the metal ones equal
FINGERPRINT_START ?= $(BUILD)
FINGERPRINT_BUILD ?= $(BUILD)
fingerprint-metal-only:
	@mkdir -p $(FINGERPRINT)/metal_only
	$(FINGERPRINT_TOOL) write $(FINGERPRINT_START)/agnel_ed/results/ihp-sg13g2/agnel_ed/base/6_final.gds agnel_ed \
	  $(FINGERPRINT)/metal_only/start.fingerprint
	$(FINGERPRINT_TOOL) write $(FINGERPRINT_BUILD)/agnel_ed/results/ihp-sg13g2/agnel_ed/base/6_final.gds agnel_ed \
	  $(FINGERPRINT)/metal_only/change.fingerprint
	$(FINGERPRINT_TOOL) compare $(FINGERPRINT)/metal_only/start.fingerprint $(FINGERPRINT)/metal_only/change.fingerprint \
	  --all > $(FINGERPRINT)/metal_only/all.txt 2>&1 || true
	$(FINGERPRINT_TOOL) compare $(FINGERPRINT)/metal_only/start.fingerprint $(FINGERPRINT)/metal_only/change.fingerprint \
	  --except $(METAL_ONLY_LAYERS)

.PHONY: fingerprint-metal-only
