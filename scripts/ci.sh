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

# The floorplan check must first reject a layout that breaks each of its
# targets, with a failure of every check that the case is built to break.
bad=tests/cases/check_floorplan_bad
if python3 scripts/check_floorplan.py csb_bank $bad.def $bad.mk --pending /dev/null > $logs/check_floorplan_bad.log; then
    cat $logs/check_floorplan_bad.log
    echo "check_floorplan.py passed a layout that breaks its targets"
    failed=1
fi
while read -r name; do
    if ! grep -q "^FAIL $name:" $logs/check_floorplan_bad.log; then
        echo "check_floorplan.py did not fail $name on $bad.def"
        failed=1
    fi
done < $bad.expected
python3 scripts/check_floorplan.py csb_bank build/ci/csb_bank/gplace.def flow/csb_bank.mk || failed=1

# Every register file clock pin must hang on a clock gate of its own. The
# check must first reject a netlist with a macro on the free clock.
bad=tests/cases/check_macro_clocks_bad
if python3 scripts/check_macro_clocks.py $bad.v > $logs/check_macro_clocks_bad.log; then
    cat $logs/check_macro_clocks_bad.log
    echo "check_macro_clocks.py passed a netlist with a macro clock pin off its gate"
    failed=1
fi
while read -r name; do
    if ! grep -qF "FAIL $name:" $logs/check_macro_clocks_bad.log; then
        echo "check_macro_clocks.py did not fail $name in $bad.v"
        failed=1
    fi
done < $bad.expected
python3 scripts/check_macro_clocks.py build/ci/csb_bank/gplace.v || failed=1

# results of the sign-off runs
for job in "${running[@]}"; do
    wait "${job#*:}" || failed=1
    echo
    cat "$logs/${job%%:*}.log"
done
running=()
exit $failed
