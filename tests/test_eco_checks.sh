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
# Expect a command to exit with status 1 and name the fault it found
expect_failure() {
    local title=$1 pattern=$2
    shift 2
    "$@" > "$log" 2>&1
    local actual=$?
    if [ "$actual" -eq 1 ] && grep -q "$pattern" "$log"; then
        echo "test_eco_checks: ok   $title (exit $actual, '$pattern')"
    else
        echo "test_eco_checks: FAIL $title (exit $actual, expected 1 with '$pattern')"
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
expect 0 "a round that touched nothing passes" \
    python3 "$repo/scripts/eco_touched.py" --start "$cases/start.tsv" --final "$cases/start.tsv" \
    --round "$cases/touched_none.tsv" --cap-percent 3
expect 2 "an empty instance list fails" \
    python3 "$repo/scripts/eco_touched.py" --start "$cases/start.tsv" --final "$cases/touched_none.tsv" --cap-percent 3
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

    # Change the first macro, clock buffer or pin in a copy each
    cat > "$work/change_copy.tcl" <<EOF
read_db $database
set block [ord::get_db_block]
set dbu [\$block getDbUnitsPerMicron]
set change \$::env(CHANGE)
if {\$change eq "macro"} {
    foreach inst [\$block getInsts] {
        if {[[\$inst getMaster] isBlock]} {
            lassign [\$inst getLocation] x y
            \$inst setPlacementStatus PLACED
            \$inst setLocation [expr {\$x + 10 * \$dbu}] \$y
            \$inst setPlacementStatus FIRM
            puts "test_eco_checks: moved macro [\$inst getName] by 10 um"
            break
        }
    }
} elseif {\$change eq "clock"} {
    foreach inst [\$block getInsts] {
        set output [\$inst findITerm X]
        if {[regexp {__clkbuf_} [[\$inst getMaster] getName]] && \$output ne "NULL" && [\$output getNet] ne "NULL"
            && [[\$output getNet] getSigType] eq "CLOCK"} {
            lassign [\$inst getLocation] x y
            \$inst setLocation [expr {\$x + 460}] \$y
            puts "test_eco_checks: moved clock buffer [\$inst getName] by two sites"
            break
        }
    }
} else {
    set bterm [lindex [\$block getBTerms] 0]
    set pin [lindex [\$bterm getBPins] 0]
    set box [lindex [\$pin getBoxes] 0]
    odb::dbBox_create \$pin [\$box getTechLayer] [\$box xMin] [expr {[\$box yMin] + 2 * \$dbu}] \
        [\$box xMax] [expr {[\$box yMax] + 2 * \$dbu}]
    puts "test_eco_checks: added a shape to pin [\$bterm getName]"
}
write_db $work/\${change}_changed.odb
EOF
    for change in macro clock pin; do
        rm -f "$work/${change}_changed.odb"
        CHANGE=$change openroad -no_init -no_splash -exit "$work/change_copy.tcl" | grep "^test_eco_checks:"
    done
    expect 0 "a database against itself passes" \
        openroad -python -exit "$repo/scripts/check_frozen_layout.py" --reference "$database" --revised "$database"
    expect_failure "a database with one macro moved fails" "FAIL macros" \
        openroad -python -exit "$repo/scripts/check_frozen_layout.py" --reference "$database" \
        --revised "$work/macro_changed.odb"
    expect_failure "a database with one clock buffer moved fails" "FAIL clock tree cells" \
        openroad -python -exit "$repo/scripts/check_frozen_layout.py" --reference "$database" \
        --revised "$work/clock_changed.odb"
    expect_failure "a database with one pin changed fails" "FAIL pins" \
        openroad -python -exit "$repo/scripts/check_frozen_layout.py" --reference "$database" \
        --revised "$work/pin_changed.odb"
    expect 1 "a missing database fails" \
        openroad -python -exit "$repo/scripts/check_frozen_layout.py" --reference "$database" \
        --revised "$work/absent.odb"
else
    echo "test_eco_checks: frozen-layout tests not run, no database given"
fi

echo "test_eco_checks: $failures failed"
[ "$failures" -eq 0 ]
