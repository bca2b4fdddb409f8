#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

levels="csb_bank csb_bcast mallet_csb"
logs=build/ci
mkdir -p $logs
failed=0
running=()

# Sign-off runs go in the background, each with its own log, while the flow
# runs in front. A failing flow step stops the script and its runs with it.
start() {
    local name=$1
    shift
    "$@" > $logs/$name.log 2>&1 &
    running+=("$name:$!")
}
trap 'for job in "${running[@]}"; do kill "${job#*:}" 2> /dev/null || true; done' EXIT

# locked limits
signoff lock

# reference model
PYTHONDONTWRITEBYTECODE=1 python3 -m pytest -q -p no:cacheprovider tests/cases

# sources, testbench and mutants
for level in $levels; do
    start $level.function signoff run signoff/$level.toml --only lock,design,bench,coverage,mutants
done

# bank through global placement, with its equivalence proof
make ci-flow
make LEVEL=csb_bank BUILD=build/ci/csb_bank SCAN_STAGE=gplace scan-check
make reset-check
make LEVEL=csb_bcast synth

# The top's synthesis reads the partitions' views, which only their full
# layouts give, so its constraints are judged by make signoff alone.

# constraints of every level before routing
start csb_bank.early signoff run signoff/csb_bank.toml --early build/ci/csb_bank/gplace.def
start csb_bcast.early signoff run signoff/csb_bcast.toml --early build/csb_bcast/synth.v

# A check that the project writes must first reject its bad case, with a
# failure of every item that the case is built to break (CASE.expected).
expect_failures() {
    local name=$1 bad=$2
    shift 2
    if "$@" > $logs/${name}_bad.log 2>&1; then
        cat $logs/${name}_bad.log
        echo "$name passed its bad case $bad"
        failed=1
    fi
    while read -r item; do
        if ! grep -qF "FAIL $item:" $logs/${name}_bad.log; then
            echo "$name did not fail $item on $bad"
            failed=1
        fi
    done < $bad.expected
}

# periods of the design files
bad=tests/cases/period_bad
expect_failures period $bad python3 scripts/period.py --check --root $bad
python3 scripts/period.py --check || failed=1

# RTL against release 1.4's, with its bad case
make release-rtl || failed=1

# a station's result across a short core reset, with its bad case
make station-check || failed=1

# floorplan targets
bad=tests/cases/check_floorplan_bad
expect_failures check_floorplan $bad python3 scripts/check_floorplan.py csb_bank $bad.def $bad.mk --pending /dev/null
python3 scripts/check_floorplan.py csb_bank build/ci/csb_bank/gplace.def flow/csb_bank.mk || failed=1

# Every register file clock pin must hang on a clock gate of its own. The bad
# case has a macro on the free clock.
bad=tests/cases/check_macro_clocks_bad
expect_failures check_macro_clocks $bad python3 scripts/check_macro_clocks.py $bad.v
python3 scripts/check_macro_clocks.py build/ci/csb_bank/gplace.v || failed=1

# Every spare cell must be fixed in place. The bad case has one that is not.
bad=tests/cases/spare_cells_bad
expect_failures spare_cells $bad python3 scripts/spare_cells.py -o /dev/null unplaced=$bad.def
python3 scripts/spare_cells.py -o $logs/spare_cells.rst csb_bank=build/ci/csb_bank/gplace.def || failed=1

# results of the sign-off runs
for job in "${running[@]}"; do
    wait "${job#*:}" || failed=1
    echo
    cat "$logs/${job%%:*}.log"
done
running=()
exit $failed
