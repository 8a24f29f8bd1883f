#!/bin/bash
# Usage: judge.sh NAME RTL_BINARY MUTANT_BINARY LOG_FOLDER [PLUSARGS...]
# Runs one test on the RTL and on the mutant. The RTL must pass, and the
# mutant must fail, crash or hang.
name=$1
rtl_binary=$2
mutant_binary=$3
logs=$4
shift 4
limit=300

verdict() {
  local log=$1
  local status=$2
  if [ "$status" -eq 124 ]; then echo "hung"; return; fi
  if grep -q "BENCH FAIL" "$log"; then echo "failed"; return; fi
  if [ "$status" -ne 0 ]; then echo "crashed"; return; fi
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ]; then echo "passed"; return; fi
  echo "ended without a verdict"
}

mkdir -p "$logs"
for binary in "$rtl_binary" "$mutant_binary"; do
  if [ ! -x "$binary" ]; then
    echo "$name: $binary is missing"
    exit 1
  fi
done

timeout $limit "$rtl_binary" "$@" > "$logs/rtl.log" 2>&1
rtl=$(verdict "$logs/rtl.log" $?)
timeout $limit "$mutant_binary" "$@" > "$logs/mutant.log" 2>&1
mutant=$(verdict "$logs/mutant.log" $?)
reason=$(grep -m 1 "BENCH FAIL" "$logs/mutant.log" | cut -c 1-150)

if [ "$rtl" = "passed" ] && [ "$mutant" != "passed" ]; then
  printf "%-12s CAUGHT      RTL passed, mutant %s: %s\n" "$name" "$mutant" "${reason:-see $logs/mutant.log}"
  exit 0
fi
printf "%-12s NOT CAUGHT  RTL %s, mutant %s\n" "$name" "$rtl" "$mutant"
exit 1
