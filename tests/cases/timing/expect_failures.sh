#!/usr/bin/env bash
# ------------------------------------------------------------------------------
# expect_failures.sh  Flat timing on bad inputs of the partition
# ------------------------------------------------------------------------------

set -u
out=$1
netlist=$2
spef=$3

root=$(cd "$(dirname "$0")/../../.." && pwd)
sdc_dir=$root/constraints/kurtatsch_pipe
mkdir -p "$out"

for input in "$netlist" "$spef" "$sdc_dir/func.sdc"; do
  if [ ! -r "$input" ]; then
    echo "FAIL  cannot read $input"
    exit 1
  fi
done

# ------------------------------------------------------------------------------
# Bad inputs
# ------------------------------------------------------------------------------

# A net that the timer loads and that has parasitics in the good file
missing_net=desc_data[0]
net_index=$(awk -v name="$missing_net" '$2 == name { print $1; exit }' "$spef")
awk -v index_name="$net_index" '
  $1 == "*D_NET" && $2 == index_name { skip = 1 }
  !skip                              { print }
  skip && $1 == "*END"               { skip = 0 }
' "$spef" > "$out/short.spef"

# The partition's constraints with the core period cut from 833 to 600 ps
mkdir -p "$out/sdc"
cp "$sdc_dir"/*.sdc "$out/sdc/"
sed -i 's/^set core_period     833$/set core_period     600/' "$out/sdc/func.sdc"
if ! grep -q '^set core_period     600$' "$out/sdc/func.sdc"; then
  echo "FAIL  the core period line of func.sdc has moved, no cut made"
  exit 1
fi

# Top constraints as applied, without a reference register for core_clk
grep -v 'core_clk' "$root/tests/cases/timing/port_references.sdc" > "$out/no_reference.sdc"

# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

# Arguments: name, expected text in the verdict, then settings of the session
run_case() {
  local name=$1
  local expected=$2
  shift 2

  local view=$out/$name
  local session=$view/func/SS
  mkdir -p "$session"

  env FLAT_MODE=func FLAT_CORNER=SS FLAT_OUT="$session" FLAT_TOP=kurtatsch_pipe \
      FLAT_NETLISTS="$netlist" FLAT_SPEF="$spef" FLAT_BLOCK_SPEF= FLAT_BLOCK_INSTANCES= \
      FLAT_SDC="$sdc_dir/func.sdc" FLAT_BLOCK_SDC= FLAT_PATHS=5 FLAT_PORT_SDC= "$@" \
      $FLAT_STA "$root/scripts/timing/flat.tcl" > "$session/session.log" 2>&1
  python3 "$root/scripts/timing/summary.py" "$view" func -- SS > "$view/verdict.txt"
  local status=$?

  # A session that stops early leaves its reason in its log only
  if [ $status -ne 0 ] && grep -q "$expected" "$view/verdict.txt" "$session/session.log"; then
    echo "PASS  $name: failed as expected ($(grep -h -m1 "$expected" "$view/verdict.txt" "$session/session.log" | head -1))"
    return 0
  fi
  echo "FAIL  $name: exit $status, expected '$expected', see $view/verdict.txt"
  return 1
}

failed=0
run_case missing_spef "no figures"        FLAT_SPEF="$out/none.spef"          || failed=$((failed + 1))
run_case missing_net  "without parasitics" FLAT_SPEF="$out/short.spef"        || failed=$((failed + 1))
run_case cut_period   "setup -"           FLAT_SDC="$out/sdc/func.sdc"        || failed=$((failed + 1))
run_case no_reference "no core_clk reference" FLAT_PORT_SDC="$out/no_reference.sdc" || failed=$((failed + 1))

if [ $failed -ne 0 ]; then
  echo "flat timing cases: $failed of 4 were not caught"
  exit 1
fi
echo "flat timing cases: all 4 caught"
