#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

usage="usage: scripts/clock_report.sh [--estimate] [--case FILE] [DATABASE]"
design=rct_slice
database=build/$design/final/$design.odb
case_file=""
estimate=0

# options
while [ $# -gt 0 ]; do
  case "$1" in
    --estimate)
      estimate=1
      shift
      ;;
    --case)
      [ $# -ge 2 ] || { echo "$usage" >&2; exit 2; }
      case_file="$2"
      shift 2
      ;;
    -*)
      echo "$usage" >&2
      exit 2
      ;;
    *)
      database="$1"
      shift
      ;;
  esac
done

out_dir=build/clock_report
if [ -n "$case_file" ]; then
  if [ ! -f "$case_file" ]; then
    echo "clock_report: no case file $case_file"
    exit 1
  fi
  out_dir=build/clock_report/$(basename "$case_file" .case)
fi
mkdir -p "$out_dir"
report=$out_dir/clock_report.txt

export DESIGN_CONFIG=flow/$design/setup.tcl
export BLOCK_DIR=flow/$design
export BUILD_DIR=build/$design
export FLOW_SDC=constraints/${design}_func.sdc
threads=${FLOW_THREADS:-4}
export FLOW_THREADS=$threads

# both sessions read one copy, so that a flow run that rewrites the database
# in between cannot give the two corners different trees
if ! cp "$database" "$out_dir/$design.odb"; then
  echo "clock_report: FAIL, cannot read $database"
  exit 1
fi

# sessions
# each corner runs alone, since with both corners loaded the generated
# clocks take their source latency from the wrong corner
declare -A status runtime
for corner in slow fast; do
  mkdir -p "$out_dir/$corner"
  rm -f "$out_dir/$corner/figures.txt"
  echo "clock_report: $corner corner on $database"
  start=$SECONDS
  CLOCK_REPORT_CORNER=$corner CLOCK_REPORT_DB=$out_dir/$design.odb CLOCK_REPORT_OUT=$out_dir/$corner/figures.txt \
    CLOCK_REPORT_CASE=$case_file CLOCK_REPORT_ESTIMATE=$estimate \
    openroad -no_init -no_splash -threads "$threads" -exit scripts/clock_report.tcl > "$out_dir/$corner/openroad.log" 2>&1
  status[$corner]=$?
  runtime[$corner]=$((SECONDS - start))
done

