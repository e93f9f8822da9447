#!/bin/bash
# Builds both levels to GDS, runs the sign-off command on each, then the project's own checks.
set -uo pipefail

cd "$(dirname "$0")/.."
threads=${THREADS:-8}
passed=0
failed=0
failures=()
mkdir -p build/logs

step() {
    local name=$1
    shift
    local log=build/logs/signoff.$(echo "$name" | tr ' /' '__').log
    echo "=== $name"
    local start=$SECONDS
    "$@" > "$log" 2>&1
    local status=$?
    tail -n 5 "$log"
    echo "=== $name took $((SECONDS - start)) s"
    if [ $status -eq 0 ]; then
        passed=$((passed + 1))
        echo "=== $name: pass"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL (see $log)"
    fi
}

# A whole run passes here only with SIGNOFF PASS. OPEN is a miss too, since an open item is not
# signed off.
signoff_level() {
    local level=$1
    signoff run signoff/$level.toml
    python3 -c 'import json, sys; sys.exit(json.load(open(sys.argv[1]))["verdict"] != "PASS")' \
        build/signoff/$level/report.json
}

# BANK
step "bank layout and views" make THREADS="$threads" bank bank-abstract
step "bank sign-off" signoff_level tlb_bank

# TOP
step "top layout" make THREADS="$threads" top
step "top sign-off" signoff_level sibuyan_tlb

# PROJECT CHECKS
for target in check-final-targets scan-flush-bank scan-flush-top xcheck flat-timing clock-insertion \
    slvt-share sram-power bump-table-check hold-budget; do
    step "$target" make THREADS="$threads" "$target"
done
for target in check-targets-selftest scan-flush-selftest xcheck-selftest flat-timing-selftest \
    clock-insertion-selftest slvt-share-selftest sram-power-selftest bump-map-selftest bump-table-selftest \
    ir-record-selftest hold-budget-selftest; do
    step "$target" make THREADS="$threads" "$target"
done

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
