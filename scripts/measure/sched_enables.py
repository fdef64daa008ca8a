#!/usr/bin/env python3
# cycles in which each schedule memory is enabled, in the bench's idle and full-load runs
#   python3 scripts/measure/sched_enables.py [--cores N] [--build DIR] [--logs DIR]
# The bench is built from RTL with tb/sched_monitor.sv beside it, which counts
# the chip enables by hierarchical name and prints them at the end of a run.
# --logs judges the run logs kept in DIR instead of building and running.
import argparse
import json
import os
import re
import subprocess
import sys

LOAD_LIMIT_PCT = 2.0
MEMORIES = 8
KIT_CELLS = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v")
MEMORY_MODEL = "tb/models/fakeram_256x64.v"
# the kit's model of this flop is built from primitives that Verilator does not
# evaluate, so the reset synchronizers would release a ring_clk edge early
FLOP_MODEL = "tb/models/DFFASRHQNx1_ASAP7_75t_R.v"
COUNT = re.compile(r"^sched_monitor: memory (\d) enabled in (\d+) of (\d+) cycles, (\d+) of (\d+) with traffic$", re.M)


def build(folder, cores):
    with open("designs/fei_top.json") as handle:
        design = json.load(handle)
    sources = design["files"] + [MEMORY_MODEL, FLOP_MODEL] + design["bench"]["files"] + ["tb/sched_monitor.sv"]
    for path in sources + [KIT_CELLS]:
        if not os.path.exists(path):
            raise RuntimeError(f"{path} is missing")

    # the kit's cells come in as a library, so that its unused cells add no tops
    command = ["verilator", "--binary", "--timing", "-j", str(cores), "--timescale", "1ns/1ps",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTITOP",
               "--Mdir", f"{folder}/obj", "-o", "bench", "-v", KIT_CELLS] + sources
    with open(f"{folder}/build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=3600).returncode != 0:
            raise RuntimeError(f"the bench did not build, see {folder}/build.log")


def run(folder, test):
    with open(f"{folder}/{test}.log", "w") as handle:
        subprocess.run([f"{folder}/obj/bench", f"+test={test}", "+period_ns=1"],
                       stdout=handle, stderr=subprocess.STDOUT, timeout=600)


def count(folder, test):
    log = f"{folder}/{test}.log"
    with open(log) as handle:
        text = handle.read()
    if not re.search(r"^BENCH PASS$", text, re.M) or "BENCH FAIL" in text:
        raise RuntimeError(f"run {test} did not pass, see {log}")
    found = COUNT.findall(text)
    if sorted(int(row[0]) for row in found) != list(range(MEMORIES)):
        raise RuntimeError(f"run {test} printed no count for every memory, see {log}")
    counts = {int(memory): tuple(int(value) for value in values) for memory, *values in found}
    if any(cycles == 0 for _, cycles, _, _ in counts.values()):
        raise RuntimeError(f"run {test} counted no cycles, see {log}")
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cores", type=int, default=3)
    parser.add_argument("--build", default="build/measure/sched")
    parser.add_argument("--logs")
    parser.add_argument("--idle-test", default="idle")
    parser.add_argument("--load-test", default="workload")
    options = parser.parse_args()
    folder = options.logs or options.build
    try:
        if not options.logs:
            os.makedirs(folder, exist_ok=True)
            build(folder, options.cores)
            run(folder, options.idle_test)
            run(folder, options.load_test)
        idle = count(folder, options.idle_test)
        load = count(folder, options.load_test)
        if any(window == 0 for _, _, _, window in load.values()):
            raise RuntimeError(f"run {options.load_test} drove no traffic, see {folder}/{options.load_test}.log")
    except (OSError, RuntimeError, subprocess.TimeoutExpired) as error:
        print(f"measure sched_enables: cannot run ({error})")
        return 2

    for memory, (enabled, cycles, _, _) in sorted(idle.items()):
        print(f"  {options.idle_test:9s} memory {memory}: {enabled:6d} of {cycles} cycles")
    for memory, (_, _, enabled, window) in sorted(load.items()):
        print(f"  {options.load_test:9s} memory {memory}: {enabled:6d} of {window} cycles with traffic ({100.0 * enabled / window:.3f}%)")

    # idle is held to the whole run, the load to the cycles with traffic
    idle_enabled = sum(enabled for enabled, _, _, _ in idle.values())
    load_pct = max(100.0 * enabled / window for _, _, enabled, window in load.values())
    verdict = "pass" if idle_enabled == 0 and load_pct <= LOAD_LIMIT_PCT else "miss"
    print(f"measure sched_enables: {idle_enabled} enabled cycles idle, at most {load_pct:.3f}% at full load "
          f"(target none idle, at most {LOAD_LIMIT_PCT:.0f}% at full load): {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
