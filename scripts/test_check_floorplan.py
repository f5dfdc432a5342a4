#!/usr/bin/env python3
"""The floorplan check must fail on a placed DEF with one pin moved to the east edge, on one with
more spare cells than the utilization band leaves room for, and, with --pin-order, on one with a pin
moved out of its interface's range."""

import re
import subprocess
import sys

MOVED_PIN = "tx_in_tvalid"
# 2,000 XOR2x2 of 0.16 um2 each are 0.6% of the core, more than the whole band
EXTRA_SPARES = 2000
# Moved 1 um west, out of the transmit input's range
RANGE_PIN = "tx_in_tvalid"
RANGE_SHIFT = -1000


def main():
    arguments = sys.argv[1:]
    placed = arguments[arguments.index("--placed") + 1]
    bad = placed.replace(".def", "_pin_east.def")

    text = open(placed).read()
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    east = int(die.group(3))
    pin = re.compile(r"(- " + re.escape(MOVED_PIN) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )\w+", re.S)
    moved, count = pin.subn(lambda match: f"{match.group(1)}{east} {int(die.group(4)) // 2}{match.group(4)}W", text)
    if count != 1:
        print(f"test_check_floorplan: pin {MOVED_PIN} not found in {placed}")
        return 1
    open(bad, "w").write(moved)

    arguments[arguments.index("--placed") + 1] = bad
    result = subprocess.run([sys.executable, "scripts/check_floorplan.py"] + arguments, capture_output=True, text=True)
    expected = f"pin {MOVED_PIN} lies on the east edge"
    if result.returncode == 0 or expected not in result.stdout:
        print(result.stdout)
        print(f"test_check_floorplan: the check did not refuse {MOVED_PIN} on the east edge")
        return 1
    print(f"test_check_floorplan: refused as expected: {expected}")

    crowded = placed.replace(".def", "_spares.def")
    lines = [f"    - spare_x99_y9_xor2_{index} XOR2x2_ASAP7_75t_R + PLACED ( 0 0 ) N ;\n" for index in range(EXTRA_SPARES)]
    open(crowded, "w").write(text.replace("END COMPONENTS", "".join(lines) + "END COMPONENTS", 1))
    arguments[arguments.index("--placed") + 1] = crowded
    result = subprocess.run([sys.executable, "scripts/check_floorplan.py"] + arguments, capture_output=True, text=True)
    expected = "spare cells take"
    if result.returncode == 0 or expected not in result.stdout:
        print(result.stdout)
        print(f"test_check_floorplan: the check did not refuse {EXTRA_SPARES} more spare cells")
        return 1
    print(f"test_check_floorplan: refused as expected: {next(line for line in result.stdout.splitlines() if expected in line)}")

    if "--pin-order" not in arguments:
        return 0
    pin = re.compile(r"(- " + re.escape(RANGE_PIN) + r" \+ NET .*?\+ (?:PLACED|FIXED) \( )(-?\d+)( -?\d+ \) )", re.S)
    shifted, count = pin.subn(lambda match: f"{match.group(1)}{int(match.group(2)) + RANGE_SHIFT}{match.group(3)}", text)
    if count != 1:
        print(f"test_check_floorplan: pin {RANGE_PIN} not found in {placed}")
        return 1
    outside = placed.replace(".def", "_pin_range.def")
    open(outside, "w").write(shifted)
    arguments[arguments.index("--placed") + 1] = outside
    result = subprocess.run([sys.executable, "scripts/check_floorplan.py"] + arguments, capture_output=True, text=True)
    expected = f"pin {RANGE_PIN} stands at x = "
    if result.returncode == 0 or expected not in result.stdout or "range of the specification's pin table" not in result.stdout:
        print(result.stdout)
        print(f"test_check_floorplan: the check did not refuse {RANGE_PIN} moved {RANGE_SHIFT / 1000:+.1f} um")
        return 1
    print(f"test_check_floorplan: refused as expected: {next(line for line in result.stdout.splitlines() if expected in line)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
