#!/usr/bin/env python3
# ============================================================================
# check_ir_sum.py
# Static IR drop of both levels against the total
# ============================================================================
"""Usage: check_ir_sum.py LIMIT_PCT TILE_REPORT TOP_REPORT

Each report is the report.json of a whole sign-off run. The tile's drop
adds to the top's, which is measured down to the tile pins.
"""

import json
import sys


def drop(path):
    with open(path) as handle:
        report = json.load(handle)
    check = report["checks"]["ir"]
    if check["status"] != "pass":
        raise ValueError(f"{path}: the ir check is {check['status']}")
    return report["name"], float(check["figures"]["ir_drop_pct"]["value"])


def main():
    if len(sys.argv) != 4:
        print(__doc__)
        return 2
    limit = float(sys.argv[1])
    try:
        levels = [drop(path) for path in sys.argv[2:]]
    except (OSError, KeyError, TypeError, ValueError) as error:
        print(f"FAIL  ir sum  cannot read a report: {error}")
        return 1
    total = sum(value for _, value in levels)
    parts = " + ".join(f"{name} {value:.3f}%" for name, value in levels)
    verdict = "PASS" if total <= limit else "FAIL"
    print(f"{verdict}  ir sum  {parts} = {total:.3f}% (at most {limit}%)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
