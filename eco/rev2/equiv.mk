# Equivalence of revision 2 with revision 1
# Revision 2's RTL against revision 1's with the overlay of its two read changes, which must prove, and against
# revision 1 bare, which must fail in reg_rdata. The demo runs the overlay proof on two bad copies of revision 2
# under build/equiv_rev2/demo, each of which must fail.
.PHONY: equiv-rev2 equiv-rev2-demo

equiv-rev2:
	scripts/equiv_rev2/run.sh $(EQUIV_REV2_OPTIONS)

equiv-rev2-demo:
	scripts/equiv_rev2/demo.sh
