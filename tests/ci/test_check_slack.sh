#!/usr/bin/env bash
# Slack gate on good and bad inputs
set -uo pipefail

cd "$(dirname "$0")/../.."
cases=$(mktemp -d)
failed=0

# Run the gate on one case and compare its verdict
expect() {
  local name=$1 want=$2 slack=$3 pending=$4 level=${5:-ginan_gc}
  printf '%b' "$slack" > "$cases/$name.slack"
  printf '%b' "$pending" > "$cases/$name.pending"
  if python3 scripts/check_slack.py --level "$level" "$cases/$name.slack" "$cases/$name.pending" > "$cases/$name.log" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if [ "$got" = "$want" ]; then
    echo "test: $name gives $got as expected"
  else
    cat "$cases/$name.log"
    echo "test: $name gives $got, expected $want"
    failed=1
  fi
}

expect met pass "setup 3.1\nhold 1.2\n" "# nothing open\n"
expect setup_unlisted fail "setup -5.6\nhold 1.2\n" "ginan_gc:ir   4.67%\n"
expect hold_unlisted fail "setup 3.1\nhold -1.1\n" ""
expect listed pass "setup -5.6\nhold -1.1\n" "route-slack-ginan_gc   setup -5.6 ps\n"
expect unreadable fail "setup about zero\nhold 1.2\n" ""
expect missing_hold fail "setup 3.1\n" ""
expect other_level fail "setup -2.0\nhold 1.2\n" "route-slack-ginan_gc   setup -5.6 ps\n" ginan_slice
expect slice_listed pass "setup -2.0\nhold 1.2\n" "route-slack-ginan_slice   setup -2.0 ps\n" ginan_slice

rm -rf "$cases"
if [ "$failed" -ne 0 ]; then
  echo "test: slack gate test FAILED"
  exit 1
fi
echo "test: slack gate test passed"
