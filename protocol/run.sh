#!/bin/bash
# usage: protocol/run.sh [--expect-error] [--model FILE]...
set -euo pipefail
cd "$(dirname "$0")/.."

models=()
expect_error=0
while [ $# -gt 0 ]; do
    case "$1" in
        --model) models+=("$2"); shift 2 ;;
        --expect-error) expect_error=1; shift ;;
        *.m) models+=("$1"); shift ;;
        *) echo "usage: $0 [--expect-error] [--model FILE]..." >&2; exit 2 ;;
    esac
done
if [ ${#models[@]} -eq 0 ]; then
    models=(protocol/messages.m protocol/pipeline.m)
fi

# tools
if ! command -v rumur >/dev/null; then
    if [ "$(id -u)" -ne 0 ]; then
        echo "FAIL rumur is not installed (apt-get install rumur)"
        exit 1
    fi
    apt-get update -qq
    DEBIAN_FRONTEND=noninteractive apt-get install -y -qq rumur >/dev/null
fi
for tool in rumur cc timeout; do
    command -v "$tool" >/dev/null || { echo "FAIL missing tool: $tool"; exit 1; }
done

mkdir -p build/protocol
work=$(mktemp -d build/protocol/run.XXXXXX)
trap 'rm -rf "$work"' EXIT

# one model at a time, four threads each
failed=0
for model in "${models[@]}"; do
    [ -f "$model" ] || { echo "FAIL $model: no such file"; failed=1; continue; }
    name=$(basename "$model" .m)
    log=build/protocol/$name.log

    if ! rumur --threads 4 --output "$work/$name.c" "$model" > "$log" 2>&1 \
        || ! cc -O2 -mcx16 -o "$work/$name" "$work/$name.c" -lpthread >> "$log" 2>&1; then
        tail -n 20 "$log"
        echo "FAIL $model: does not build, log in $log"
        failed=1
        continue
    fi

    start=$(date +%s)
    status=0
    timeout 300 "$work/$name" > "$log" 2>&1 || status=$?
    seconds=$(( $(date +%s) - start ))
    # a search that stops early leaves no summary line, so grep may find nothing
    summary=$(grep -E '^\s*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -n 1 | sed -E 's/^\s+//; s/ in [0-9]+s\.$//' || true)
    error=$(grep -A 2 'error trace for the error' "$log" | sed -n 3p | sed -E 's/^\s+//' || true)

    if [ $status -eq 124 ]; then
        echo "FAIL $model: no result within 300 s, log in $log"
        failed=1
    elif [ $expect_error -eq 1 ]; then
        if [ $status -ne 0 ] && grep -q 'error(s) found' "$log" && [ -n "$error" ]; then
            echo "ok $model: error reported as expected ($error), $summary, $seconds s"
        else
            echo "FAIL $model: exit $status without the expected error report, log in $log"
            failed=1
        fi
    elif [ $status -eq 0 ] && grep -q '^\s*No error found\.' "$log" && [ -n "$summary" ]; then
        echo "ok $model: $summary, $seconds s"
    else
        if [ -n "$error" ]; then echo "$error"; fi
        echo "FAIL $model: exit $status, log in $log"
        failed=1
    fi
done
exit $failed
