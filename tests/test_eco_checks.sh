#!/usr/bin/env bash
# ECO check tests
set -u
repo=$(cd "$(dirname "$0")/.." && pwd)
cases=$repo/tests/cases/eco_touched
failures=0

# Expect a command to exit with the given status
expect() {
    local status=$1 title=$2
    shift 2
    "$@" > "$log" 2>&1
    local actual=$?
    if [ "$actual" -eq "$status" ]; then
        echo "test_eco_checks: ok   $title (exit $actual)"
    else
        echo "test_eco_checks: FAIL $title (exit $actual, expected $status)"
        sed 's/^/    /' "$log"
        failures=$((failures + 1))
    fi
}
log=$(mktemp)
trap 'rm -f "$log"' EXIT

# Touched-instance count
echo "test_eco_checks: touched-instance count"
expect 0 "one resized cell of 41 passes the 3% cap" \
    python3 "$repo/scripts/eco_touched.py" --start "$cases/start.tsv" --final "$cases/within.tsv" \
    --round "$cases/touched_round.tsv" --cap-percent 3
expect 1 "a resized and an added cell of 41 fail the 3% cap" \
    python3 "$repo/scripts/eco_touched.py" --start "$cases/start.tsv" --final "$cases/over.tsv" --cap-percent 3
expect 2 "a missing list fails" \
    python3 "$repo/scripts/eco_touched.py" --start "$cases/start.tsv" --final "$cases/absent.tsv" --cap-percent 3
expect 2 "a round list with a wrong header fails" \
    python3 "$repo/scripts/eco_touched.py" --start "$cases/start.tsv" --final "$cases/within.tsv" \
    --round "$cases/start.tsv" --cap-percent 3

# Frozen macros and supply wires, given a routed database and a work folder
# for its copy with one macro moved
if [ $# -ge 2 ]; then
    database=$1
    work=$2
    mkdir -p "$work"
    echo "test_eco_checks: frozen layout on $database"

    # Move the first macro by 10 um in a copy
    cat > "$work/move_macro.tcl" <<EOF
read_db $database
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
    if {[[\$inst getMaster] isBlock]} {
        lassign [\$inst getLocation] x y
        \$inst setPlacementStatus PLACED
        \$inst setLocation [expr {\$x + 10 * [\$block getDbUnitsPerMicron]}] \$y
        puts "test_eco_checks: moved [\$inst getName] by 10 um"
        \$inst setPlacementStatus FIRM
        break
    }
}
write_db $work/macro_moved.odb
EOF
    openroad -no_init -no_splash -exit "$work/move_macro.tcl" | grep "^test_eco_checks:"
    expect 0 "a database against itself passes" \
        openroad -python -exit "$repo/scripts/check_frozen_layout.py" --reference "$database" --revised "$database"
    expect 1 "a database with one macro moved fails" \
        openroad -python -exit "$repo/scripts/check_frozen_layout.py" --reference "$database" \
        --revised "$work/macro_moved.odb"
    expect 1 "a missing database fails" \
        openroad -python -exit "$repo/scripts/check_frozen_layout.py" --reference "$database" \
        --revised "$work/absent.odb"
else
    echo "test_eco_checks: frozen-layout tests not run, no database given"
fi

echo "test_eco_checks: $failures failed"
[ "$failures" -eq 0 ]
