#!/usr/bin/env bash
# the verdict exits 0 either way, and 1 is kept for a session that cannot run
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$root/build/corner_mix

fail() {
  echo "corner_mix: $*" >&2
  exit 1
}

command -v sta > /dev/null || fail "sta is not on PATH"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
mkdir -p "$out" || fail "cannot create $out"

# sessions
declare -A expected=([corners]=4 [fast]=2 [modes]=4)
for session in corners fast modes; do
  log=$out/$session.log
  SESSION=$session sta -no_init -no_splash -threads 1 -exit "$here/corner_mix.tcl" > "$log" 2>&1 \
    || fail "$session session failed, see $log"
  grep -q '^Error' "$log" && fail "$session session reported an error, see $log"
  count=$(grep -c "^figure $session " "$log")
  [ "$count" -eq "${expected[$session]}" ] \
    || fail "$session session gave $count figure lines, expected ${expected[$session]}, see $log"
done

# table and verdict
cat "$out"/corners.log "$out"/fast.log "$out"/modes.log | grep '^figure ' | awk '
  NF != 12 || $5 != "capture_arrival" || $7 != "source_latency" || $9 != "crpr" || $11 != "slack" {
    print "corner_mix: cannot parse: " $0 > "/dev/stderr"
    bad = 1
    exit 1
  }
  {
    key = $2 " " $3 " " $4
    order[++rows] = key
    capture[key] = $6
    latency[key] = $8
    crpr[key] = $10
    slack[key] = $12
  }
  function same(a, b) {
    return (a - b) < 0.01 && (b - a) < 0.01
  }
  function delays(session, path, corner,    key) {
    key = session " " path " " corner
    if (corner == "slow") {
      return "-"
    }
    if (same(latency[key], latency["fast " path " fast"])) {
      return "FF"
    }
    if (same(latency[key], latency["corners " path " slow"])) {
      return "SS"
    }
    return "neither"
  }
  END {
    if (bad) {
      exit 1
    }
    format = "%-8s %-13s %-6s %9s %9s %8s %8s  %s\n"
    printf format, "session", "path", "corner", "capture", "latency", "crpr", "slack", "delays up to the gate"
    for (row = 1; row <= rows; row++) {
      split(order[row], field, " ")
      key = order[row]
      printf format, field[1], field[2], field[3], capture[key], latency[key], crpr[key], slack[key], \
        delays(field[1], field[2], field[3])
    }
    print "figures in ps, capture and latency are the capture clock arrival at the flop and at the gate output"
    mixed = 0
    for (row = 1; row <= rows; row++) {
      split(order[row], field, " ")
      if (field[1] == "corners" && field[3] == "fast") {
        reference = "fast " field[2] " fast"
        if (!same(capture[order[row]], capture[reference])) {
          mixed = 1
        }
      }
    }
    print (mixed ? "corners mixed" : "corners kept apart")
  }
' || fail "cannot read the figures in $out"
