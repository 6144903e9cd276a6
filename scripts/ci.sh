#!/usr/bin/env bash
# Runs each continuous-integration step, keeps going after a failure, and
# ends on one line with the counts.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failed_steps=""

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$SECONDS
    if "$@" >"$log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        failed_steps="$failed_steps $name"
        echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
        tail -n 25 "$log" | sed 's/^/    /'
    fi
}

while read -r name command; do
    [ -z "$name" ] && continue
    case $name in \#*) continue ;; esac
    step "$name" bash -c "$command"
done < scripts/ci_steps.txt

[ -n "$failed_steps" ] && echo "failed:$failed_steps"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
