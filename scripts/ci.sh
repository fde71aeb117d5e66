#!/usr/bin/env bash
# Runs the checks of every landing and ends with a count of passed and failed steps.
set -uo pipefail
cd "$(dirname "$0")/.."

mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$(date +%s)
  echo "=== $name"
  if "$@" > build/ci/$name.log 2>&1; then
    passed=$((passed + 1))
    echo "ok   $name ($(( $(date +%s) - start )) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($(( $(date +%s) - start )) s)"
    tail -n 30 build/ci/$name.log
  fi
}

# Steps in the background keep their log and exit status, and are counted when collected.
background_step() {
  local name=$1
  shift
  echo "=== $name (background)"
  ( start=$(date +%s); "$@" > build/ci/$name.log 2>&1; echo "$? $(( $(date +%s) - start ))" > build/ci/$name.status ) &
  background+=("$name")
}
background=()

collect() {
  wait
  for name in "${background[@]}"; do
    read -r status seconds < build/ci/$name.status || status=1
    if [ "$status" -eq 0 ]; then
      passed=$((passed + 1))
      echo "ok   $name ($seconds s)"
    else
      failed=$((failed + 1))
      failures+=("$name")
      echo "FAIL $name (${seconds:-?} s)"
      tail -n 30 build/ci/$name.log
    fi
  done
}

# REFERENCE MODEL
step model_tests python3 -m pytest -q -p no:cacheprovider tests/model

# THROUGHPUT
# The busy workloads of 128 and 256 queues (32 and 64 a bank) at four seeds each.
step bench_throughput make bench-throughput

# SPECIFICATION CHECKS
# Mutants take 15 to 30 minutes a level, so they run beside the rest.
for level in txq_bank txq_sched liffey_txq; do
  step signoff_function_$level signoff run signoff/$level.toml --only lock,design,bench,coverage --out build/ci/signoff_$level
done
for level in txq_bank txq_sched liffey_txq; do
  background_step mutants_$level signoff run signoff/$level.toml --only mutants --out build/ci/mutants_$level
done

# SYNTHESIS AND EQUIVALENCE
for level in txq_bank txq_sched liffey_txq; do
  step synth_$level make synth-$level
done
# The equivalence tool finds no relation between the 34-entry bank's registers and its RTL (no
# answer, not a difference), so the sign-off command's own proofs stand in for the bank below.
for level in txq_sched liffey_txq; do
  step equivalence_$level make equivalence-$level
done

# LAYOUT
# Every level goes through detailed routing and extraction. The partitions' views then time the
# top, and the flat run times all levels together with their extracted wires.
for level in txq_bank txq_sched; do
  step place_$level make place-$level
  step early_$level signoff run signoff/$level.toml --early build/$level/5_place.def --out build/ci/early_$level
done
for level in txq_bank txq_sched; do
  step final_$level make final-$level views-$level
  step gate_route_$level python3 scripts/flow_gate.py --level $level --stage 8_route --pending signoff/pending
  step gate_final_$level python3 scripts/flow_gate.py --level $level --stage 9_final --pending signoff/pending
done
step place_liffey_txq make place-liffey_txq
step bump_sources make bump-sources-check bump-sources-bad
step ir_spread_bad make ir-spread-bad
step flat_timing_bad make flat-timing-bad
step early_liffey_txq signoff run signoff/liffey_txq.toml --early build/liffey_txq/5_place.def --out build/ci/early_liffey_txq
step final_liffey_txq make final-liffey_txq
step gate_liffey_txq python3 scripts/flow_gate.py --level liffey_txq --stage 9_final --pending signoff/pending
step flat_timing make flat-timing
step budget_check make budget-check
step clock_skew make clock-skew
for level in txq_sched liffey_txq; do
  step equivalence_final_$level make equivalence-final-$level
done
step equivalence_txq_bank signoff run signoff/txq_bank.toml --only equiv,rtl --out build/ci/equivalence_txq_bank

collect

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
