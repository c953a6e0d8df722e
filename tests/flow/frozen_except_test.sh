#!/usr/bin/env bash
# Frozen exceptions of flow/frozen_except.py: the ECO's registers and removed cells, base
# cells that a later stage moved or removed, none of the cells that a stage added, and a
# failure on a report whose counts disagree with its lines.
set -uo pipefail
script=$(cd "$(dirname "$0")/../.." && pwd)/flow/frozen_except.py
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$work"
failures=0

result() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"
  else
    echo "FAIL $2"
    failures=$((failures + 1))
  fi
}

cat > splice.toml <<'EOF'
[frozen]
keep = ["placement"]
except = [
 "old_entry"
]
EOF

cat > eco.rpt <<'EOF'
cells added 3
cells moved 1
cells removed 2
inputs rewired 4

added splice_1 sg13g2_dfrbpq_1
added splice_2 sg13g2_nand2_1
added splice_3 sg13g2_sdfrbpq_1
moved _100_
removed _200_
removed _201_
splice_1 on clock_leaf_3, 4 sinks, 12.0 um from its sinks
EOF

cat > round_1.rpt <<'EOF'
added hold1 sg13g2_buf_1
moved _300_
moved splice_2
resized _300_ sg13g2_inv_1 sg13g2_inv_2
removed _400_
cells added 1
cells moved 2
cells resized 1
cells removed 1
EOF

cat > round_2.rpt <<'EOF'
moved hold1
moved _300_
cells added 0
cells moved 2
cells resized 0
cells removed 0
EOF

python3 "$script" --toml splice.toml eco.rpt round_1.rpt round_2.rpt >/dev/null
result $? "reports read"
entries=$(python3 -c "import tomllib; print(' '.join(tomllib.load(open('splice.toml', 'rb'))['frozen']['except']))")
[ "$entries" = "splice_1 splice_3 _200_ _201_ _100_ _300_ _400_" ]
result $? "exceptions are the registers, removed and moved base cells (got: $entries)"

sed 's/^cells moved 2$/cells moved 3/' round_1.rpt > round_1_bad.rpt
python3 "$script" --toml splice.toml eco.rpt round_1_bad.rpt >/dev/null 2>&1
[ $? -ne 0 ]
result $? "a count that differs from the listed cells fails"

grep -v '^cells removed' round_2.rpt > round_2_bad.rpt
python3 "$script" --toml splice.toml eco.rpt round_1.rpt round_2_bad.rpt >/dev/null 2>&1
[ $? -ne 0 ]
result $? "a report without a count fails"

python3 "$script" --toml splice.toml eco.rpt missing.rpt >/dev/null 2>&1
[ $? -ne 0 ]
result $? "a missing report fails"

echo "$failures failed"
[ "$failures" -eq 0 ]
