#!/usr/bin/env python3
# ============================================================================
# clock_wire_fit.py  Estimated against routed clock arrivals of the lane
# ============================================================================

# Reads clock_wire_fit.tcl's routed file and one or more estimate files, and
# prints for each estimate the registers' mean offset, its rms, the spread
# between the extremes, the 1st and 99th percentiles, and the estimate's
# register window. The SRAM clock pins are left out of the fit.
#
#   clock_wire_fit.py routed.txt est_A.txt est_B.txt

import statistics
import sys


def load(path):
    arrivals = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 7:
                sys.exit(f"{path} line {number}: {len(fields)} fields, expected 7")
            arrivals[fields[0]] = (float(fields[1]), fields[4])
    if not arrivals:
        sys.exit(f"{path}: no sinks")
    return arrivals


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: clock_wire_fit.py ROUTED EST [EST ...]")
    routed = load(sys.argv[1])
    registers = [pin for pin in routed if "RM_IHPSG13" not in pin and not pin.endswith(("A_CLK", "B_CLK"))]
    for path in sys.argv[2:]:
        estimate = load(path)
        missing = [pin for pin in registers if pin not in estimate]
        if missing:
            sys.exit(f"{path}: {len(missing)} registers missing, first {missing[0]}")
        offsets = [routed[pin][0] - estimate[pin][0] for pin in registers]
        mean = statistics.mean(offsets)
        window = [estimate[pin][0] for pin in registers]
        print(f"{path:32s} {len(registers)} registers, offset mean {mean:+.3f} ns, rms {statistics.pstdev(offsets):.3f} ns, "
              f"spread {max(offsets) - min(offsets):.3f} ns, 1% {percentile(offsets, 0.01) - mean:+.3f} "
              f"99% {percentile(offsets, 0.99) - mean:+.3f} ns, estimated window {max(window) - min(window):.3f} ns")


if __name__ == "__main__":
    main()
