# Equivalence proofs of the partition (scripts/proofs.py), for the claim that the datapath gate's enable only saves
# power. proofs must prove that agnel_channel with upat_lock.busy written as a reduction (a control), with
# upat_lock.busy stuck at 1 (sign-off mutant 25 of signoff/agnel_channel.toml, 24 in the draw of release 1.3) and
# with chan_ctrl.datapath_enable stuck at 1 (mutant 23 of signoff/agnel_ed.toml, in u_ch3) gives the same outputs as
# written. On the RTL ahead of release 1.4's fix it failed: the proof of mutant 23 found a counterexample, a receive
# reset that the core side saw for one cycle while the gate is closed, after which DROPS reads zero less the old base
# (Design review, section Sign-off mutants and bench weaknesses). On the RTL of a0cd5ed, with every output bit
# compared in both directions, the control was proved in 296 s and neither mutant was decided (OPEN after 2,154 s
# each), so make proofs fails there and the two arguments stand without proof. proofs-negative passes only when the
# same proof finds a difference in copies whose gates miss an opening (none for a word that will enter, none for a
# clear) and in a copy whose LANE_STATUS bit 0 reads 1 where the original reads 0, which a miter that compares only
# the original's 1s proves equivalent. Both write to $(BUILD)/proofs.
# Include from the Makefile, or run as make -f scripts/proofs.mk proofs.
BUILD ?= build
PROOFS_SECONDS ?= 900

proofs:
	python3 scripts/proofs.py --build $(BUILD)/proofs --seconds $(PROOFS_SECONDS) \
	  upat_busy_rewritten upat_busy_stuck_1 datapath_enable_stuck_1

proofs-negative:
	python3 scripts/proofs.py --build $(BUILD)/proofs/negative --seconds $(PROOFS_SECONDS) --expect differs \
	  datapath_enable_no_word histogram_enable_no_clear status_locked_or

.PHONY: proofs proofs-negative
