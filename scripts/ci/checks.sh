#!/usr/bin/env bash
# -----------------------------------------------------------------------------
# checks.sh  Continuous integration checks with a closing count
# -----------------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=""

# Each step is a make target; a failed step does not stop the later ones,
# but a step whose inputs failed fails too.
run_step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "--- $name: $*"
  if "$@" > "$log_dir/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s), log $log_dir/$name.log"
    tail -n 40 "$log_dir/$name.log"
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

for step in $CI_STEPS; do
  run_step "$step" make --no-print-directory "$step"
done

[ -n "$failures" ] && echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
