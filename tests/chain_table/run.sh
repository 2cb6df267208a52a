#!/usr/bin/env bash
# Chain table generator test
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
script=${1:-$root/scripts/chain_table.py}
cases=$root/tests/cases/chain_table
build=${2:-$root/build/test/chain_table}
mkdir -p "$build"
failures=0

fail() {
    echo "FAIL $1"
    failures=$((failures + 1))
}

# Run the generator on the good case and compare both outputs
echo "case good: expecting a table and the chain order"
if python3 "$script" "$build/good_order.txt" --report "$cases/good.rpt" --table "$build/good_table.rst"; then
    if ! diff -u "$cases/good_table.rst" "$build/good_table.rst"; then
        fail "good: table differs from good_table.rst"
    elif ! diff -u "$cases/good.rpt" "$build/good_order.txt"; then
        fail "good: chain order differs from the report"
    else
        echo "PASS good"
    fi
else
    fail "good: generator stopped"
fi

# Run the bad cases, each must stop with its own message
expect_failure() {
    local name=$1 report=$2 message=$3
    echo "case $name: expecting '$message'"
    rm -f "$build/$name.rst"
    python3 "$script" "$build/$name.txt" --report "$report" --table "$build/$name.rst" 2> "$build/$name.err"
    local status=$?
    cat "$build/$name.err"
    if [ $status -eq 0 ]; then
        fail "$name: generator passed"
    elif ! grep -q -- "$message" "$build/$name.err"; then
        fail "$name: message '$message' missing"
    elif [ -e "$build/$name.rst" ]; then
        fail "$name: table written despite the failure"
    else
        echo "PASS $name"
    fi
}
expect_failure missing "$cases/absent.rpt" "cannot read"
expect_failure fields "$cases/bad_fields.rpt" "bad_fields.rpt:17: 5 fields expected"
expect_failure chain_gap "$cases/bad_chain_gap.rpt" "chain 5 missing"
expect_failure position_gap "$cases/bad_position_gap.rpt" "chain 11 has a gap, position 1 missing"
expect_failure position_twice "$cases/bad_position_twice.rpt" "chain 13 lists position 0 twice"
expect_failure header "$cases/bad_header.rpt" "bad_header.rpt:1: header"
expect_failure number "$cases/bad_number.rpt" "bad_number.rpt:28: chain and position must be whole numbers"
expect_failure domain "$cases/bad_domain.rpt" "clock domain 'core_clk'"
expect_failure duplicate "$cases/bad_duplicate.rpt" "already listed on line 20"
expect_failure chain_count "$cases/bad_chain_count.rpt" "chain 16 has no scan pads"
expect_failure latch_first "$cases/bad_latch_first.rpt" "chain 2 has a lockup latch ahead of its first cell"

if [ $failures -ne 0 ]; then
    echo "chain_table: $failures cases failed"
    exit 1
fi
echo "chain_table: all cases passed"
