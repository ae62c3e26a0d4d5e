# cycle model, fold check and protocol models; run from model/ or with make -C model
BUILD := ../build/model
export MURPHI_BUILD := $(BUILD)/murphi
CHECK := bash murphi/check_model.sh
LINK := murphi/tmu_link.m
WINDOW := murphi/tmu_window.m
VERSION_ERROR := a tap reads a tile version other than the one at its acceptance
PORT_ERROR := two issuing taps share a port

.PHONY: all rate check-fold model model-link model-window

all: check-fold rate model

rate:
	mkdir -p $(BUILD)
	python3 tmu_model.py | tee $(BUILD)/rate.log

# the obvious fold must fail, so the check is seen to catch an alias
check-fold:
	mkdir -p $(BUILD)
	python3 check_fold.py --rtl ../rtl/tmu_pkg.sv --build $(BUILD)
	! python3 check_fold.py --fold obvious > $(BUILD)/check_fold_obvious.log
	grep -q "tiles (2, 0) and (4, 1)" $(BUILD)/check_fold_obvious.log
	@echo "obvious fold fails as expected, see $(BUILD)/check_fold_obvious.log"

model: model-link model-window

model-link:
	$(CHECK) link $(LINK) pass
	$(CHECK) link_release_by_first_tap $(LINK) "deadlock" RELEASE_BY_FIRST_TAP=true
	$(CHECK) link_fill_bypasses_intake $(LINK) "$(VERSION_ERROR)" FILL_BYPASSES_INTAKE=true
	$(CHECK) link_fill_skips_wait $(LINK) "$(VERSION_ERROR)" FILL_SKIPS_WAIT=true
	$(CHECK) link_next_warp_in_same_beat $(LINK) "a tap arrives for a slot that is not free or open" \
	  NEXT_WARP_IN_SAME_BEAT=true

# liveness multiplies the run time by about five, so it is checked at two entries only
model-window:
	$(CHECK) window2 $(WINDOW) pass WINDOW_TAPS=2
	$(CHECK) window3 $(WINDOW) pass NO_LIVENESS
	$(CHECK) window3_round2_reached $(WINDOW) "an entry issues in round 2" COVER_ROUND2=true NO_LIVENESS
	$(CHECK) window_held_ignores_fill_issue $(WINDOW) "the oldest entry is held and the fill does not issue" \
	  HELD_IGNORES_FILL_ISSUE=true NO_LIVENESS
	$(CHECK) window_fill_waits_for_nothing $(WINDOW) "$(VERSION_ERROR)" FILL_WAITS_FOR_NOTHING=true NO_LIVENESS
	$(CHECK) window_same_beat_not_compared $(WINDOW) "$(PORT_ERROR)" SAME_BEAT_NOT_COMPARED=true NO_LIVENESS
	$(CHECK) window_round2_ignores_round1 $(WINDOW) "$(PORT_ERROR)" ROUND2_IGNORES_ROUND1=true NO_LIVENESS
	$(CHECK) window4_round2_older_picks_only $(WINDOW) "$(PORT_ERROR)" WINDOW_TAPS=4 ROUND2_OLDER_PICKS_ONLY=true \
	  NO_LIVENESS
