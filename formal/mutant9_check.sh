#!/usr/bin/env bash
set -u
out=$1
yosys=${YOSYS:-yosys}
abc=${YOSYS_ABC:-yosys-abc}
mkdir -p "$out"
start=$(date +%s)

# MODEL
if ! OUT=$out $yosys -q -l "$out/model.log" -c formal/mutant9_equiv.tcl > /dev/null 2>&1; then
  echo "FAIL  model not built, see $out/model.log"
  exit 1
fi
matched=$(grep -o '[0-9]* objects' "$out/signals.txt" | cut -d' ' -f1)

# SHORT TRACES
# Bounded search on the model as written, so that a trace replays on it and names the signal.
$abc -c "read_aiger $out/model.aig; orpos; strash; bmc3 -F 8 -T 100; write_cex -a $out/trace.aiw" > "$out/search.log" 2>&1
if grep -q "asserted in frame" "$out/search.log"; then
  $yosys -q -p "read_rtlil $out/model.il; sim -r $out/trace.aiw -map $out/model.aim -clock clock -assert" \
    > "$out/replay.log" 2>&1
  frame=$(grep -o 'asserted in frame [0-9]*' "$out/search.log")
  signal=$(grep -o -m1 'Assertion equiv\.[^ ]*' "$out/replay.log" | sed 's/^Assertion equiv\.//; s/\$equiv\.check$//')
  echo "FAIL  $matched signal bits matched, $frame, first at ${signal:-no replay}, $(( $(date +%s) - start )) s"
  exit 1
fi

# UNBOUNDED PROOF
$abc -c "read_aiger $out/model.aig; orpos; strash; scorr; pdr -T 600" > "$out/proof.log" 2>&1
if ! grep -q "Property proved" "$out/proof.log"; then
  echo "FAIL  $matched signal bits matched, not proved: $(grep -E 'asserted in frame|Reached|timeout|UNDECIDED' "$out/proof.log" | tail -1)"
  exit 1
fi
echo "PASS  $matched signal bits matched, $(grep -o 'Invariant F\[[0-9]*\] : [0-9]* clauses' "$out/proof.log"), $(( $(date +%s) - start )) s"
