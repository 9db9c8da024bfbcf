#!/bin/bash
# Pin order check against a swapped copy
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 3 ]; then
  echo "usage: $0 DEF CHAIN_REPORT PIN_PLAN [floorplan check options]" >&2
  exit 2
fi
def=$1
report=$2
plan=$3
shift 3
read -r first second <<< "${PIN_SWAP:-dm_re[3] dm_re[4]}"
work=${PIN_SWAP_WORK:-build/checks_demo}
copy=$work/$(basename "${def%.def}")_swapped.def
mkdir -p "$work"

# Pass on the original first
echo "pin swap: floorplan check of $def"
if ! python3 scripts/check_floorplan.py --def "$def" --chains "$report" --pin-plan "$plan" "$@" > "$work/original.log" 2>&1; then
  grep -E '^(FAIL|check_floorplan)' "$work/original.log" || tail -5 "$work/original.log"
  echo "pin swap: FAIL, the check does not pass on $def (see $work/original.log)"
  exit 1
fi
echo "pin swap: $def passes"

# Swap the places of two pins of one group
echo "pin swap: $first and $second swapped in $copy"
if ! python3 - "$def" "$copy" "$first" "$second" <<'EOF'
import re
import sys

source, target, first, second = sys.argv[1:]
text = open(source).read()
pins = re.search(r"^PINS \d+ ;.*?^END PINS", text, re.S | re.M)
if not pins:
    sys.exit("pin swap: no PINS section")
places = {}
for name in (first, second):
    statement = re.search(rf"^\s*- {re.escape(name)} .*?;", pins.group(0), re.S | re.M)
    place = statement and re.search(r"\+ (?:PLACED|FIXED) \( -?\d+ -?\d+ \)", statement.group(0))
    if not place:
        sys.exit(f"pin swap: {name} is not a placed pin")
    places[name] = (pins.start() + statement.start() + place.start(), place.group(0))
if places[first][1] == places[second][1]:
    sys.exit(f"pin swap: {first} and {second} stand at the same place")
# replace the later one first, so that the earlier offset holds
for name, other in sorted(((first, second), (second, first)), key=lambda pair: -places[pair[0]][0]):
    start, old = places[name]
    text = text[:start] + places[other][1] + text[start + len(old):]
open(target, "w").write(text)
print(f"pin swap: {first} {places[first][1]} and {second} {places[second][1]}")
EOF
then
  echo "pin swap: FAIL, the copy could not be made"
  exit 1
fi

# Fail on the copy, on the order of the swapped pins
status=0
python3 scripts/check_floorplan.py --def "$copy" --chains "$report" --pin-plan "$plan" "$@" > "$work/swapped.log" 2>&1 ||
  status=$?
grep -E '^(FAIL|check_floorplan)' "$work/swapped.log"
if [ "$status" -ne 1 ]; then
  echo "pin swap: FAIL, the check exits with $status on the swapped copy (see $work/swapped.log)"
  exit 1
fi
if ! grep -qF -- "in the plan's order by rising" "$work/swapped.log" ||
   ! grep -E "^FAIL: .* in the plan's order" "$work/swapped.log" | grep -qF -- "$first"; then
  echo "pin swap: FAIL, the check fails on the copy but not on the order of $first and $second"
  exit 1
fi
echo "pin swap: pass, the check fails on the swapped copy"
