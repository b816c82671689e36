#!/bin/sh
# Checks the reference model against the generated FP32 and reduction vectors.
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${MODEL_CHECK_BUILD:-$root/build/model/model_check}
cases=${MODEL_CHECK_CASES:-$root/tests/cases}
mkdir -p "$build"

if ! command -v verilator >/dev/null 2>&1; then
    echo "verilator not found"
    echo "0 passed, 1 failed"
    exit 1
fi

if ! verilator --binary --timing -Wall -Wno-DECLFILENAME \
        --Mdir "$build/obj_dir" -o model_check \
        "$root/model/reduce_model_pkg.sv" "$root/tests/model_check/model_check_tb.sv" \
        --top-module model_check_tb > "$build/compile.log" 2>&1; then
    cat "$build/compile.log"
    echo "0 passed, 1 failed"
    exit 1
fi

"$build/obj_dir/model_check" +cases="$cases" > "$build/run.log" 2>&1
status=$?
cat "$build/run.log"

# the simulator prints its own lines after a stop, so the count is repeated last
summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$build/run.log" | tail -n 1)
if [ -z "$summary" ]; then
    echo "0 passed, 1 failed"
    exit 1
fi
echo "$summary"
case "$summary" in
    *" 0 failed") [ "$status" -eq 0 ] || exit 1 ;;
    *) exit 1 ;;
esac
