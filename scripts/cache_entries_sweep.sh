#!/usr/bin/env bash
# Synthesizes the context bank at each CACHE_ENTRIES value given and prints its cell count.
# Each value gets a copy of the bank's top file with only the parameter's default changed, and a
# build folder of its own under build/cache_sweep. Run from the project's root:
#   scripts/cache_entries_sweep.sh 32 33 34 35 36 37 40
# The table goes to build/cache_sweep/counts.txt. A value whose synthesis fails stops the script.
set -euo pipefail
out=build/cache_sweep
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("designs/txq_bank.json"))["files"]))')
jobs=${SWEEP_JOBS:-3}
run_one() {
  local n=$1 dir="$out/entries_$1"
  mkdir -p "$dir/rtl"
  sed -E "s/(parameter int CACHE_ENTRIES = )[0-9]+/\1$n/" rtl/bank/txq_bank.sv > "$dir/rtl/txq_bank.sv"
  grep -q "CACHE_ENTRIES = $n\$" "$dir/rtl/txq_bank.sv" || { echo "entries $n: parameter not found"; return 1; }
  local list=${files/rtl\/bank\/txq_bank.sv/$dir/rtl/txq_bank.sv}
  make --no-print-directory synth-txq_bank LEVEL_DIR_txq_bank="$dir" SYNTH_FILES_txq_bank="$list" \
    > "$dir/make.log" 2>&1 || { echo "entries $n: synthesis failed, see $dir/make.log"; return 1; }
}
pids=()
for n in "$@"; do
  run_one "$n" & pids+=($!)
  if (( ${#pids[@]} >= jobs )); then wait "${pids[0]}"; pids=("${pids[@]:1}"); fi
done
status=0
for p in "${pids[@]}"; do wait "$p" || status=1; done
[[ $status == 0 ]] || exit 1
{
  printf "%-8s %8s %10s\n" entries cells "off_64000"
  for n in "$@"; do
    cells=$(awk '$1 == "cells" {print $2}' "$out/entries_$n/synth/thresholds.txt")
    [[ -n $cells ]] || { echo "entries $n: no cell count" >&2; exit 1; }
    printf "%-8s %8d %10d\n" "$n" "$cells" $(( cells > 64000 ? cells - 64000 : 64000 - cells ))
  done
} | tee "$out/counts.txt"
