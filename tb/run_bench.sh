#!/bin/bash
# Run every bench entry with one simulator command and summarise.
# usage: run_bench.sh LOGDIR PERIOD_NS COMMAND... -- RUN...
# A run is a comma-separated list of plusargs without their '+'.
set -u
logdir=$1
period=$2
shift 2
command=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    command+=("$1")
    shift
done
shift
mkdir -p "$logdir"
passed=0
failed=0
for run in "$@"; do
    plusargs=$(echo "+$run" | sed 's/,/ +/g')
    log="$logdir/$(echo "$run" | tr '=,' '-_').log"
    start=$(date +%s.%N)
    timeout 600 "${command[@]}" $plusargs +period_ns="$period" > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
    cycles=$(sed -n 's/^FIGURE cycles //p' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
        && ! grep -q -e 'BENCH FAIL' -e '%Error' -e 'Assertion failed' -e '\$error' "$log"; then
        passed=$((passed + 1))
        verdict=PASS
    else
        failed=$((failed + 1))
        verdict=FAIL
    fi
    printf '%-40s %s  %6s cycles  %6.1f s\n' "$run" "$verdict" "${cycles:-?}" "$seconds"
    grep -e '^CASE ' -e '^FIGURE ' "$log" | sed 's/^/    /'
    if [ $verdict = FAIL ]; then
        grep -m 5 -e '^ERROR' -e 'BENCH FAIL' -e '%Error' "$log" | sed 's/^/    /'
    fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
