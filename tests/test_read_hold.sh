#!/usr/bin/env bash
# The read answer's multicycle proof (tests/read_hold.sby): it must pass on
# the slave as it is, and fail on a copy whose rd_addr loads as the read
# starts, one axil_clk edge before rd_strobe, so that the answer would be
# taken two clk edges after the address changed.
set -euo pipefail
repo="$(cd "$(dirname "$0")/.." && pwd)"
work="${1:-$repo/build/checks/read_hold}"
rm -rf "$work"
mkdir -p "$work/good" "$work/bad"

prove() {
    local dir="$1" slave="$2"
    sed -e "s|^../rtl/frm_axil_slave.sv$|$slave|" -e "s|^read_hold_check.sv$|$repo/tests/read_hold_check.sv|" \
        "$repo/tests/read_hold.sby" > "$dir/read_hold.sby"
    (cd "$dir" && timeout 600 sby -f read_hold.sby > sby.log 2>&1) && grep -q "DONE (PASS" "$dir/sby.log"
}

if ! prove "$work/good" "$repo/rtl/frm_axil_slave.sv"; then
    echo "check-read-hold: FAIL, the proof did not pass on rtl/frm_axil_slave.sv ($work/good/sby.log)"
    exit 1
fi
echo "check-read-hold: proved on rtl/frm_axil_slave.sv"

if [ "${READ_HOLD_SELF_TEST:-1}" = 1 ]; then
    sed -e 's/if (ar_take) begin/if (read_start) begin/' "$repo/rtl/frm_axil_slave.sv" > "$work/bad/frm_axil_slave.sv"
    if cmp -s "$repo/rtl/frm_axil_slave.sv" "$work/bad/frm_axil_slave.sv"; then
        echo "check-read-hold: FAIL, the bad copy is not changed"
        exit 1
    fi
    if prove "$work/bad" "$work/bad/frm_axil_slave.sv"; then
        echo "check-read-hold: FAIL, the proof passed on a slave that loads rd_addr as the read starts"
        exit 1
    fi
    grep -q "DONE (FAIL" "$work/bad/sby.log" || { echo "check-read-hold: FAIL, the bad copy's proof did not end in FAIL"; exit 1; }
    echo "check-read-hold: fails, as it must, on a slave that loads rd_addr as the read starts"
fi
