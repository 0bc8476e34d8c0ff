#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# expect_failures.sh  Layout check on each bad case of one level
# ------------------------------------------------------------------------------

set -u
level=$1
source_def=$2
out=$3

here=$(cd "$(dirname "$0")" && pwd)
check=$here/../../../scripts/check/floorplan.tcl
openroad="openroad -exit -no_init"
mkdir -p "$out"

if [ ! -r "$source_def" ]; then
  echo "FAIL  cannot read $source_def"
  exit 1
fi

count=0
failed=0
for case in "$here/$level"/*.tcl; do
  [ -e "$case" ] || continue
  name=$(basename "$case" .tcl)
  count=$((count + 1))

  if ! CASE_SOURCE=$source_def CASE_SCRIPT=$case CASE_OUT=$out/$name \
       $openroad "$here/make_case.tcl" > "$out/$name.make.log" 2>&1; then
    echo "FAIL  $name: the bad layout was not made, see $out/$name.make.log"
    failed=$((failed + 1))
    continue
  fi

  # The case's own settings come last, so that they win
  env CHECK_DEF="$out/$name.def" $(cat "$out/$name.env") $openroad "$check" > "$out/$name.log" 2>&1
  status=$?

  expected=$(cat "$out/$name.expect")
  missing=""
  for item in $expected; do
    grep -q "^FAIL  $item " "$out/$name.log" || missing="$missing $item"
  done
  if [ $status -eq 0 ] || [ -n "$missing" ]; then
    echo "FAIL  $name: exit $status, did not fail:${missing:- (all failed)}, see $out/$name.log"
    failed=$((failed + 1))
  else
    echo "PASS  $name: $(grep -c '^FAIL' "$out/$name.log") failed, as expected $expected"
    rm -f "$out/$name.def"
  fi
done

if [ $count -eq 0 ]; then
  echo "FAIL  no cases for $level"
  exit 1
fi
echo "cases: $((count - failed)) of $count $level cases failed as expected"
[ $failed -eq 0 ]
