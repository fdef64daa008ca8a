#!/usr/bin/env python3
# share of flops behind clock gates, from the project's own gated_flops.tcl
#   python3 scripts/measure/gated_flops.py DATABASE [--log FILE]
# --log judges the kept output of an earlier run of gated_flops.tcl on DATABASE.
import argparse
import os
import re
import subprocess
import sys

LIMIT_PCT = 85.0


def count(database):
    command = ["openroad", "-exit", "-no_splash", "-threads", "1", "scripts/gated_flops.tcl"]
    environment = dict(os.environ, DB=database, MIN_PCT=str(LIMIT_PCT))
    result = subprocess.run(command, env=environment, capture_output=True, text=True, timeout=1800)
    return result.stdout, result.returncode


def judge(output, code, database):
    # a failure other than a low share means the count itself is not to be trusted
    share = re.search(r"^gated flops: (\d+) of (\d+) \(([\d.]+)%\)$", output, re.M)
    passed = re.search(r"^GATED FLOPS PASSED$", output, re.M)
    low = re.search(r"^GATED FLOPS FAILED: [\d.]+% is below", output, re.M)
    if not share or not (passed or low) or (passed and code not in (0, None)):
        print(f"measure gated_flops: cannot run (no result from scripts/gated_flops.tcl on {database})")
        return 2
    verdict = "pass" if passed else "miss"
    print(f"measure gated_flops: {share[3]}% of {share[2]} flops in {database} (target at least {LIMIT_PCT:.0f}%): {verdict}")
    return 0 if passed else 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("database")
    parser.add_argument("--log")
    options = parser.parse_args()
    try:
        if options.log:
            with open(options.log) as handle:
                output, code = handle.read(), None
        else:
            output, code = count(options.database)
    except (OSError, UnicodeDecodeError, subprocess.TimeoutExpired) as error:
        print(f"measure gated_flops: cannot run ({error})")
        return 2
    print(output, end="")
    return judge(output, code, options.database)


if __name__ == "__main__":
    sys.exit(main())
