#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "EQUIVALENCE FAIL: $*"
  exit 1
}
trap 'fail "line $LINENO stopped on: $BASH_COMMAND"' ERR

check=${1:-}
[ -n "$check" ] || fail "no check named (checks: axi_read_valid, cursor_ring_mark, fifo_read_reset, fifo_read_reset_walk, merge_end_flag, queue_memory, queue_memory_bound, slot_search_range)"
shift
work=
case_patch=

while [ $# -gt 0 ]; do
  case $1 in
    --case) case_patch=$2; shift 2 ;;
    --work) work=$2; shift 2 ;;
    *) fail "unknown option $1 (options: --case PATCH, --work DIR)" ;;
  esac
done

# CHECKS
# Each check names the module that the mutant changes, the RTL that the harness needs, and the
# patch that makes the mutant. A case patch replaces the mutant, and must be refused.
multiclock=off
parameters=
cut=
memories=
environment=
shared_exposed=
shared_inputs=
more_tops=
exposed=
original_exposed=
prover=pdr
step_frames=
seconds=600
case $check in
  axi_read_valid)
    module=drr_axi_slave
    sources="rtl/drr_axi_slave.sv"
    mutant=tests/cases/mutant_axi_read_valid.patch ;;
  # pdr stays undecided past 600 s on both queue checks, so their harnesses assert invariants
  # that make them inductive, and they are proved by induction with the base case to that depth.
  queue_memory | queue_memory_bound)
    module=drr_request_queue
    sources="rtl/drr_pkg.sv rtl/drr_request_queue.sv rtl/drr_sram_256x32.sv rtl/drr_clock_gate.sv"
    mutant=tests/cases/mutant_queue_memory_select.patch
    exposed="w:g_group*.write_pointer w:g_group*.read_pointer"
    if [ $check = queue_memory_bound ]; then
      exposed="$exposed w:g_group*.in_flight w:g_group*.read_pending w:g_group*.read_buffer w:g_group*.capture_valid w:g_group*.capture_buffer"
      cut="w:g_group*.capture_clk w:g_group*.g_buffer*.head_clk"
      prover="orpos; bmc3 -F 8; ind -F 8"
    fi
    if [ $check = queue_memory ]; then
      shared_exposed=$(for pin in csb0 web0 wmask0 addr0 din0 csb1 addr1; do printf 'w:g_group*.u_memory.u_macro.%s ' $pin; done)
      shared_inputs="w:g_group*.u_memory.u_macro.dout1"
      prover="scorr; orpos; bmc3 -F 8; ind -F 8"
      multiclock=on
    fi ;;
  # cursor_ring_mark runs the original group beside the mutant's, with both searches cut. On
  # its scan property alone, pdr and one induction step over all assertions stayed undecided
  # past 600 s. The harness guards every assertion with the last cycle's, so that each
  # assertion is proved by an induction step of its own, after a bounded check from reset.
  cursor_ring_mark)
    prover="bmc3 -F 8"
    step_frames=2
    module=drr_issue_group
    sources="rtl/drr_pkg.sv rtl/drr_issue_group.sv rtl/drr_slot_search.sv rtl/drr_ring_range.sv"
    mutant=tests/cases/mutant_cursor_ring_step.patch
    parameters="-G WINDOW_ENTRIES=2"
    more_tops="drr_ring_range"
    environment=tests/equivalence/issue_group_environment.sv
    shared_exposed=$(for wire in scan_valid scan_buffer scan_fresh scan_row cursor_ring_now history_first cursor_far scan_end_ring scan_empty search_enable finish read_pick read_buffer fetch_valid fetch_buffer fetch_fresh fetch_entry scan_end_distance scan_start_cursor scan_start_ring search_end_distance search_end_ring read_slot read_distance scan_entry search_entry cursor cursor_ring remaining position phase fetched* dropped outstanding last_buffer search_remaining search_gone read_count read_scan_newest read_search_advance descriptor check_pick check_count check_buffer check_slot_high check_distance queue_return finish_pulse finish_left finish_entry finish_buffer; do printf 'w:%s ' $wire; done)
    shared_inputs="w:in_range w:found_slot"
    memories=map ;;
  # The lemma on the search that cursor_ring_mark cuts, on the copy built with the mutant.
  slot_search_range)
    module=drr_slot_search
    sources="rtl/drr_pkg.sv rtl/drr_issue_group.sv rtl/drr_slot_search.sv rtl/drr_ring_range.sv"
    mutant=tests/cases/mutant_cursor_ring_step.patch ;;
  # merge_end_flag runs the merger beside the one that writes a merging entry's end at the hit,
  # so the variant is the earlier design rather than a mutant. pdr stays undecided past 600 s,
  # so the harness asserts the hidden state equal, which makes the check inductive, and the
  # base case is deep enough for a flag that outlives its cycle to show at table_end.
  merge_end_flag)
    module=drr_window_merger
    sources="rtl/drr_pkg.sv rtl/drr_window_merger.sv"
    mutant=tests/cases/merger_end_written_at_hit.patch
    parameters="-G WINDOW_ENTRIES=3"
    prover="orpos; bmc3 -F 4; ind -F 4"
    shared_exposed="w:g_entry*.done w:page_shift w:top w:below_top"
    original_exposed="w:g_entry*.extend w:g_entry*.extend_compare" ;;
  # fifo_read_reset stays undecided with scorr and pdr past 600 s, so its harness asserts the
  # two FIFOs' registers equal, apart from the variant's read pointer in a reset of both sides,
  # and what the original holds then. These make the assertions inductive for pdr.
  fifo_read_reset | fifo_read_reset_walk)
    module=drr_async_fifo
    sources="rtl/drr_async_fifo.sv rtl/drr_sync.sv rtl/drr_reset_sync.sv rtl/drr_clock_gate.sv"
    mutant=tests/cases/mutant_fifo_read_reset.patch
    parameters="-G WIDTH=1"
    more_tops="drr_reset_sync"
    exposed="w:read_pointer_gray w:g_pointer_sync*u_read_pointer_sync.first_stage w:g_pointer_sync*u_read_pointer_sync.q"
    if [ $check = fifo_read_reset ]; then
      exposed=
      shared_exposed=$(for wire in write_pointer_gray write_open read_pointer_gray read_flush write_live u_write_reset_sync.first_stage read_busy u_read_flush_sync.first_stage 'g_pointer_sync*.first_stage' 'g_pointer_sync*.q' 'g_entry*.storage' 'g_entry*.u_gate.enable' u_read_gate.u_gate.enable; do printf 'w:%s ' "$wire"; done)
    fi
    multiclock=on ;;
  *) fail "unknown check $check" ;;
