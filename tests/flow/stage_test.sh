#!/usr/bin/env bash
# Stage keys of flow/stage.py: kept on a new date, run again on new content or a changed
# output, and never stamped after a failed or incomplete run.
set -uo pipefail
stage=$(cd "$(dirname "$0")/../.." && pwd)/flow/stage.py
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$work"
failures=0

expect() {
  local label=$1 pattern=$2
  shift 2
  local output
  output=$("$@" 2>&1)
  if grep -q -- "$pattern" <<<"$output"; then
    echo "PASS $label"
  else
    echo "FAIL $label: wanted '$pattern', got:"
    echo "$output"
    failures=$((failures + 1))
  fi
}

run_stage() {
  python3 "$stage" copy --stamps stamps --inputs input.txt --outputs output.txt -- "$@"
}

echo one > input.txt
expect "first run" "copy: done" run_stage sh -c 'cp input.txt output.txt'
expect "same content" "kept" run_stage sh -c 'echo ran; cp input.txt output.txt'
touch -d tomorrow input.txt
expect "new date only" "kept" run_stage sh -c 'echo ran; cp input.txt output.txt'
echo two > input.txt
expect "new content" "^ran$" run_stage sh -c 'echo ran; cp input.txt output.txt'
echo edited > output.txt
expect "changed output" "^ran$" run_stage sh -c 'echo ran; cp input.txt output.txt'
echo three > input.txt
expect "failed command" "failed with status 1" run_stage false
expect "no stamp after a failure" "^ran$" run_stage sh -c 'echo ran; cp input.txt output.txt'
rm output.txt
echo four > input.txt
expect "missing output" "no output.txt after the run" run_stage true
expect "missing input" "input absent.txt is missing" \
  python3 "$stage" copy --stamps stamps --inputs absent.txt --outputs output.txt -- true

if [ "$failures" -eq 0 ]; then
  echo "stage keys: all cases pass"
else
  echo "stage keys: $failures cases fail"
  exit 1
fi
