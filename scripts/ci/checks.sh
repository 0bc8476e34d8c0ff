#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# checks.sh  Continuous integration checks with a closing count
# -----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

log_dir=build/ci
mkdir -p "$log_dir"

# Each step is a make target; a failed step does not stop the later ones,
# but a step whose inputs failed fails too. A lane runs its steps in order
# and writes one result line a step to its own file.
run_lane() {
  local results=$1
  shift
  local step start
  for step in "$@"; do
    start=$SECONDS
    echo "--- $step: make --no-print-directory $step"
    if make --no-print-directory "$step" > "$log_dir/$step.log" 2>&1; then
      echo "PASS $step ($((SECONDS - start)) s)"
      echo "PASS $step" >> "$results"
    else
      echo "FAIL $step ($((SECONDS - start)) s), log $log_dir/$step.log"
      tail -n 40 "$log_dir/$step.log"
      echo "FAIL $step" >> "$results"
    fi
  done
}

# The simulation steps share no files with the layout steps, so they run
# beside them as a second lane
start=$SECONDS
results=$log_dir/results.txt
rm -f "$results" "$log_dir/side.out"
run_lane "$results" ${CI_SIDE_STEPS:-} > "$log_dir/side.out" 2>&1 &
side=$!
run_lane "$results" $CI_STEPS
wait $side
cat "$log_dir/side.out"

# Every step must have left its line
expected=$(echo ${CI_SIDE_STEPS:-} $CI_STEPS | wc -w)
passed=$(grep -c '^PASS ' "$results")
failed=$(grep -c '^FAIL ' "$results")
if [ $((passed + failed)) -ne "$expected" ]; then
  echo "ci: $((passed + failed)) results for $expected steps"
  failed=$((failed + 1))
fi

failures=$(grep '^FAIL ' "$results" | cut -d' ' -f2 | tr '\n' ' ')
[ -n "$failures" ] && echo "failed: $failures"
echo "$passed passed, $failed failed, $((SECONDS - start)) s"
[ "$failed" -eq 0 ]