esac

patch_file=${case_patch:-$mutant}
harness=tests/equivalence/$check.sv
work=${work:-build/own_checks/equivalence_$check${case_patch:+_$(basename $case_patch .patch)}}

# TOOLS AND INPUTS
for tool in yosys sby yosys-abc patch timeout; do
  command -v $tool > /dev/null || fail "$tool is not installed"
done
for file in $sources $harness $environment $patch_file tests/equivalence/formal_cells.sv; do
  [ -s $file ] || fail "$file is missing or empty"
done
rm -rf $work
mkdir -p $work/variant
start=$SECONDS

# VARIANT
# The checked module and every module of a file that the patch changed are renamed, and so are
# their instances in the variant, so that both copies can stand in one design. A case patch may
# also weaken a rule of the harness, which is read from the patched copy.
cp --parents $sources $harness $environment $work/variant
patch --batch --forward -p1 -d $work/variant < $patch_file > $work/patch.log 2>&1 ||
  fail "$patch_file does not apply, see $work/patch.log"
module_file=$(grep -l "^module $module\b" $sources) || fail "no file of $sources holds $module"
variant_files=$module_file
for file in $sources; do
  cmp -s $file $work/variant/$file || variant_files="$variant_files $file"
done
variant_files=$(printf '%s\n' $variant_files | sort -u)
renamed=$(cd $work/variant && sed -n 's/^module \([A-Za-z0-9_]*\).*/\1/p' $variant_files)
rename=$(for name in $renamed; do printf 's/\\<%s\\>/%s_variant/g;' $name $name; done)
variant_sources=
for file in $variant_files; do
  sed "$rename" $work/variant/$file > $work/$(basename $file .sv)_variant.sv
  variant_sources="$variant_sources $work/$(basename $file .sv)_variant.sv"
done
grep -q "^module ${module}_variant\b" $variant_sources || fail "could not rename $module in the variant"

