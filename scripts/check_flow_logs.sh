#!/usr/bin/env bash
# Flow log check
set -euo pipefail

logs=$1
failed=0

# Report a pattern's hits in the flow's logs
check() {
  local name=$1 pattern=$2
  local hits
  hits=$(grep -hE "$pattern" "$logs"/*.log 2>/dev/null | sort | uniq -c | sort -rn || true)
  if [ -n "$hits" ]; then
    echo "FAIL $name:"
    echo "$hits" | head -n 10 | sed 's/^/    /'
    failed=$((failed + 1))
  else
    echo "PASS $name"
  fi
}

echo "flow logs: $logs"
ls "$logs"/*.log > /dev/null

# Count what the timer and the placers reported
check "unconstrained endpoints" 'There are [1-9][0-9]* (unconstrained endpoints|unclocked register)'
check "constraints matching nothing" "STA-[0-9]+\\] (port|pin|instance|cell|net|clock|lib cell|library)s? '[^']*' not found|no valid objects specified"
check "illegal macros" '\[(ERROR|WARNING) (MPL|DPL)-[0-9]+\].*([Mm]acro|overlap|outside)'
check "unconnected supplies" '\[(ERROR|WARNING) (PDN|PSM)-[0-9]+\].*([Uu]nconnected|not connected|floating)'
check "tool errors" '^\[ERROR '

# Note ports without a budget, which sign-off's own checks judge
grep -hE 'There are [1-9][0-9]* (input|output) ports missing' "$logs"/*.log 2>/dev/null | sort -u | sed 's/^/NOTE /' || true

echo "flow logs: $failed failed"
[ "$failed" -eq 0 ]
