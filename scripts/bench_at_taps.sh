#!/usr/bin/env bash
# Runs the top-level bench on a copy of the RTL with another tap count, with vectors made for it.
set -euo pipefail
cd "$(dirname "$0")/.."

taps=${1:?usage: bench_at_taps.sh TAPS}
out=build/bench_taps_$taps
rm -rf "$out"
mkdir -p "$out/rtl" "$out/cases"

sed "s/parameter int M = [0-9]/parameter int M = $taps/" rtl/canceller.sv > "$out/rtl/canceller.sv"
grep -q "parameter int M = $taps" "$out/rtl/canceller.sv"
python3 tests/cases/gen_cases.py --m "$taps" --out "$out/cases" > "$out/cases.log"

files=$(python3 -c "import json; print(' '.join(f if f != 'rtl/canceller.sv' else '$out/rtl/canceller.sv' for f in json.load(open('design.json'))['files']))")
runs=$(python3 -c "import json; print(' '.join(p.split('=')[1] for p in json.load(open('design.json'))['bench']['plusargs']))")
verilator --binary --timing -j 4 -Wno-fatal --top-module canceller_tb -Mdir "$out/obj" -o tb \
  $files tb/models/*.sv tb/canceller_tb.sv > "$out/build.log" 2>&1

failed=0
passed=0
for run in $runs; do
  if timeout 300 "$out/obj/tb" "+test=$run" "+cases=$out/cases" +period_ns=0.904 > "$out/$run.log" 2>&1 \
     && [ "$(grep -v '^- ' "$out/$run.log" | tail -1)" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "M=$taps $run: $(grep -v '^- ' "$out/$run.log" | tail -1)"
  fi
done
grep "^FIGURE" "$out/workload.log" | sed "s/^/M=$taps /"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
