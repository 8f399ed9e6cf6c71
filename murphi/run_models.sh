#!/usr/bin/env bash
# Model-check the bank pipeline and marker token models with rumur. Each model
# is turned into a C verifier under build/murphi, compiled and run with a
# 300 s limit. The bank pipeline is also run with a forwarding window of R3
# alone, which must fail with the lost update; its pass counts as a failure.
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/.." && pwd)
out="$root/build/murphi"
time_limit=300
threads=4

# tools
if ! command -v rumur >/dev/null 2>&1 && [ "$(id -u)" = 0 ] \
   && command -v apt-get >/dev/null 2>&1; then
  echo "rumur not found, installing the Debian package"
  apt-get update -qq && apt-get install -y -qq rumur >/dev/null
fi
for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null 2>&1; then
    echo "FAIL: $tool not found (apt-get install rumur gcc coreutils)"
    echo "0 passed, 1 failed"
    exit 1
  fi
done
mkdir -p "$out" || { echo "FAIL: cannot create $out"; exit 1; }

passed=0
failed=0

report() {
  local verdict=$1 name=$2 detail=$3
  printf '%-4s %-24s %s\n' "$verdict" "$name" "$detail"
  if [ "$verdict" = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
}

# check NAME SOURCE VERIFIER_THREADS EXPECTED_ERROR [OLD NEW]...
# An empty EXPECTED_ERROR means the model must pass. Each OLD NEW pair is a
# line edit that must match exactly once in the copy of SOURCE.
check() {
  local name=$1 source=$2 verifier_threads=$3 expected=$4
  shift 4
  local model="$out/$name.m" log="$out/$name.log"

  cp "$source" "$model" || { report FAIL "$name" "cannot copy $source"; return; }
  while [ $# -ge 2 ]; do
    if [ "$(grep -cF -- "$1" "$model")" != 1 ]; then
      report FAIL "$name" "edit '$1' does not match exactly one line"
      return
    fi
    sed -i "s|$1|$2|" "$model"
    shift 2
  done

  if ! rumur --threads "$verifier_threads" --pack-state off --colour off \
       --deadlock-detection stuttering --output "$out/$name.c" "$model" \
       > "$out/$name.rumur.log" 2>&1; then
    report FAIL "$name" "rumur rejected the model, see $out/$name.rumur.log"
    return
  fi
  if ! cc -O2 -mcx16 -pthread -o "$out/$name" "$out/$name.c" \
       > "$out/$name.cc.log" 2>&1; then
    report FAIL "$name" "verifier did not compile, see $out/$name.cc.log"
    return
  fi

  local start end status
  start=$(date +%s)
  timeout "$time_limit" "$out/$name" > "$log" 2>&1
  status=$?
  end=$(date +%s)

  local explored
  explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 \
             | sed -E 's/^[[:space:]]*([0-9]+) states, ([0-9]+) rules fired.*/\1 states, \2 rules/')
  local detail="${explored:-no state count}, $((end - start)) s, log $log"

  if [ "$status" = 124 ]; then
    report FAIL "$name" "time limit of $time_limit s reached, $detail"
  elif [ -z "$expected" ]; then
    if [ "$status" = 0 ] && grep -q 'No error found' "$log" && [ -n "$explored" ]; then
      report PASS "$name" "$detail"
    else
      local reason
      reason=$(grep -m 1 -E 'failed|violated|deadlock|not hit|error' "$log" | sed 's/^[[:space:]]*//')
      report FAIL "$name" "${reason:-exit status $status}, $detail"
    fi
  else
    if [ "$status" != 0 ] && grep -qF "$expected" "$log" && grep -q 'error trace' "$log"; then
      report PASS "$name" "failed as expected ($expected), $detail"
      grep -E '^Rule ' "$log" | sed 's/^/       /'
    elif [ "$status" = 0 ]; then
      report FAIL "$name" "passed but must fail with '$expected', $detail"
    else
      report FAIL "$name" "failed without '$expected' (exit status $status), $detail"
    fi
  fi
}

check bank_pipeline "$here/bank_pipeline.m" "$threads" ""

# One verifier thread keeps the search breadth-first, so the trace is the
# shortest one.
check bank_pipeline_r3_only "$here/bank_pipeline.m" 1 \
  "written word differs from the reference" \
  "FORWARD_FROM_R4 : true;" "FORWARD_FROM_R4 : false;"

check marker_token "$here/marker_token.m" "$threads" ""

echo "$passed passed, $failed failed"
[ "$failed" = 0 ]
