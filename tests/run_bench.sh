#!/usr/bin/env bash
# usage: tests/run_bench.sh LOG_DIR BUDGET_S REGEX|+PLUSARGS -- COMMAND...
set -u -o pipefail

log_dir=$1
budget=$2
filter=$3
shift 3
[ "${1:-}" = "--" ] && shift
if [ $# -eq 0 ]; then
    echo "run_bench: no command" >&2
    exit 2
fi

mkdir -p "$log_dir"
# a selection that starts with + is one run of its own
if [ "${filter#+}" != "$filter" ]; then
    runs=("$filter")
else
    mapfile -t runs < <(python3 -c '
import json, re, sys
bench = json.load(open("designs/drb.json"))["bench"]
for entry in bench["plusargs"]:
    if re.search(sys.argv[1], entry):
        print(entry)
' "$filter") || { echo "run_bench: cannot read designs/drb.json" >&2; exit 2; }
fi
if [ ${#runs[@]} -eq 0 ]; then
    echo "run_bench: no run matches $filter" >&2
    exit 2
fi

failed=0
total=0
printf '%-26s %8s  %s\n' run seconds result
for entry in "${runs[@]}"; do
    name=$(echo "$entry" | sed -e 's/^+//' -e 's/ +/,/g')
    log="$log_dir/$name.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$@" $entry +period_ns=8.333 > "$log" 2>&1
    status=$?
    seconds=$(echo "$(date +%s.%N) - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    # the simulator's own closing lines start with a dash
    last=$(grep -v '^- ' "$log" | tail -n 1)
    if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
        result=PASS
    else
        result="FAIL (exit $status)"
        failed=$((failed + 1))
    fi
    printf '%-26s %8.2f  %s\n' "$name" "$seconds" "$result"
    grep -h '^FIGURE' "$log" | grep -v '^FIGURE cycles' | sed 's/^/    /'
done
printf '%-26s %8.2f\n' total "$total"

echo "$(( ${#runs[@]} - failed )) passed, $failed failed"
if [ "$budget" != 0 ] && [ "$(echo "$total > $budget" | bc)" = 1 ]; then
    echo "run_bench: $total s is over the budget of $budget s"
    exit 1
fi
[ $failed -eq 0 ]
