#!/usr/bin/env bash
# Continuous integration: every step in its track, tracks side by side, one log a step.
# usage: scripts/ci.sh [TRACK...]
set -u
cd "$(dirname "$0")/.."

log_dir=${CI_LOG_DIR:-build/ci}
mkdir -p "$log_dir"
: > "$log_dir/results.txt"

# step NAME COMMAND...: run one step, record its verdict and minutes
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "start  $name  $(date +%H:%M:%S)"
    if "$@" > "$log_dir/$name.log" 2>&1; then
        verdict=PASS
    else
        verdict=FAIL
    fi
    local minutes=$(( (SECONDS - start + 30) / 60 ))
    printf '%-28s %s  %3d min\n' "$name" "$verdict" "$minutes" | tee -a "$log_dir/results.txt"
    [ "$verdict" = PASS ]
}

# function: sign-off's design, bench, coverage and mutant checks of both revisions, then the
# simulator's four-state run of the same bench and the runs from random start states
track_function() {
    step signoff_function signoff run signoff/smrf.toml -j 3 --out build/ci/signoff-function \
        --only lock,design,bench,coverage,mutants
    step signoff_function_final signoff run signoff/smrf.toml -D variant=final -j 3 --out build/ci/signoff-function-final \
        --only design,bench,coverage,mutants
    step bench_four_state make bench-four-state
    step bench_random_start make bench-xinit
}

# proofs, the checks' bad inputs, the final revision's design files, and the final revision synthesized and
# proved, with the top's proof seen to fail on a changed netlist
track_formal() {
    step formal make formal FORMAL_THREADS=2
    step formal_bad make formal-bad FORMAL_THREADS=2
    step check_floorplan_bad make check_floorplan_bad
    step cut_count_self_check python3 scripts/cut_count.py --self-check
    step own_checks_bad make signoff-scripts-bad
    step designs make designs-check designs-check-bad
    step synth_final make synth REVISION=final SYNTH_THREADS=4
    step eq_final make eq-quad eq-sfu eq-top REVISION=final SYNTH_THREADS=4
    step eq_top_bad make eq-top-bad REVISION=final SYNTH_THREADS=4
}

# the base revision synthesized, proved, and placed and routed at full size at every level
track_flow() {
    step synth_base make synth SYNTH_THREADS=8
    step eq_base make eq-quad eq-sfu eq-top SYNTH_THREADS=2 &
    local equivalence=$!
    step route_base make route PNR_THREADS=10
    wait $equivalence
    step check_floorplan make check_floorplan
    step flow_check make -k flow-check
    step eq_routed make eq-routed SYNTH_THREADS=8
    for level in smrf_quad smrf_sfu smrf; do
        step "early_$level" signoff run "signoff/$level.toml" -j 4 --out "build/ci/early-$level" \
            --early "build/base/$level/place.def"
    done
}

tracks=("$@")
[ ${#tracks[@]} -gt 0 ] || tracks=(function formal flow)

# The final revision's RTL is read by more than one track, so it is written once before them.
step final_rtl make final-rtl

pids=()
for track in "${tracks[@]}"; do
    "track_$track" > "$log_dir/track_$track.log" 2>&1 &
    pids+=($!)
done
for pid in "${pids[@]}"; do
    wait "$pid"
done

echo
sort "$log_dir/results.txt"
passed=$(grep -c ' PASS ' "$log_dir/results.txt")
failed=$(grep -c ' FAIL ' "$log_dir/results.txt")
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