# judgement
judge() {
  local corner="$1" tag="$2"
  local log=$out_dir/$corner/openroad.log
  local error
  error=$(grep -m1 '^\[ERROR' "$log")
  [ -n "$error" ] || error=$(grep -E '^Error|Signal [0-9]+ received' "$log" | tail -1)
  [ -n "$error" ] || error="openroad exited with status ${status[$corner]}"
  touch "$out_dir/$corner/figures.txt"
  awk -v corner="$corner" -v tag="$tag" -v status="${status[$corner]}" -v error="$error" \
    -v required="clk_core:clk_half clk_core:clk_quarter" '
    function number(text) {
      return text ~ /^-?[0-9]+(\.[0-9]+)?([eE][-+]?[0-9]+)?$/
    }
    function row(figure, count, low, mean, high, target, result, detail) {
      printf "%-3s %-28s %7s %7s %7s %7s %6s  %-4s  %s\n", tag, figure, count, low, mean, high, target, result, detail
      if (result == "FAIL") failed++
    }
    function check(value, target) {
      return value <= target ? "pass" : "FAIL"
    }
    function bad(text) {
      unparsed[++unparsed_count] = text
    }
    $1 == "corner" && NF == 2 && $2 == corner { next }
    $1 == "database" && NF == 2 { next }
    $1 == "target" && $2 == "insertion" && NF == 4 && number($4) { clocks[++clock_count] = $3; insertion_target[$3] = $4; next }
    $1 == "target" && $2 == "skew" && NF == 3 && number($3) { skew_target = $3; next }
    $1 == "tree" && ($2 == "built" || $2 == "none") && NF == 4 && number($3) { tree = $2; widest = $3; widest_net = $4; next }
    $1 == "parasitics" && $2 == "extracted" && NF == 2 { parasitics = "extracted from the routing"; next }
    $1 == "parasitics" && $2 == "none" && NF == 2 { parasitics = "none, the clocks stay ideal"; next }
    $1 == "parasitics" && $2 == "estimated" && NF == 4 { parasitics = "placement estimate, " $3 " of " $4 " nets not routed"; estimated = 1; next }
    $1 == "case" && $2 == "late_register" && NF == 6 && number($4) && number($5) {
      case_text = sprintf("%s moved from %.1f to %.1f ps by %d buffers", $3, $4, $5, $6); next
    }
    $1 == "sinks" && NF == 3 && number($3) { sinks[$2] = $3; next }
    $1 == "insertion" && NF == 7 && number($3) && number($4) && number($5) {
      low[$2] = $3; mean[$2] = $4; high[$2] = $5; low_pin[$2] = $6; high_pin[$2] = $7; next
    }
    $1 == "skew" && NF == 5 && number($3) { skew[$2] = $3; next }
    $1 == "pairs" && NF == 3 && $3 == 0 { pairs[$2] = 0; next }
    $1 == "pairs" && NF == 7 && number($3) && number($4) { pairs[$2] = $3; pair_skew[$2] = $4; pair_detail[$2] = $5 " -> " $6 " (" $7 ")"; next }
    $1 == "cross" && NF == 4 && $4 == 0 { key = $2 ":" $3; crossings[++cross_count] = key; cross[key] = 0; next }
    $1 == "cross" && NF == 8 && number($4) && number($5) {
      key = $2 ":" $3; crossings[++cross_count] = key; cross[key] = $4; cross_skew[key] = $5; cross_detail[key] = $6 " -> " $7 " (" $8 ")"; next
    }
    $1 == "ideal" && NF == 2 && number($2) { ideal = $2; next }
    $1 == "unclocked" && NF >= 2 && number($2) { unclocked = $2; first_unclocked = $3; next }
    $1 == "end" && NF == 1 { complete = 1; next }
    { bad($0) }
    END {
      if (status != 0 || !complete) {
        row("session", "", "", "", "", "", "FAIL", error)
        if (tree == "none") row("clock tree", "", "", "", "", "", "FAIL", "no clock tree: " widest " sinks on " widest_net)
        print failed + 0 > "/dev/stderr"
        exit
      }
      for (i = 1; i <= unparsed_count; i++) row("figures file", "", "", "", "", "", "FAIL", "unparsed line: " unparsed[i])
      if (parasitics == "") row("parasitics", "", "", "", "", "", "FAIL", "not stated")
      else row("parasitics", "", "", "", "", "", estimated || tree != "built" ? "note" : "ok", parasitics)
      if (case_text != "") row("case", "", "", "", "", "", "note", case_text)
      if (tree == "built") row("clock tree", "", "", "", "", "", "ok", "at most " widest " sinks on one clock net")
      else if (tree == "none") row("clock tree", "", "", "", "", "", "FAIL", "no clock tree: " widest " sinks on " widest_net)
      else row("clock tree", "", "", "", "", "", "FAIL", "not stated")
      if (tree == "built" && ideal > 0) row("ideal clock", ideal, "", "", "", "", "FAIL", ideal " sinks see an ideal clock")
      if (unclocked == "") row("unclocked sinks", "", "", "", "", "", "FAIL", "not stated")
      else if (unclocked > 0) row("unclocked sinks", unclocked, "", "", "", "", "FAIL", "no clock reaches these sinks, first " first_unclocked)
      if (clock_count == 0) row("targets", "", "", "", "", "", "FAIL", "no insertion targets")
      if (skew_target == "") row("targets", "", "", "", "", "", "FAIL", "no skew target")
      for (i = 1; i <= clock_count; i++) {
        clock = clocks[i]
        target = insertion_target[clock]
        if (!(clock in sinks) || sinks[clock] == 0) {
          row("insertion " clock, 0, "", "", "", target, "FAIL", "no sink reached")
          continue
        }
        if (!(clock in high)) {
          row("insertion " clock, sinks[clock], "", "", "", target, "FAIL", "not measured")
        } else if (high[clock] <= 0) {
          row("insertion " clock, sinks[clock], low[clock], mean[clock], high[clock], target, "FAIL", "zero latency, the clock is not propagated")
        } else {
          row("insertion " clock, sinks[clock], low[clock], mean[clock], high[clock], target, check(high[clock], target), "latest " high_pin[clock])
        }
        if (tree != "built") continue
        if (!(clock in skew)) row("skew " clock, sinks[clock], "", "", "", skew_target, "FAIL", "not measured")
        else row("skew " clock, sinks[clock], "", "", skew[clock], skew_target, check(skew[clock], skew_target), "earliest " low_pin[clock] ", latest " high_pin[clock])
        if (!(clock in pairs)) row("skew " clock " pairs", "", "", "", "", skew_target, "FAIL", "not measured")
        else if (pairs[clock] == 0) row("skew " clock " pairs", 0, "", "", "", skew_target, "FAIL", "no pairs found")
        else row("skew " clock " pairs", pairs[clock], "", "", pair_skew[clock], skew_target, check(pair_skew[clock], skew_target), pair_detail[clock])
      }
      if (tree != "built") {
        row("skew", "", "", "", "", skew_target, "FAIL", "not measured without a clock tree")
        print failed + 0 > "/dev/stderr"
        exit
      }
      split(required, needed, " ")
      for (i in needed) if (!(needed[i] in cross)) row("skew " needed[i], "", "", "", "", skew_target, "FAIL", "not measured")
      for (i = 1; i <= cross_count; i++) {
        key = crossings[i]
        label = "skew " key
        sub(":", " / ", label)
        is_required = index(" " required " ", " " key " ") > 0
        if (cross[key] == 0) row(label, 0, "", "", "", skew_target, is_required ? "FAIL" : "none", is_required ? "no pairs found" : "no data exchanged")
        else row(label, cross[key], "", "", cross_skew[key], skew_target, check(cross_skew[key], skew_target), cross_detail[key])
      }
      print failed + 0 > "/dev/stderr"
    }
  ' "$out_dir/$corner/figures.txt"
}

