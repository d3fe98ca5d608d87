#!/bin/sh
# Four-state run of the RTL with the RAM model and the kit's cell models.
# Arguments go to vvp, for example +force_x to drive X on the links.
set -u
cd "$(dirname "$0")/../.." || exit 1

fail() {
  echo "$1"
  echo "0 passed, 1 failed"
  exit 1
}

out=build/verif/fourstate
mkdir -p "$out" || fail "cannot make $out"
[ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME is not set"
platform="$FLOW_HOME/platforms/asap7"

files=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
[ -n "$files" ] || fail "no RTL files in design.json"

# iverilog does not read the RTL's SystemVerilog (unpacked array parameters,
# struct assignment patterns), so yosys-slang elaborates it to plain Verilog
# first. The kit cells and the RAM stay black boxes. Note that proc turns each
# if into a multiplexer, which spreads X further than the source would.
yosys -q -l "$out/elaborate.log" -p "
  read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
  read_liberty -lib $platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
  read_verilog -lib sim/fakeram7_256x32.sv
  read_slang --top rct_slice $files
  hierarchy -check -top rct_slice
  proc
  opt_clean
  write_verilog -noattr $out/rct_slice_elaborated.v
" > /dev/null 2>&1 || fail "elaboration failed, see $out/elaborate.log"

# the kit models carry specify paths that iverilog reports as "sorry" and ignores
iverilog -g2012 -s rct_slice_xcheck -o "$out/xcheck.vvp" \
  tests/fourstate/rct_slice_xcheck.sv sim/fakeram7_256x32.sv "$out/rct_slice_elaborated.v" \
  "$platform"/verilog/stdcell/asap7sc7p5t_*.v > "$out/build.log" 2>&1 ||
  fail "$(grep -v 'sorry: ifnone' "$out/build.log")"

# only the start of the skew0 run is read, so $readmemh warns of the rest
vvp -n "$out/xcheck.vvp" "$@" > "$out/run.log" 2>&1
status=$?
grep -v -e "finish called" -e "Too many words in the file" "$out/run.log" |
  grep -v -E '^[0-9]+ passed, [0-9]+ failed$'

summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/run.log" | tail -n 1)
[ $status -eq 0 ] && [ -n "$summary" ] || fail "vvp ended with status $status"
echo "$summary"
case "$summary" in
  *" 0 failed") exit 0 ;;
  *) exit 1 ;;
esac
