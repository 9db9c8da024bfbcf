#!/bin/bash
# Spare rules check against faulty copies
set -uo pipefail
cd "$(dirname "$0")/.."

if [ $# -ne 5 ]; then
  echo "usage: $0 DEF CHAIN_REPORT PIN_PLAN SPARE_PREFIX SPARE_RULES" >&2
  exit 2
fi
def=$1
report=$2
plan=$3
prefix=$4
rules=$5
work=${SPARE_FAULT_WORK:-build/checks_demo}
mkdir -p "$work"
check() {
  python3 scripts/check_floorplan.py --def "$1" --chains "$report" --pin-plan "$plan" --spare-prefix "$prefix" \
    --spare-rules "$rules" > "$2" 2>&1
}

# Pass on the original first
echo "spare faults: floorplan check of $def"
if ! check "$def" "$work/original.log"; then
  grep -E '^(FAIL|check_floorplan)' "$work/original.log" || tail -5 "$work/original.log"
  echo "spare faults: FAIL, the check does not pass on $def (see $work/original.log)"
  exit 1
fi
echo "spare faults: $def passes"

# Write the faulty copies
python3 - "$def" "$work" "$prefix" "$rules" <<'PYTHON' || { echo "spare faults: FAIL, no faulty copy written"; exit 1; }
import re
import sys

path, work, prefix, rules = sys.argv[1:]
text = open(path).read()
dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
match = re.search(r"(?ms)^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text)
components = [item for item in match.group(2).split(";") if item.strip()]

# Take out the first cluster in a channel, with its pins on the nets
channels = [line.split() for line in open(rules) if line.startswith("clusters-in")]
x0, y0, x1, y1 = (round(float(v) * dbu) for v in channels[0][2:6])
victim = None
for item in components:
    found = re.search(rf"- ({re.escape(prefix)}\d+_\d+_)\S+ \S+.*?\( (-?\d+) (-?\d+) \)", item, re.S)
    if found and x0 <= int(found.group(2)) <= x1 and y0 <= int(found.group(3)) <= y1:
        victim = found.group(1)
        break
if victim is None:
    sys.exit(f"no cluster in {channels[0][1]}")
kept = [item for item in components if not re.search(rf"- {re.escape(victim)}\S+ ", item)]
nets = re.search(r"(?ms)^NETS \d+ ;.*?^END NETS", text).group(0)
nets = re.sub(rf"\( {re.escape(victim)}\S+ \S+ \)", "", nets)
copy = text[:match.start()] + f"COMPONENTS {len(kept)} ;" + ";".join(kept) + ";\nEND COMPONENTS" + text[match.end():]
copy = re.sub(r"(?ms)^NETS \d+ ;.*?^END NETS", lambda _: nets, copy)
open(f"{work}/cluster_removed.def", "w").write(copy)
print(f"spare faults: {victim}* taken out of {work}/cluster_removed.def ({len(components) - len(kept)} cells)")

# Move one logic cell into the first blocked rows
blocked = [line.split() for line in open(rules) if line.startswith("blocked")][-1]
bx0, by0 = (round(float(v) * dbu) for v in blocked[2:4])
for index, item in enumerate(components):
    found = re.search(r"- (\S+) (sg13g2_(?:nand2|nor2|inv|buf)_1) \+ PLACED \( (-?\d+) (-?\d+) \) (\S+)", item)
    if found and not found.group(1).startswith(prefix):
        moved = item.replace(f"( {found.group(3)} {found.group(4)} ) {found.group(5)}",
                             f"( {bx0 + 100 * dbu} {by0} ) N")
        break
copy = text[:match.start()] + f"COMPONENTS {len(components)} ;" + ";".join(components[:index] + [moved] + components[index + 1:]) \
    + ";\nEND COMPONENTS" + text[match.end():]
open(f"{work}/cell_blocked.def", "w").write(copy)
print(f"spare faults: {found.group(1)} moved into the rows {blocked[1]} in {work}/cell_blocked.def")
PYTHON

# Each copy must fail on its own rule
status=0
for fault in cluster_removed:"spare clusters:" cluster_removed:"holds at least" cell_blocked:"no cell in the blocked rows"; do
  name=${fault%%:*}
  rule=${fault#*:}
  if check "$work/$name.def" "$work/$name.log"; then
    echo "spare faults: FAIL, $work/$name.def passes"
    status=1
  elif grep -q "^FAIL: .*$rule" "$work/$name.log"; then
    echo "spare faults: $name fails as it must: $(grep -m1 "^FAIL: .*$rule" "$work/$name.log")"
  else
    echo "spare faults: FAIL, $work/$name.def fails, but not on '$rule'"
    status=1
  fi
done
[ $status = 0 ] && echo "spare faults: every faulty copy fails"
exit $status
