#!/usr/bin/env bash
# Runs the landing checks in three parallel groups, with the function checks of both levels side
# by side, and prints one line per check, then the count of passed and failed checks.
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
log_dir=build/ci
rm -rf "$log_dir"
mkdir -p "$log_dir"
threads=${THREADS:-4}
function_jobs=${FUNCTION_JOBS:-6}

# one check: name, then the command
check() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" > "$log_dir/$name.log" 2>&1; then
        echo "PASS $name $((SECONDS - start)) s" >> "$log_dir/results.txt"
    else
        echo "FAIL $name $((SECONDS - start)) s" >> "$log_dir/results.txt"
        tail -25 "$log_dir/$name.log" | sed "s/^/  $name: /" >> "$log_dir/failures.txt"
    fi
}

# a signoff run passes only on its PARTIAL, OPEN or PASS verdict with exit 0
signoff_check() {
    signoff run "$@" || return 1
}

unit_tests() {
    check model_arithmetic sh tests/model_check/run.sh
    check unit_tracker make -C tests/unit/tracker run
    check unit_tap make -C tests/unit/tap run
    check unit_bist make -C tests/unit/bist run
    check unit_top make -C tests/unit/top test
    check unit_slice_smoke make -C tests/unit/top smoke
    check unit_partition make -C tests/unit/partition
    check unit_gates make -C tests/unit/gates run
    check unit_gates_must_fail make -C tests/unit/gates -j 2 must-fail
    check unit_slice_reset make -C tests/unit/top reset
    check unit_slice_reset_must_fail make -C tests/unit/top reset-must-fail
    check unit_table_clocks make -C tests/unit/top tables
    check unit_table_clocks_must_fail make -C tests/unit/top tables-must-fail
}

# The two levels' function checks are independent and most of their time is the simulator's
# compilation, so they run side by side with six jobs each.
function_checks() {
    check signoff_function_slice signoff_check signoff/reduce_slice.toml -j "$function_jobs" \
        --only lock,design,bench,mutants,coverage --out build/signoff/ci_function_slice &
    check signoff_function_partition signoff_check signoff/reduce_partition.toml -j "$function_jobs" \
        --only lock,design,bench,mutants,coverage --out build/signoff/ci_function_partition &
    wait
}

layout_checks() {
    check partition_placement make THREADS="$threads" place-partition
    check partition_equivalence make THREADS="$threads" equivalence-partition-place
    check partition_floorplan make THREADS="$threads" check-floorplan
    check partition_early signoff_check signoff/reduce_partition.toml -j "$threads" \
        --early build/reduce_partition/place/reduce_partition.def --out build/signoff/ci_early_partition
    check top_synthesis make THREADS="$threads" synth-top views-partition
    check top_early signoff_check signoff/reduce_slice.toml -j "$threads" \
        --early build/reduce_slice/synth/reduce_slice.v --out build/signoff/ci_early_slice
}

touch "$log_dir/results.txt"
unit_tests &
function_checks &
layout_checks &
wait

cat "$log_dir/results.txt"
if [ -s "$log_dir/failures.txt" ]; then
    echo
    cat "$log_dir/failures.txt"
fi
passed=$(grep -c '^PASS' "$log_dir/results.txt")
failed=$(grep -c '^FAIL' "$log_dir/results.txt")
echo
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
