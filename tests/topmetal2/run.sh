#!/usr/bin/env bash
# The TopMetal2 wide-space check (scripts/topmetal2_wide_space.py) on layouts of known outcome, written by
# tests/cases/topmetal2/make_cases.py: it must fail with one TM2.bR marker where a line wider than 5.0 um stands
# under 5.0 um from another over more than 50 um, and pass at 5.0 um, on a 40 um run and between lines of 5.0 um.
set -euo pipefail
cd "$(dirname "$0")/../.."
: "${PYTHON_EXE:?PYTHON_EXE is not set}"
work=build/tests/topmetal2
rm -rf "$work" && mkdir -p "$work"
"$PYTHON_EXE" tests/cases/topmetal2/make_cases.py "$work/cases"
status=0
expect() {
    local case=$1 want=$2 got
    if python3 scripts/topmetal2_wide_space.py "$work/cases/$case.gds" --top lipari_tm2_case --out "$work/$case" \
        --threads 1 --limit 600 >"$work/$case.log" 2>&1; then got=pass; else got=fail; fi
    tail -1 "$work/$case.log"
    if [ "$got" = "$want" ] && { [ "$want" = pass ] || grep -q '^TOPMETAL2 FAIL: 1 TM2.bR markers' "$work/$case.log"; }; then
        echo "topmetal2: $case: $got, as expected"
    else
        echo "topmetal2: $case: $got, expected $want$([ "$want" = fail ] && echo ' with one TM2.bR marker')"
        status=1
    fi
}
expect ring_4um fail
expect strap_4um fail
expect ring_5um pass
expect short_4um pass
expect narrow_2um pass
if [ $status -eq 0 ]; then echo "topmetal2: PASS"; else echo "topmetal2: FAIL"; fi
exit $status
