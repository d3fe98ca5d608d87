#!/bin/sh
set -u
cd "$(dirname "$0")/../.." || exit 1

fail() {
  echo "$1"
  echo "scan_shift: not run"
  exit 1
}

usage="usage: tests/scan_shift/run.sh [--broken | --swapped] [--chains RECORD] [NETLIST]"
mode=pass
record=build/rct_slice/scan_restitch/chains.txt
while [ $# -gt 0 ]; do
  case "$1" in
    --broken | --swapped)
      [ "$mode" = pass ] || fail "$usage"
      mode="${1#--}"
      shift
      ;;
    --chains)
      [ $# -ge 2 ] || fail "$usage"
      record="$2"
      shift 2
      ;;
    -*)
      fail "$usage"
      ;;
    *)
      break
      ;;
  esac
done
[ $# -le 1 ] || fail "$usage"
netlist="${1:-build/rct_slice/final/rct_slice.v}"
broken_chain=5
[ -f "$netlist" ] || fail "no netlist $netlist"
[ -f "$record" ] || fail "no chain record $record"
for tool in python3 iverilog vvp timeout; do
  command -v "$tool" > /dev/null 2>&1 || fail "$tool is not on PATH"
done

out="build/scan_shift/$mode"
models="$out/models"
rm -rf "$out"
mkdir -p "$models" || fail "cannot make $models"
stdcell="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
[ -d "$stdcell" ] || fail "no cell models in $stdcell"

# cell models for the three flavours
# The kit models are RVT only; the copies rename the modules for L and SL.
# Flop and latch outputs get 1 ns, so that a flop whose clock comes later
# through the zero-delay tree still takes its neighbour's old value. The
# gates that only feed timing-check conditions are left out, which saves a
# third of the run. The kit's empty.v stands for the tap, filler and decap cells.
for vt in R L SL; do
  for file in "$stdcell"/asap7sc7p5t_*.v "$stdcell"/empty.v; do
    [ -f "$file" ] || fail "no cell model $file"
    sed -e "s/_ASAP7_75t_R\\([ (;]\\)/_ASAP7_75t_${vt}\\1/g" \
        -e 's/^\([[:space:]]*\)buf (\(QN\{0,1\}\), /\1buf #1 (\2, /' "$file" |
      awk '/Additional timing gates/ { skip = 1 } /^[ \t]*specify/ { skip = 0 } !skip' \
        > "$models/${vt}_$(basename "$file")"
    [ -s "$models/${vt}_$(basename "$file")" ] || fail "cannot copy $file"
  done
done
[ "$(grep -c 'buf #1 (' "$models/L_asap7sc7p5t_SEQ_RVT_TT_220101.v")" -gt 0 ] ||
  fail "no flop outputs found to delay in the SEQ models"
cp sim/fakeram7_256x32.sv "$models/fakeram7_256x32.v" || fail "no SRAM model"

trace() {
  echo "tracing $1"
  python3 tests/scan_shift/scan_chains.py trace "$1" --models "$models" --out "$2" > "$2.log" 2>&1
  status=$?
  cat "$2.log"
  [ $status -eq 0 ] || fail "tracing failed"
}

# bad copies: one chain skips a flop, or two chains trade ports
simulated="$netlist"
if [ "$mode" = broken ]; then
  simulated="$out/broken.v"
  trace "$netlist" "$out/unbroken.json"
  python3 tests/cases/scan_bypass.py "$netlist" "$out/unbroken.json" "$simulated" --chain "$broken_chain" ||
    fail "cannot break chain $broken_chain"
  expected_failing="$broken_chain "
elif [ "$mode" = swapped ]; then
  simulated="$out/swapped.v"
  swap=$(python3 tests/cases/scan_swap.py "$netlist" "$record" "$simulated") || fail "$swap"
  echo "$swap"
  expected_failing=$(echo "$swap" | sed -E 's/^swapped chains ([0-9]+) ([0-9]+),.*/\1 \2 /')
fi

# chains as traced in the simulated netlist, against the stitch record
trace "$simulated" "$out/chains.json"
echo "comparing with $record"
cycles=$(python3 tests/scan_shift/scan_chains.py bench "$out/chains.json" --record "$record" \
  --out "$out/expectation.hex" --probes "$out/probes.v" 2> "$out/record.log")
status=$?
cat "$out/record.log"
[ $status -eq 0 ] || fail "$cycles"

# simulation
# iverilog reports the kit's edge-sensitive ifnone paths as "sorry" and ignores them.
echo "compiling $simulated"
iverilog -g2012 -s scan_shift_tb -P "scan_shift_tb.CYCLES=$cycles" -o "$out/shift.vvp" \
  tests/scan_shift/scan_shift_tb.v "$out/probes.v" "$simulated" "$models"/*.v \
  > "$out/build.log" 2>&1
status=$?
grep -v 'sorry: ifnone with an edge-sensitive path' "$out/build.log"
[ $status -eq 0 ] || fail "iverilog ended with status $status"

echo "shifting $cycles cycles"
timeout 1800 vvp -n "$out/shift.vvp" "+expectation=$out/expectation.hex" > "$out/run.log" 2>&1
status=$?
grep -v -e 'finish called' "$out/run.log"
[ $status -eq 0 ] || fail "vvp ended with status $status"

summary=$(grep -E '^scan_shift: [0-9]+ chains passed, [0-9]+ failed, [0-9]+ scan flops on no chain$' "$out/run.log" | tail -n 1)
[ -n "$summary" ] || fail "no summary in $out/run.log"
passed=$(echo "$summary" | sed -E 's/^scan_shift: ([0-9]+) chains passed.*/\1/')
failed=$(echo "$summary" | sed -E 's/.* ([0-9]+) failed.*/\1/')
off_chain=$(echo "$summary" | sed -E 's/.* ([0-9]+) scan flops on no chain$/\1/')
[ $((passed + failed)) -eq 16 ] || fail "$summary: expected 16 chains"

if [ "$mode" = pass ]; then
  [ "$failed" -eq 0 ] && [ "$off_chain" -eq 0 ] && exit 0
  exit 1
fi

# bad copy: the chains it changed fail and no other
failing=$(grep -E '^chain [0-9]+: .*fail$' "$out/run.log" | sed -E 's/^chain ([0-9]+):.*/\1/' | tr '\n' ' ')
if [ "$failing" = "$expected_failing" ] && [ "$failed" -eq $(echo $expected_failing | wc -w) ]; then
  echo "scan_shift: $mode copy failed chains ${expected_failing% }, as it must"
  exit 0
fi
echo "scan_shift: $mode copy, failing chains: ${failing:-none}, expected ${expected_failing% }"
exit 1
