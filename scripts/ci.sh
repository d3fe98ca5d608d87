#!/usr/bin/env bash
# continuous integration steps, each counted; the closing line is read by CI
set -u
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
function_jobs="${FUNCTION_JOBS:-6}"
passed=0
failed=0
failures=()

step() {
  local name="$1"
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

# the function checks run beside the flow, on the cores that it leaves
mkdir -p build/ci
signoff run signoff/rct_slice.toml --only lock,design,bench,coverage,mutants -j "$function_jobs" \
  --out build/ci/function > build/ci/function.log 2>&1 &
function_pid=$!

step fourstate bash tests/fourstate/run.sh
step decode_window bash tests/decode_window/run.sh
step decode_window_bad make check-decode-window-bad check-decode-window-structure-bad
step realign_sweep make realign-sweep
step flow make ci-flow detail_place THREADS="$threads"
step early signoff run signoff/rct_slice.toml --early build/rct_slice/detail_place/rct_slice.odb -j "$threads" --out build/ci/early

wait "$function_pid"
function_status=$?
cat build/ci/function.log
if [ "$function_status" -eq 0 ]; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
  failures+=("function")
fi

for name in "${failures[@]}"; do
  echo "failed step: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
