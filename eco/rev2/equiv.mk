# Equivalence of revision 2 with revision 1
# Revision 2's RTL against revision 1's with the overlay of its two read changes, which must prove, and against
# revision 1 bare, which must fail in reg_rdata.
.PHONY: equiv-rev2

equiv-rev2:
	scripts/equiv_rev2/run.sh $(EQUIV_REV2_OPTIONS)
