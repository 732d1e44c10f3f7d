# DRAWS AND PICTURES
# Sign-off's sampled checks drawn again with other seeds, and the picture of
# the spare cells.

# SAMPLED DRC
# Sign-off's deck runs on a draw of the die's 21 by 13 windows. Seeds 1 to 4
# draw again, each in its own folder, and the windows are counted against
# all draws.
DRC_SEEDS    = 1 2 3 4
DRC_DRAWS    = $(SIGNOFF_OUT)/$(LEVEL)/drc $(foreach seed,$(DRC_SEEDS),$(SIGNOFF_OUT)/drc_$(LEVEL)_seed$(seed)/drc)

.PHONY: drc-draws drc-windows

drc-draws:
	mkdir -p $(SIGNOFF_OUT)
	for seed in $(DRC_SEEDS); do \
	  signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed -j $(THREADS) --out $(SIGNOFF_OUT)/drc_$(LEVEL)_seed$$seed \
	    > $(SIGNOFF_OUT)/drc_$(LEVEL)_seed$$seed.log 2>&1; \
	  tail -n 1 $(SIGNOFF_OUT)/drc_$(LEVEL)_seed$$seed.log; \
	done

drc-windows:
	die=$$(awk '/^UNITS DISTANCE MICRONS/ {unit = $$4} /^DIEAREA/ {print $$7 / unit, $$8 / unit; exit}' $(FINAL_DEF)); \
	$(PYTHON_EXE) scripts/drc_windows.py $$die 21 13 $(DRC_DRAWS) \
	  | tee $(REPORTS)/drc_windows.txt

# MUTANT DRAWS
# Draws beside sign-off's default one, each in its own folder.
MUTANT_SEEDS = 2 5 9 12 13

.PHONY: mutant-draws

mutant-draws:
	mkdir -p $(SIGNOFF_OUT)
	for seed in $(MUTANT_SEEDS); do \
	  signoff run $(SIGNOFF_CONFIG) --only mutants --seed $$seed -j $(THREADS) --out $(SIGNOFF_OUT)/mutants_$(LEVEL)_seed$$seed \
	    > $(SIGNOFF_OUT)/mutants_$(LEVEL)_seed$$seed.log 2>&1; \
	  grep -E "^(PASS|FAIL|ERROR) +mutants" $(SIGNOFF_OUT)/mutants_$(LEVEL)_seed$$seed.log || tail -n 3 $(SIGNOFF_OUT)/mutants_$(LEVEL)_seed$$seed.log; \
	done

# SPARE PICTURE
# The spare cells (red) over the routed base layout, for the README.
.PHONY: spares-picture
spares-picture: doc/images/$(LEVEL)_spares.png

doc/images/$(LEVEL)_spares.png: $(FINAL_GDS) $(REPORTS)/spares.tsv scripts/spare_boxes.py flow/box_picture.py
	mkdir -p $(@D)
	python3 scripts/spare_boxes.py $(REPORTS)/spares.tsv $(FINAL_DEF) $(REPORTS)/spare_boxes.tsv $(LEF_MACROS)
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/box_picture.py $(FINAL_GDS) $(REPORTS)/spare_boxes.tsv $@

# PIN PICTURE
# The signal pins along each edge. PIN_PICTURE_DEF may name another release's
# final DEF for a comparison.
PIN_PICTURE_DEF ?= $(FINAL_DEF)
PIN_PICTURE     ?= doc/images/$(LEVEL)_pins.png

.PHONY: pin-picture
pin-picture: $(PIN_PICTURE_DEF) flow/pin_picture.py
	mkdir -p $(dir $(PIN_PICTURE))
	QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) flow/pin_picture.py $(PIN_PICTURE_DEF) $(PIN_PICTURE)
