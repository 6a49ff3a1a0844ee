#!/usr/bin/env python3
# ============================================================================
# ir_split.py : static drop of a partition and of the top, added per rail
# ============================================================================
#
# ir_split.py TOP_DIR PARTITION_DIR...
#
# Each folder is the output of a sign-off run, whose ir/NET.log holds the
# worst static drop of that rail. The drop inside a partition adds to the
# drop of the top's grid at the partition's pins, so the worst partition and
# the top together must stay within the 3% of specification section 12. The
# shares of 0.4% and 2.6% are printed beside the sum for information; each
# level's own limit is judged by the sign-off command.
#
# Every item prints PASS or FAIL. A missing log or a log without its figure
# fails the item, and any failure makes the exit status 1.

import re
import sys
from pathlib import Path

RAILS = ("VDD", "VSS")
TOTAL_PCT = 3.0
SHARE_PCT = {"partition": 0.4, "top": 2.6}
DROP = re.compile(r"^Percentage drop\s*:\s*([0-9.eE+-]+)\s*%\s*$")


def rail_drop(folder, rail):
    """Worst drop of one rail in percent, or an error text."""
    log = Path(folder) / "ir" / f"{rail}.log"
    if not log.is_file():
        return None, f"no {log}"
    found = [m.group(1) for m in map(DROP.match, log.read_text().splitlines()) if m]
    if len(found) != 1:
        return None, f"{len(found)} drop figures in {log}, expected 1"
    return float(found[0]), None


def main(argv):
    if len(argv) < 3:
        print("usage: ir_split.py TOP_DIR PARTITION_DIR...", file=sys.stderr)
        return 2
    top, partitions = argv[1], argv[2:]
    failed = False
    for rail in RAILS:
        top_pct, error = rail_drop(top, rail)
        if error:
            print(f"FAIL {rail} split: cannot be measured: {error}")
            failed = True
            continue
        worst, worst_name = None, None
        for folder in partitions:
            pct, error = rail_drop(folder, rail)
            if error:
                print(f"FAIL {rail} split: cannot be measured: {error}")
                failed = True
                worst = None
                break
            name = Path(folder).name
            print(f"     {rail} {name}: {pct:.2f}% (share {SHARE_PCT['partition']}%)")
            if worst is None or pct > worst:
                worst, worst_name = pct, name
        else:
            print(f"     {rail} top: {top_pct:.2f}% (share {SHARE_PCT['top']}%)")
            total = top_pct + worst
            verdict = "PASS" if total <= TOTAL_PCT else "FAIL"
            failed |= verdict == "FAIL"
            print(f"{verdict} {rail} split: {top_pct:.2f}% at the top and {worst:.2f}% "
                  f"in {worst_name} add to {total:.2f}% (limit {TOTAL_PCT}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
