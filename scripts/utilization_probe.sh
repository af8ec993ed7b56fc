#!/bin/sh
# Utilization probe: the routed utilization rule against the pending row on copies of the final layout

# Usage: utilization_probe.sh KEY PENDING DEF DIR THREADS TARGET POINTS
# Runs the floorplan check with the band TARGET ± POINTS% on five cases and passes only if each ends as it must:
#   no row           the final layout, with a copy of the pending list without the row        fails
#   over             a copy moved to the row's figure plus its tolerance plus 0.10 points      fails
#   within           a copy moved to the row's figure plus half its tolerance                   passes
#   below            a copy moved to 0.10 points below the band                                 fails
#   row unread       the final layout, with a copy of the row without its tolerance             fails
# A case that fails must fail on the utilization rule alone.
set -u
key=$1
pending=$2
def=$3
dir=$4
threads=$5
target=$6
points=$7
tag="utilization probe:"

rm -rf "$dir" && mkdir -p "$dir"
rows=$(awk -v key="$key" '$1 == key' "$pending" | wc -l)
if [ "$rows" -ne 1 ]; then echo "$tag FAIL, $rows rows $key in $pending, one expected"; exit 1; fi
row=$(awk -v key="$key" '$1 == key' "$pending")
listed=$(echo "$row" | sed -n 's/.*[^0-9.]\([0-9][0-9.]*\)% routed.*/\1/p')
tolerance=$(echo "$row" | sed -n 's/.*tolerance \([0-9][0-9.]*\) points.*/\1/p')
if [ -z "$listed" ] || [ -z "$tolerance" ]; then echo "$tag FAIL, row $key unread"; exit 1; fi
echo "$tag row $key lists ${listed}% routed, tolerance $tolerance points"

awk -v key="$key" '$1 != key' "$pending" > "$dir/pending_without_row"
awk -v key="$key" '$1 == key { sub(/tolerance [0-9.]+ points/, "") } { print }' "$pending" > "$dir/pending_unread"

failed=0
# check CASE DEF PENDING EXPECTED(pass|fail)
check() {
    log="$dir/$1.log"
    CHECK_DEF=$2 CHECK_PENDING=$3 CHECK_UTILIZATION_TARGET=$target CHECK_UTILIZATION_POINTS=$points \
        CHECK_UTILIZATION_STAGE=routed CHECK_UTILIZATION_PENDING=$key \
        openroad -exit -no_splash -threads "$threads" scripts/check_floorplan.tcl > "$log" 2>&1
    status=$?
    grep -E "^check: (FAIL|pass) +utilization" "$log" | sed "s/^/  $1: /"
    fails=$(grep -c "^check: FAIL" "$log")
    others=$(grep "^check: FAIL" "$log" | grep -vc "^check: FAIL  utilization")
    if [ "$4" = fail ] && [ "$status" -eq 1 ] && [ "$others" -eq 0 ] && [ "$fails" -eq 1 ]; then
        echo "$tag $1: failed on the utilization rule alone, as it must"
    elif [ "$4" = pass ] && [ "$status" -eq 0 ] && [ "$fails" -eq 0 ]; then
        echo "$tag $1: passed, as it must"
    else
        echo "$tag $1: FAIL, exit $status with $fails failed rules ($others other than utilization), expected to $4"
        failed=1
    fi
}
# copy NAME PERCENT
copy() {
    PROBE_DEF=$def PROBE_OUT=$dir/$1.def PROBE_TO=$2 \
        openroad -exit -no_splash -threads "$threads" scripts/utilization_probe.tcl > "$dir/$1_copy.log" 2>&1
    status=$?
    grep "utilization probe:" "$dir/$1_copy.log"
    if [ "$status" -ne 0 ] || [ ! -s "$dir/$1.def" ]; then echo "$tag FAIL, no copy $1 (exit $status)"; exit 1; fi
}

check no_row "$def" "$dir/pending_without_row" fail
copy over "$(awk -v a="$listed" -v b="$tolerance" 'BEGIN { printf "%.4f", a + b + 0.10 }')"
check over "$dir/over.def" "$pending" fail
copy within "$(awk -v a="$listed" -v b="$tolerance" 'BEGIN { printf "%.4f", a + b / 2 }')"
check within "$dir/within.def" "$pending" pass
copy below "$(awk -v a="$target" -v b="$points" 'BEGIN { printf "%.4f", a - b - 0.10 }')"
check below "$dir/below.def" "$pending" fail
check row_unread "$def" "$dir/pending_unread" fail

if [ "$failed" -ne 0 ]; then echo "$tag FAIL"; exit 1; fi
echo "$tag PASS, the rule failed without the row, over the row's tolerance, below the band and on an unread row"
