#!/usr/bin/env python3
# static drop of the tile and the top, added and scaled to 1.25 times full load
#   python3 scripts/measure/ir_sum.py TILE_REPORT TOP_REPORT (report.json of each level's sign-off run)
# Both reports must come from runs on the full-load workload, which is the
# configurations' default.
import json
import math
import sys

LIMIT_PCT = 3.0
SCALE = 1.25


def drop_pct(path, level):
    with open(path) as handle:
        try:
            report = json.load(handle)
        except ValueError as error:
            raise ValueError(f"{path} is not a report ({error})")
    if not isinstance(report, dict) or report.get("top") != level:
        raise ValueError(f"{path} is not a report on {level}")

    # signoff writes the figure only once every supply net is solved, so a
    # check that failed on its own level's share still gives a true figure
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict):
        raise ValueError(f"{path} has no ir check")
    if check.get("status") not in ("pass", "fail", "open"):
        raise ValueError(f"the ir check in {path} is {check.get('status')}")
    figure = check.get("figures", {}).get("ir_drop_pct", {})
    value = figure.get("value") if isinstance(figure, dict) else None
    if not isinstance(value, (int, float)) or isinstance(value, bool) or not math.isfinite(value):
        raise ValueError(f"{path} has no ir_drop_pct")
    return float(value), check["status"]


def main():
    if len(sys.argv) != 3:
        print("measure ir_sum: cannot run (usage: ir_sum.py TILE_REPORT TOP_REPORT)")
        return 2
    try:
        tile, tile_status = drop_pct(sys.argv[1], "fei_tile")
        top, top_status = drop_pct(sys.argv[2], "fei_top")
    except (OSError, ValueError, AttributeError, TypeError) as error:
        print(f"measure ir_sum: cannot run ({error})")
        return 2

    # the worst rail of each level is taken, which bounds the sum on any one rail
    total = SCALE * (tile + top)
    verdict = "pass" if total <= LIMIT_PCT else "miss"
    print(f"tile {tile:.3f}% (ir check {tile_status}), top {top:.3f}% (ir check {top_status}) at full load")
    print(f"measure ir_sum: {total:.3f}% at {SCALE} times full load (target at most {LIMIT_PCT:.0f}%): {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
