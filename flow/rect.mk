# The rectangle derivative of the top level

# Every rule of the derivative runs in a make call of its own with DERIVATIVE=rect, which points the top level's
# names, constraints, flow settings and build folders at the rectangle's. It builds revision 2's patched copies on the
# released partition.
RECT_MAKE := $(MAKE) --no-print-directory DERIVATIVE=rect
RECT_OWN_GOALS := $(filter signoff ci handoff %-rect check-release-1.4 check-release-1.5,$(MAKECMDGOALS))
ifdef DERIVATIVE
ifneq ($(RECT_OWN_GOALS),)
$(error $(RECT_OWN_GOALS) must run without DERIVATIVE, which the rules set themselves where a level needs it)
endif
endif
RECT_TOP := build/sorgue_iqe_rect
RECT_CHECKS := $(RECT_TOP)/own_checks

.PHONY: layout-rect place-rect

# The rectangle to its final database, stream, views and pictures
layout-rect: $(REV2_SOURCE)/applied
	$(MAKE) --no-print-directory views-channel gds-channel
	$(RECT_MAKE) layout-top

# The rectangle to placement, for the trial
place-rect: $(REV2_SOURCE)/applied
	$(MAKE) --no-print-directory views-channel
	$(RECT_MAKE) place-top
