#!/usr/bin/env bash
# Runs after make has built both levels to GDS. Every check runs even when an earlier one fails, and the exit
# status says whether all of them passed.
set -uo pipefail
cd "$(dirname "$0")/.."

failed=()
run() {
  local name=$1
  shift
  echo "== $name"
  if ! "$@"; then
    failed+=("$name")
  fi
}

# sign-off of the partition first, since the top's check 'levels' reads its report
run "signoff fce_link" signoff run signoff/fce_link.toml -D stage="${FCE_LINK_LAST_STAGE:-eco}"
run "signoff despina_fce" signoff run signoff/despina_fce.toml

run "scan flush" make scan-flush
run "four-state simulation" make xprop
run "reset paths" make check-resets
run "clock report" make clock-report
run "layout checks" make layout-checks
run "flat timing" make flat-timing FLAT_FROM=signoff

if [ ${#failed[@]} -gt 0 ]; then
  printf 'failed: %s\n' "${failed[@]}"
  exit 1
fi
echo "all sign-off steps passed"
