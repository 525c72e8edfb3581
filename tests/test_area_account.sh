#!/usr/bin/env bash
# Cell-area accounting tests
set -u
repo=$(cd "$(dirname "$0")/.." && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
lef=$flow_home/platforms/sky130hd/lef
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
failures=0

# Write a small database: CELLS lists instance and master pairs, and a
# master named mystery_cell is made in a library of its own
make_database() {
    local path=$1
    shift
    cat > "$work/make.tcl" <<EOF
read_lef $lef/sky130_fd_sc_hd.tlef
read_lef $lef/sky130_fd_sc_hd_merged.lef
set db [ord::get_db]
set chip [odb::dbChip_create \$db [\$db getTech]]
set block [odb::dbBlock_create \$chip top]
set library [odb::dbLib_create \$db mystery [\$db getTech]]
set mystery [odb::dbMaster_create \$library mystery_cell]
\$mystery setWidth 460
\$mystery setHeight 2720
\$mystery setType CORE
\$mystery setFrozen
foreach {name master} {$*} {
    if {\$master eq "mystery_cell"} {
        odb::dbInst_create \$block \$mystery \$name
    } else {
        odb::dbInst_create \$block [\$db findMaster sky130_fd_sc_hd__\$master] \$name
    }
}
write_db $path
EOF
    openroad -exit -no_init "$work/make.tcl" > "$work/make.log" 2>&1 || {
        echo "test_area_account: cannot make $path"
        cat "$work/make.log"
        exit 2
    }
}

# Run the accounting and compare its exit status
account() {
    local status=$1 title=$2 database=$3
    AREA_DB=$database AREA_REFERENCE=$work/synth.odb \
        openroad -exit -no_init -threads 1 "$repo/scripts/area_account.tcl" > "$work/account.log" 2>&1
    local actual=$?
    if [ "$actual" -eq "$status" ]; then
        echo "test_area_account: ok   $title (exit $actual)"
    else
        echo "test_area_account: FAIL $title (exit $actual, expected $status)"
        sed 's/^/    /' "$work/account.log"
        failures=$((failures + 1))
    fi
}

# Expect a line in the last output
expect_row() {
    local title=$1 pattern=$2
    if grep -Eq "$pattern" "$work/account.log"; then
        echo "test_area_account: ok   $title"
    else
        echo "test_area_account: FAIL $title, no line matches '$pattern'"
        sed 's/^/    /' "$work/account.log"
        failures=$((failures + 1))
    fi
}

# Make the databases
echo "test_area_account: making databases in $work"
make_database "$work/synth.odb" u_and nand2_1 u_flop dfxtp_1 u_gone inv_1
added="u_and nand2_2 u_flop sdfxtp_1 u_block/hold1 dlygate4sd3_1 wire2 buf_4 FILLER_0_0 fill_1 TAP_TAPCELL_ROW_0_0 tapvpwrvgnd_1"
make_database "$work/good.odb" $added
make_database "$work/mystery.odb" $added wire3 mystery_cell
make_database "$work/unnamed.odb" $added extra_0 nand2_1
make_database "$work/wrong_master.odb" $added hold2 nand2_1
echo "not a database" > "$work/text.odb"

# Classify a good database
account 0 "a resized, a scanned, a removed and four added cells are classified" "$work/good.odb"
expect_row "the flop counts as a scan flop" '^scan flops \(area over dfxtp\) +1 '
expect_row "the NAND gate counts as resized" '^resized synthesis cells +1 '
expect_row "the inverter counts as removed" '^synthesis cells removed +1 +0\.0 +-3\.8'
expect_row "the hold buffer counts as one" '^hold buffers +1 '
expect_row "the wire buffer counts as one" '^repair buffers wire\* +1 '
expect_row "fill and taps stay outside the cell area" '^cells of .*good\.odb +4 '

# Fail on what cannot be read or classified, each for its own reason
account 1 "an unknown master fails" "$work/mystery.odb"
expect_row "the unknown master is named" 'error: unknown master mystery_cell of wire3'
account 1 "an added cell with no class fails" "$work/unnamed.odb"
expect_row "the cell with no class is named" 'error: no class for extra_0'
account 1 "a hold buffer name on a NAND gate fails" "$work/wrong_master.odb"
expect_row "the wrong master is named" 'error: hold2 looks like a hold cell'
account 1 "a file that is not a database fails" "$work/text.odb"
expect_row "the unreadable file is named" 'error: cannot read .*text\.odb'
account 1 "a missing database fails" "$work/absent.odb"
expect_row "the missing file is named" 'error: cannot read .*absent\.odb'

if [ "$failures" -ne 0 ]; then
    echo "test_area_account: $failures failed"
    exit 1
fi
echo "test_area_account: all passed"
