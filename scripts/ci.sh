#!/usr/bin/env bash
# Runs every CI step, even after a failure, and closes with one count line.
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name: $*"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name FAILED in $((SECONDS - start)) s"
  fi
}

# sign-off groups that need only the sources; the verdict must be PARTIAL (or OPEN with pending rows)
function_checks() {
  local out=build/ci/function
  signoff run signoff/palette_pkt.toml --only "$SIGNOFF_FUNCTION" -j "${SIGNOFF_CORES:-8}" --out "$out" || return 1
  grep -Eq '"verdict": *"(PARTIAL|OPEN)"' "$out/report.json"
}

# the same groups on release 1.1, whose sources make writes from the patches of eco/
eco2_function_checks() {
  local out=build/ci/function_eco2
  make eco2-sources || return 1
  signoff run signoff/palette_pkt_eco2.toml --only "$SIGNOFF_FUNCTION" -j "${SIGNOFF_CORES:-8}" --out "$out" || return 1
  grep -Eq '"verdict": *"(PARTIAL|OPEN)"' "$out/report.json"
}

# the same groups on the 150 MHz grade, whose bench is release 1.1's
grade150_function_checks() {
  local out=build/ci/function_grade150
  make eco2-sources || return 1
  signoff run signoff/palette_pkt_150.toml --only "$SIGNOFF_FUNCTION" -j "${SIGNOFF_CORES:-8}" --out "$out" || return 1
  grep -Eq '"verdict": *"(PARTIAL|OPEN)"' "$out/report.json"
}

SIGNOFF_FUNCTION=${SIGNOFF_FUNCTION:-lock,design,bench,coverage,mutants}

step function function_checks
step function_eco2 eco2_function_checks
step function_grade150 grade150_function_checks
step flow make ci-flow
step early make early

echo "CI failures: ${failures[*]:-none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
