# EQUIVALENCE OF SURVIVING MUTANTS
# Each check proves a property of one mutant under the interface rules, from a patch in tests/cases.
# merge_end_flag instead proves the merger equal at its ports to the earlier one, which writes a
# merging entry's end at the hit:
#   make equivalence-merge_end_flag
# With EQUIVALENCE_CASE naming another patch, these must fail:
#   make equivalence-axi_read_valid EQUIVALENCE_CASE=tests/cases/axi_read_beside_write.patch
#   make equivalence-fifo_read_reset EQUIVALENCE_CASE=tests/cases/fifo_write_open_early.patch
#   make equivalence-fifo_read_reset_walk EQUIVALENCE_CASE=tests/cases/fifo_read_pointer_no_step.patch
#   make equivalence-queue_memory_bound EQUIVALENCE_CASE=tests/cases/queue_take_empty_head.patch
#   make equivalence-queue_memory EQUIVALENCE_CASE=tests/cases/queue_idle_write_oldest.patch
#   make equivalence-slot_search_range EQUIVALENCE_CASE=tests/cases/search_range_open_above.patch
#   make equivalence-merge_end_flag EQUIVALENCE_CASE=tests/cases/merge_flag_kept.patch
#   make equivalence-cursor_ring_mark EQUIVALENCE_CASE=tests/cases/pick_marks_next_slot.patch
#   make equivalence-cursor_ring_mark EQUIVALENCE_CASE=tests/cases/queue_empty_descriptor.patch
# make equivalence-cursor_ring_mark-bad runs the last two, and fails unless the check finds a
# counterexample in each. make equivalence-merge_end_flag-bad does the same for merge_flag_kept.
EQUIVALENCE_CHECKS := axi_read_valid fifo_read_reset_walk fifo_read_reset queue_memory_bound queue_memory slot_search_range cursor_ring_mark merge_end_flag
EQUIVALENCE_CASE ?=

.PHONY: equivalence $(EQUIVALENCE_CHECKS:%=equivalence-%) equivalence-cursor_ring_mark-bad equivalence-merge_end_flag-bad
equivalence: $(EQUIVALENCE_CHECKS:%=equivalence-%)

$(EQUIVALENCE_CHECKS:%=equivalence-%): equivalence-%:
	tests/equivalence/equivalence.sh $* $(if $(EQUIVALENCE_CASE),--case $(EQUIVALENCE_CASE))

CURSOR_RING_CASES := pick_marks_next_slot queue_empty_descriptor

equivalence-cursor_ring_mark-bad:
	@mkdir -p build/own_checks
	for case in $(CURSOR_RING_CASES); do \
	  tests/equivalence/equivalence.sh cursor_ring_mark --case tests/cases/$$case.patch | tee build/own_checks/cursor_ring_mark_$$case.log || true; \
	  grep -q "^EQUIVALENCE FAIL: cursor_ring_mark fails for $$case: the property was asserted" build/own_checks/cursor_ring_mark_$$case.log || \
	    { echo "cursor_ring_mark found no counterexample for $$case" >&2; exit 1; }; \
	done

equivalence-merge_end_flag-bad:
	@mkdir -p build/own_checks
	tests/equivalence/equivalence.sh merge_end_flag --case tests/cases/merge_flag_kept.patch | tee build/own_checks/merge_end_flag_merge_flag_kept.log || true
	grep -q "^EQUIVALENCE FAIL: merge_end_flag fails for merge_flag_kept: the property was asserted" build/own_checks/merge_end_flag_merge_flag_kept.log || \
	  { echo "merge_end_flag found no counterexample for merge_flag_kept" >&2; exit 1; }
