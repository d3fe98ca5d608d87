#!/usr/bin/env bash
# make signoff: the block from a clean checkout to GDS and its views, the
# whole sign-off run and the project's own scripts; the closing line counts the steps
set -u
cd "$(dirname "$0")/.."

threads="${THREADS:-8}"
final=build/rct_slice/final
out=build/signoff/rct_slice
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

finish() {
  for name in "${failures[@]}"; do
    echo "failed step: $name"
  done
  echo "signoff: $passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

# without a routed block and its views every later step would fail, and the
# make targets among them would start the flow again, so the run ends here
step flow make final route-reports THREADS="$threads"
[ "$failed" -eq 0 ] && step views make views THREADS="$threads"
if [ "$failed" -ne 0 ]; then
  echo "the later steps did not run"
  failures+=("not run: signoff scan_shift fourstate decode_window decode_window_bad realign_sweep clock_report clock_report_bad slvt_bad")
  finish
fi

# SIGNOFF_FLAGS adds flags to the sign-off run, such as --record
read -r -a flags <<< "${SIGNOFF_FLAGS:-}"
step signoff signoff run signoff/rct_slice.toml -j "$threads" --out "$out" "${flags[@]}"
step scan_shift bash tests/scan_shift/run.sh "$final/rct_slice.v"
step scan_shift_broken bash tests/scan_shift/run.sh --broken "$final/rct_slice.v"
step scan_shift_swapped bash tests/scan_shift/run.sh --swapped "$final/rct_slice.v"
step fourstate bash tests/fourstate/run.sh
step decode_window bash tests/decode_window/run.sh
step decode_window_bad make check-decode-window-bad check-decode-window-structure-bad THREADS="$threads"
step realign_sweep make realign-sweep
step clock_report bash scripts/clock_report.sh "$final/rct_slice.odb"
step clock_report_bad make check-clock-report-bad THREADS="$threads"
step slvt_bad make check-slvt-bad THREADS="$threads"

finish
