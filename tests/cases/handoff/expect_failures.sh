#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# expect_failures.sh  Hand-off set checks on bad inputs
# ------------------------------------------------------------------------------

set -u
out=$1

pipe=kurtatsch_pipe
set_dir=build/handoff/$pipe
stamps=build/handoff/work/$pipe/stamps
scan_dir=build/scan/final/$pipe
stuck_dir=build/mbist/stuck

for input in "$set_dir/manifest.txt" "$stamps" "$scan_dir/sim/shift.log" "$stuck_dir/sim.log"; do
  if [ ! -r "$input" ]; then
    echo "FAIL  cannot read $input, build both hand-off sets first"
    exit 1
  fi
done
rm -rf "$out"
mkdir -p "$out"

# A case works on its own copy of the partition's set and stamps
copy_set() {
  mkdir -p "$out/$1/work"
  cp -a "$set_dir" "$out/$1/set"
  cp -a "$stamps" "$out/$1/work/stamps"
}

# Arguments: name, text the failure must print, then the command
failed=0
run_case() {
  local name=$1
  local expected=$2
  shift 2

  "$@" > "$out/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] && grep -qF -- "$expected" "$out/$name.log"; then
    echo "PASS  $name: exit $status, as expected"
  else
    echo "FAIL  $name: exit $status, without \"$expected\", see $out/$name.log"
    failed=$((failed + 1))
  fi
  grep -E '^FAIL  |^handoff: .*: |^handoff-check: |No rule' "$out/$name.log" | sed 's/^/      /' | head -4
}

in_set() {
  env HANDOFF_DIR="$out/$1/set" HANDOFF_WORK="$out/$1/work" "${@:2}"
}

# ------------------------------------------------------------------------------
# Partition set
# ------------------------------------------------------------------------------

# One byte of the LEF changed after the manifest was written
copy_set corrupt
printf 'X' | dd of="$out/corrupt/set/$pipe.lef" bs=1 seek=200 conv=notrunc status=none
run_case corrupt_make "FAIL  $pipe.lef  sha256" in_set corrupt make LEVEL=$pipe handoff
run_case corrupt_check "FAIL  $pipe.lef  sha256" in_set corrupt make LEVEL=$pipe handoff-check

# The shift result deleted from the set
copy_set deleted
rm "$out/deleted/set/${pipe}_scan_shift.txt"
run_case deleted_check "FAIL  ${pipe}_scan_shift.txt  missing" in_set deleted make LEVEL=$pipe handoff-check

# The shift log named for the set does not exist
copy_set no_log
rm "$out/no_log/set/${pipe}_scan_shift.txt"
run_case no_log_make "No rule to make target '$out/no_log/shift.log'" \
  in_set no_log env HANDOFF_SHIFT_LOG="$out/no_log/shift.log" make LEVEL=$pipe handoff

# A shift log without its pass line, beside the run's own file list
copy_set no_pass
mkdir -p "$out/no_pass/sim"
grep -v '^SCAN PASS' "$scan_dir/sim/shift.log" > "$out/no_pass/sim/shift.log"
cp "$scan_dir/sim/files.f" "$out/no_pass/sim/"
run_case no_pass_make "no line matching \"^SCAN PASS \"" \
  in_set no_pass env HANDOFF_SHIFT_LOG="$out/no_pass/sim/shift.log" make LEVEL=$pipe handoff

# The shift result dated before its log
copy_set stale
touch -d '2000-01-01' "$out/stale/set/${pipe}_scan_shift.txt"
run_case stale_check "older than its source $scan_dir/sim/shift.log" in_set stale make LEVEL=$pipe handoff-check

# The final stage's input hash changed since the set was built, as when
# the flow has run again
mkdir -p "$out/other_run/flow/$pipe/final"
sed '1s/^./0/' "build/flow/$pipe/final/inputs.sha256" > "$out/other_run/flow/$pipe/final/inputs.sha256"
run_case other_run_check "built from $pipe run" \
  env HANDOFF_FLOW="$out/other_run/flow" make LEVEL=$pipe handoff-check

# A chain file traced from the placed layout
copy_set placed_chains
sed "1s|/final/|/place/|" "$scan_dir/scan_chains.txt" > "$out/placed_chains/scan_chains.txt"
run_case placed_chains_make "does not name traced from build/flow/$pipe/final/$pipe.def" \
  in_set placed_chains env HANDOFF_CHAINS="$out/placed_chains/scan_chains.txt" \
  make LEVEL=$pipe "$out/placed_chains/set/${pipe}_scan_chains.txt"

# ------------------------------------------------------------------------------
# Top set
# ------------------------------------------------------------------------------

# The stuck run's log with the flagged macro cleared
mkdir -p "$out/unflagged/set" "$out/unflagged/work" "$out/unflagged/stuck"
sed 's/^MBIST fail bits: .*/MBIST fail bits: none/' "$stuck_dir/sim.log" > "$out/unflagged/stuck/sim.log"
cp "$stuck_dir/status" "$stuck_dir/files.f" "$out/unflagged/stuck/"
run_case unflagged_make "no line matching \"^MBIST fail bits: pipe" \
  in_set unflagged env HANDOFF_STUCK_LOG="$out/unflagged/stuck/sim.log" \
  make LEVEL=kurtatsch "$out/unflagged/set/kurtatsch_mbist_stuck.txt"

rm -rf "$out"/*/set
if [ $failed -gt 0 ]; then
  echo "handoff cases: FAIL, $failed cases did not fail as expected"
  exit 1
fi
echo "handoff cases: every check failed on its bad input"