# MODEL
# The RTL is elaborated by read_slang and the harness by Yosys's own reader, which has the
# global clock that the multiclock checks count edges with. Registers that a harness reads
# inside the variant become its ports. Both copies start from zeros. SBY builds the AIGER model
# and checks the first step, and the proof runs in ABC, so that a check can choose its prover.
files="$sources tests/equivalence/formal_cells.sv"
tops=$(for top in $module ${module}_variant $more_tops; do printf -- '--top %s ' $top; done)
{
  echo "[options]"
  echo "mode bmc"
  echo "depth 1"
  echo "multiclock $multiclock"
  echo
  echo "[engines]"
  echo "abc bmc3"
  echo
  echo "[script]"
  echo "read_slang --ignore-assertions $parameters $tops$(for file in $files $variant_sources; do printf '%s ' $(basename $file); done)"
  [ -z "$memories" ] || echo "memory_map $module ${module}_variant"
  [ -z "$exposed" ] || echo "expose $(for wire in $exposed; do printf '%s_variant/%s ' $module $wire; done)"
  [ -z "$original_exposed" ] || echo "expose $(for wire in $original_exposed; do printf '%s/%s ' $module $wire; done)"
  [ -z "$cut" ] || echo "expose -input $(for wire in $cut; do printf '%s_variant/%s ' $module $wire; done)"
  [ -z "$shared_exposed" ] || echo "expose $(for wire in $shared_exposed; do printf '%s/%s %s_variant/%s ' $module $wire $module $wire; done)"
  [ -z "$shared_inputs" ] || echo "expose -input $(for wire in $shared_inputs; do printf '%s/%s %s_variant/%s ' $module $wire $module $wire; done)"
  echo "read_verilog -formal -sv $(for file in $environment $harness; do printf '%s ' $(basename $file); done)"
  echo "prep -top $check"
  echo "zinit -all"
  echo
  echo "[files]"
  for file in $files; do
    echo "$PWD/$file"
  done
  for file in $environment $harness; do
    echo "$PWD/$work/variant/$file"
  done
  for file in $variant_sources; do
    echo "$PWD/$file"
  done
} > $work/$check.sby
timeout 300 sby -f -d $work/proof $work/$check.sby > $work/sby.log 2>&1 || true
status=$(grep -o 'DONE ([A-Z]*' $work/sby.log | tail -1 | cut -d '(' -f 2) || true
case $status in
  PASS) ;;
  FAIL) fail "$check fails for $(basename $patch_file .patch) in its first step, trace in $work/proof/engine_0" ;;
  *) fail "$check: SBY ended ${status:-without a result} while building the model, see $work/sby.log" ;;
esac
model=$work/proof/model/design_aiger.aig
[ -s $model ] || fail "$check: SBY wrote no model, see $work/sby.log"

# PROOF
timeout $seconds yosys-abc -c "read_aiger $model; fold; strash; $prover" > $work/abc.log 2>&1 || true
steps=0
proved_steps=0
if [ -n "$step_frames" ] && grep -q "^No output asserted in $(grep -o 'bmc3 -F [0-9]*' <<< "$prover" | cut -d ' ' -f 3) frames" $work/abc.log; then
  steps=$(yosys-abc -c "read_aiger $model; fold; print_stats" | sed -n 's/.*i\/o = *[0-9]*\/ *\([0-9]*\).*/\1/p')
  [ "${steps:-0}" -gt 0 ] || fail "$check: no assertion found in $model"
  for ((output = 0; output < steps; output++)); do
    printf 'read_aiger %s; fold; cone -O %d; strash; ind -F %d; ' $model $output $step_frames
  done > $work/steps.abc
  timeout $((seconds > SECONDS - start ? seconds - (SECONDS - start) : 1)) yosys-abc -f $work/steps.abc > $work/steps.log 2>&1 || true
  proved_steps=$(grep -c '^Networks are equivalent' $work/steps.log) || true
fi

# RESULT
elapsed="$((SECONDS - start)) s"
if [ -n "$step_frames" ] && [ $steps -gt 0 ] && [ $proved_steps -eq $steps ]; then
  echo "EQUIVALENCE PASS: $check holds for $(basename $patch_file .patch), $steps induction steps of $step_frames frames ($elapsed)"
elif [ -z "$step_frames" ] && { grep -q '^Property proved' $work/abc.log ||
   { grep -q "^No output asserted in $(grep -o 'ind -F [0-9]*' <<< "$prover" | cut -d ' ' -f 3) frames" $work/abc.log &&
     grep -q '^Networks are equivalent' $work/abc.log; }; }; then
  echo "EQUIVALENCE PASS: $check holds for $(basename $patch_file .patch) ($elapsed)"
elif frame=$(grep -o 'was asserted in frame [0-9]*' $work/abc.log); then
  fail "$check fails for $(basename $patch_file .patch): the property $frame ($elapsed), see $work/abc.log"
elif [ -n "$step_frames" ] && [ $steps -gt 0 ]; then
  fail "$check: $proved_steps of $steps induction steps proved, the rest undecided after $elapsed, see $work/steps.log"
else
  fail "$check: the proof is undecided after $elapsed, see $work/abc.log"
fi
