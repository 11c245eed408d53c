#!/usr/bin/env bash
# Release build: both levels from the committed files to sign-off under the release bars, the own checks and the
# hand-off views, in steps that are timed one by one.
#
#   scripts/release.sh [--until STEP]     STEP: lane top-route top-eco1 top-eco2 top-eco3 top-finish signoff-top
#                                         own-checks (with the scan shift) views
#
# The whole build takes longer than one working session on this machine (runs/release_1_0.rst), so it is split at
# the steps: with --until the script stops after that step, and started again on the same build folder it goes
# on. Make steps go on from the last stage that make finds current (its stamps are content hashes); a sign-off step
# is done when its marker under build/release holds the checked-out commit and its report holds a verdict.
# The lane's sign-off runs beside the top's build, on RELEASE_LANE_JOBS cores (three), while the top's stages use
# eight to twelve. Sign-off under the release bars compares its figures with runs/signoff.csv and does not write
# it: the record is written by the runs of the passes that the README names.
set -u
cd "$(dirname "$0")/.."

until_step=""
if [ "${1:-}" = "--until" ]; then until_step=${2:?"--until needs a step"}; fi
steps="lane top-route top-eco1 top-eco2 top-eco3 top-finish signoff-top own-checks views"
if [ -n "$until_step" ] && ! grep -qw -- "$until_step" <<< "$steps"; then
    echo "release: unknown step '$until_step' (steps: $steps)"; exit 2
fi

commit=$(git rev-parse HEAD)
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
    echo "release: the checkout has changes to committed files; a release builds a commit as it is"; exit 2
fi
mkdir -p build/release
times=build/release/times.txt
failed=build/release/failed.txt
: >> "$times"
echo "release of $commit, started $(date -u '+%F %T') UTC" >> "$times"

# Runs one step with its log and wall time. A failed build step stops the build; a failed judging step (sign-off,
# own checks) is listed and the build goes on.
step() {
    step_as build "$@"
}
judge() {
    step_as judge "$@"
}
step_as() {
    local kind=$1 name=$2; shift 2
    local start=$(date +%s)
    echo "release: $name: $*"
    if "$@" > build/release/$name.log 2>&1; then status=0; else status=$?; fi
    local end=$(date +%s)
    printf '%s %s %d s exit %d\n' "$name" "$(date -u -d @"$start" '+%F %T')" $((end - start)) "$status" >> "$times"
    if [ "$status" -ne 0 ]; then
        tail -20 build/release/$name.log; echo "release: $name failed (exit $status)"; echo "$name" >> "$failed"
        if [ "$kind" = build ]; then exit 1; fi
    fi
}
stop_after() { if [ "$until_step" = "$1" ]; then echo "release: stopped after $1"; wait_lane; exit 0; fi; }

# A sign-off step's marker holds the commit that it judged, once its report has a verdict.
signoff_done() { [ -f build/release/$1.done ] && [ "$(cat build/release/$1.done)" = "$commit" ]; }
signoff_step() {
    local name=$1 config=$2 out=$3 jobs=$4
    signoff run "$config" -j "$jobs" --release --out "$out"
    local status=$?
    if python3 -c "import json,sys; sys.exit(0 if json.load(open('$out/report.json')).get('verdict') else 1)" \
            2>/dev/null; then
        echo "$commit" > build/release/$name.done
    fi
    return $status
}

lane_pid=""
wait_lane() {
    if [ -n "$lane_pid" ]; then
        if wait "$lane_pid"; then :; else echo "release: the lane's sign-off did not pass, see build/release/signoff-lane.log"; fi
        lane_pid=""
    fi
}

step lane make finish LEVEL=spy_lane
if ! signoff_done signoff-lane; then
    ( start=$(date +%s)
      signoff_step signoff-lane signoff/spy_lane.toml build/signoff/spy_lane "${RELEASE_LANE_JOBS:-3}" \
          > build/release/signoff-lane.log 2>&1
      status=$?
      printf 'signoff-lane %s %d s exit %d\n' "$(date -u -d @"$start" '+%F %T')" $(( $(date +%s) - start )) \
          "$status" >> "$times"
      if [ "$status" -ne 0 ]; then echo signoff-lane >> "$failed"; fi
      exit $status ) &
    lane_pid=$!
fi
stop_after lane
for target in top-route top-eco1 top-eco2 top-eco3 top-finish; do
    step $target make $target
    stop_after $target
done
wait_lane
if ! signoff_done signoff-top; then
    judge signoff-top signoff_step signoff-top signoff/castres_spy.toml build/signoff/castres_spy 12
fi
stop_after signoff-top
# The own checks judge what sign-off measured; each that misses is listed in its log.
judge own-checks make -k own-checks
judge scan-shift make scan-shift
stop_after own-checks
step views make views
echo "release of $commit, ended $(date -u '+%F %T') UTC" >> "$times"
if [ -s "$failed" ]; then echo "release: failed steps:"; sort -u "$failed"; exit 1; fi
