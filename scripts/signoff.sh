#!/usr/bin/env bash
# Builds both revisions of both levels to GDS from the checkout, signs off each of the four configurations and
# runs the project's own checks on each revision. Every check runs even when an earlier one fails, and the exit
# status says whether all of them passed.
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=${BUILD:-build}/signoff_logs
mkdir -p "$log_dir"
: > "$log_dir/failed"
: > "$log_dir/times"
begin=$(date +%s)

run() {
  local name=$1
  shift
  local start
  start=$(date +%s)
  if "$@" > "$log_dir/${name// /_}.log" 2>&1; then
    echo "passed: $name"
  else
    echo "$name" >> "$log_dir/failed"
    echo "FAILED: $name"
  fi
  tail -n 3 "$log_dir/${name// /_}.log"
  echo "$name: $(( ($(date +%s) - start) / 60 )) min, ended at $(( ($(date +%s) - begin) / 60 )) min" >> "$log_dir/times"
}

# A step is not run, and counts as failed, when a step that it needs has failed, since its make target would
# otherwise build the failed stage again. Several steps are given separated by commas.
after() {
  local needed=$1 name=$2 step
  shift 2
  IFS=, read -ra needed <<< "$needed"
  for step in "${needed[@]}"; do
    if grep -qxF "$step" "$log_dir/failed"; then
      echo "$name" >> "$log_dir/failed"
      echo "FAILED: $name (not run: $step failed)"
      return 1
    fi
  done
  run "$name" "$@"
}

stage=${FCE_LINK_LAST_STAGE:-eco}

# With RELEASE=1 each configuration runs against the release bars. A release run records no figures, since the
# command compares a release's figures with the record.
flags=()
if [ "${RELEASE:-0}" = 1 ]; then
  flags=(--release)
fi

# The partition's detailed route is the longest step before the top can start, and the largest in memory
# (23 GB); both syntheses, the B0 sources and B0's four-state simulation are made beside it on one thread each.
run "build fce_link" make fce_link-gds fce_link-abstract &
run "synthesis despina_fce" make despina_fce-synth &
{
  run "synthesis b0" make b0-rtl fce_link-b0-synth despina_fce-b0-synth
  run "four-state simulation b0" make xprop-b0
} &
wait

# The top's build runs on 8 threads, mostly in the single-threaded global route. Beside it, the partition's B0
# ECO and then the partitions' sign-off runs, which the tops' 'levels' check reads.
after "build fce_link" "build despina_fce" make despina_fce-gds &
top=$!
{
  after "build fce_link" "build fce_link b0" make fce_link-b0-gds fce_link-b0-abstract
  after "build fce_link" "signoff fce_link" signoff run signoff/fce_link.toml "${flags[@]}" -D stage="$stage" -j 5 &
  after "build fce_link b0" "signoff fce_link_b0" signoff run signoff/fce_link_b0.toml "${flags[@]}" -j 5 &
  wait
} &
partitions=$!
wait $top $partitions

# The top's sign-off beside its B0 ECO, and then B0's sign-off beside it. The layer comparison and the checks that
# read only the databases follow the B0 build, A0's first, and each revision's flat timing reads the extraction of
# its own sign-off runs.
{
  after "build despina_fce" "signoff despina_fce" signoff run signoff/despina_fce.toml "${flags[@]}" -j 7
  after "signoff despina_fce" "flat timing" make flat-timing FLAT_FROM=signoff
} &
{
  after "build despina_fce,build fce_link b0" "build despina_fce b0" make despina_fce-b0-gds
  {
    after "build despina_fce b0" "signoff despina_fce_b0" signoff run signoff/despina_fce_b0.toml "${flags[@]}" -j 5
    after "signoff despina_fce_b0" "flat timing b0" make flat-timing-b0 FLAT_FROM=signoff
  } &
  {
    after "build despina_fce b0" "layer xor" make layer-xor
    after "build despina_fce" "scan flush" make scan-flush
    run "four-state simulation" make xprop
    run "reset paths" make check-resets
    after "build despina_fce" "clock report" make clock-report
    after "build despina_fce" "layout checks" make layout-checks
    after "build despina_fce b0" "scan flush b0" make scan-flush-b0
    after "build despina_fce b0" "layout checks b0" make layout-checks-b0
  } &
  wait
} &
wait

echo "whole run: $(( ($(date +%s) - begin) / 60 )) min" >> "$log_dir/times"
cat "$log_dir/times"
if [ -s "$log_dir/failed" ]; then
  echo "failed:"
  cat "$log_dir/failed"
  exit 1
fi
echo "all sign-off steps passed"
