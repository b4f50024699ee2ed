#!/bin/sh
# ==============================================================================
# run.sh : directed bench runs at every ADJ_PER_WORD
# ==============================================================================
# usage: tests/directed/run.sh BUILD_DIR [RTL_DIR]   (paths from the project root)
# exit 0 when every run passes, 1 on a failed run, 2 when it cannot run

set -u
cd "$(dirname "$0")/../.."
[ $# -ge 1 ] || { echo "DIRECTED CANNOT RUN: usage: tests/directed/run.sh BUILD_DIR [RTL_DIR]"; exit 2; }
OUT=$1
RTL_DIR=${2:-rtl}
BENCH=${BENCH:-tb/imp_mapper_tb.sv}
ADJS=${ADJS:-1 2 3 4}
RUNS="xcode drain fill_max wrap_stop snap_reset grant_runs stop_in_stall"
mkdir -p "$OUT/logs"

# Sources: the design's files, taken from RTL_DIR
[ -d "$RTL_DIR" ] || { echo "DIRECTED CANNOT RUN: no folder $RTL_DIR"; exit 2; }
RTL=$(python3 -c 'import json, sys; print(" ".join(sys.argv[1] + "/" + f.split("/")[-1] for f in json.load(open("design.json"))["files"]))' "$RTL_DIR") \
  || { echo "DIRECTED CANNOT RUN: design.json unreadable"; exit 2; }

# One build for each ADJ_PER_WORD. The C++ is compiled without
# optimization, which saves more build time than the runs lose.
for adj in $ADJS; do
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-UNOPTFLAT --x-initial unique --x-assign unique \
    --output-split 20000 -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -DIMP_TB_ADJ_PER_WORD -GADJ_PER_WORD=$adj \
    --Mdir "$OUT/adj$adj" --top-module imp_mapper_tb -o bench -j 2 \
    tests/latency/icg_model.sv models/fakeregfile_64x64.v $RTL "$BENCH" > "$OUT/build.adj$adj.log" 2>&1 \
    || { tail -20 "$OUT/build.adj$adj.log"; echo "DIRECTED CANNOT RUN: build at ADJ_PER_WORD $adj failed"; exit 2; }
done

# Runs, two at a time
for adj in $ADJS; do
  for run in $RUNS; do
    echo "$run $adj"
  done
done | xargs -P 2 -n 2 sh -c '
  run=$0
  adj=$1
  log='"$OUT"'/logs/$run.adj$adj.log
  timeout 120 '"$OUT"'/adj$adj/bench +verilator+seed+1 +test=$run > $log 2>&1
  if grep -q "^BENCH PASS" $log; then
    echo "$run adj$adj PASS"
  elif grep -q "^BENCH FAIL" $log; then
    echo "$run adj$adj FAIL $(grep -m1 -E "^ERROR" $log)"
  else
    echo "$run adj$adj NO VERDICT"
  fi
' > "$OUT/results.txt"

# Verdict: a run without one has failed
total=$(wc -l < "$OUT/results.txt")
expected=$(( $(echo $RUNS | wc -w) * $(echo $ADJS | wc -w) ))
passed=$(grep -c " PASS$" "$OUT/results.txt")
grep -v " PASS$" "$OUT/results.txt"
if [ "$total" -ne "$expected" ]; then
  echo "DIRECTED CANNOT RUN: $total of $expected runs reported"
  exit 2
fi
if [ "$passed" -ne "$total" ]; then
  echo "DIRECTED FAIL: $((total - passed)) of $total runs failed"
  exit 1
fi
echo "DIRECTED PASS: $total runs at ADJ_PER_WORD $ADJS"