# report
{
  echo "clock tree of $design, $database"
  [ -z "$case_file" ] || echo "case $case_file"
  echo "latency in ps from the clk_core port, midway between early and late arrival; skew of pairs as capture minus launch"
  echo
  printf "%-3s %-28s %7s %7s %7s %7s %6s  %-4s  %s\n" "" figure count min mean max target "" detail
} > "$report"
failed=0
for corner in slow fast; do
  tag=$([ "$corner" = slow ] && echo SS || echo FF)
  count=$(judge "$corner" "$tag" 2>&1 >> "$report")
  if ! [[ "$count" =~ ^[0-9]+$ ]]; then
    echo "$tag  judgement failed: $count" >> "$report"
    count=1
  fi
  failed=$((failed + count))
done
{
  echo
  echo "sessions: SS ${runtime[slow]} s, FF ${runtime[fast]} s; logs and figures in $out_dir"
  if [ "$failed" -eq 0 ] && grep -q "^parasitics estimated" "$out_dir"/*/figures.txt; then
    echo "clock_report: pass, on placement parasitics only"
  elif [ "$failed" -eq 0 ]; then
    echo "clock_report: pass"
  else
    echo "clock_report: FAIL, $failed figures"
  fi
} >> "$report"
cat "$report"
[ "$failed" -eq 0 ]
