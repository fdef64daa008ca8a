#!/usr/bin/env python3
# idle and partial-load power against full load, at TT, for the eight tiles and the whole design
#   python3 scripts/measure/power_ratios.py [--run] [--cores N] [--reports PREFIX] [--top-database ODB]
# With --run, the sign-off power runs are made first, two at a time, each
# into PREFIX_LEVEL_NAME with its log beside it. The top's runs are made and
# read only once its final database exists.
import argparse
import json
import math
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

IDLE_LIMIT_PCT = 18.0
PARTIAL_LIMIT_PCT = 30.0
TILES = 8
LOADED_TILES = 2

# the bench's runs as the tile (dut.u_tile0) sees them
TILE_RUNS = {
    "workload": "workload",
    "idle": "idle",
    "loaded": "partial +ports=0,1",
    "disabled": "partial",
}
TOP_RUNS = {
    "workload": "workload",
    "idle": "idle",
    "partial": "partial",
}


def run(prefix, level, name, workload, cores):
    command = ["signoff", "run", f"signoff/fei_{level}.toml", "--only", "power",
               "-D", f"workload={workload}", "-j", str(cores), "--out", f"{prefix}_{level}_{name}"]
    os.makedirs(os.path.dirname(prefix) or ".", exist_ok=True)
    with open(f"{prefix}_{level}_{name}.log", "w") as handle:
        return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode


def figures(prefix, level, name):
    path = f"{prefix}_{level}_{name}/report.json"
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise ValueError(f"{path} cannot be read ({error})")
    if not isinstance(report, dict) or report.get("top") != f"fei_{level}":
        raise ValueError(f"{path} is not a report on fei_{level}")
    check = report.get("checks", {}).get("power")
    status = check.get("status", "missing") if isinstance(check, dict) else "missing"
    if status != "pass":
        raise ValueError(f"the power check in {path} is {status}")
    values = {}
    for key in ("power_mw", "macro_power_mw", "workload_ns"):
        figure = check.get("figures", {}).get(key)
        values[key] = figure.get("value") if isinstance(figure, dict) else None
        if not isinstance(values[key], (int, float)) or isinstance(values[key], bool) or not math.isfinite(values[key]):
            raise ValueError(f"{path} has no {key}")
    return values


def result(name, share, limit):
    verdict = "pass" if share <= limit else "miss"
    print(f"measure {name}: {share:.1f}% of full load (target at most {limit:.0f}%): {verdict}")
    return 0 if verdict == "pass" else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", action="store_true")
    parser.add_argument("--cores", type=int, default=1)
    parser.add_argument("--reports", default="build/signoff/measure", help="prefix of the run folders")
    parser.add_argument("--top-database", default="build/fei_top/final.odb")
    options = parser.parse_args()
    prefix = options.reports
    top_ready = os.path.exists(options.top_database)

    if options.run:
        jobs = [("tile", name, workload) for name, workload in TILE_RUNS.items()]
        if top_ready:
            jobs += [("top", name, workload) for name, workload in TOP_RUNS.items()]
        with ThreadPoolExecutor(max_workers=2) as pool:
            codes = list(pool.map(lambda job: run(prefix, *job, options.cores), jobs))
        for (level, name, _), code in zip(jobs, codes):
            if code != 0:
                print(f"note: the power run {prefix}_{level}_{name} exited {code}")

    try:
        tile = {name: figures(prefix, "tile", name) for name in TILE_RUNS}
        if tile["workload"]["power_mw"] <= 0:
            raise ValueError("the tile's full-load power is not above zero")
    except (ValueError, AttributeError, TypeError) as error:
        print(f"measure idle_power tiles: cannot run ({error})")
        print(f"measure partial_power tiles: cannot run ({error})")
        return 2
    for name in TILE_RUNS:
        print(f"tile 0 {name:9s} {tile[name]['power_mw']:8.3f} mW over {tile[name]['workload_ns']:.0f} ns")
    tile_full = TILES * tile["workload"]["power_mw"]
    tile_idle = TILES * tile["idle"]["power_mw"]
    tile_partial = LOADED_TILES * tile["loaded"]["power_mw"] + (TILES - LOADED_TILES) * tile["disabled"]["power_mw"]
    worst = max(result("idle_power tiles", 100.0 * tile_idle / tile_full, IDLE_LIMIT_PCT),
                result("partial_power tiles", 100.0 * tile_partial / tile_full, PARTIAL_LIMIT_PCT))

    # the top's report counts each tile as its own full-load run, and the
    # memories are macros too, so only the top's own cells are taken from it
    try:
        if not top_ready:
            raise ValueError(f"{options.top_database} does not exist")
        top = {name: figures(prefix, "top", name) for name in TOP_RUNS}
    except (ValueError, AttributeError, TypeError) as error:
        print(f"measure idle_power: cannot run ({error})")
        print(f"measure partial_power: cannot run ({error})")
        return 2
    own = {name: top[name]["power_mw"] - top[name]["macro_power_mw"] for name in TOP_RUNS}
    for name in TOP_RUNS:
        print(f"top own {name:9s} {own[name]:8.3f} mW over {top[name]['workload_ns']:.0f} ns")
    full = own["workload"] + tile_full
    return max(worst,
               result("idle_power", 100.0 * (own["idle"] + tile_idle) / full, IDLE_LIMIT_PCT),
               result("partial_power", 100.0 * (own["partial"] + tile_partial) / full, PARTIAL_LIMIT_PCT))


if __name__ == "__main__":
    sys.exit(main())
