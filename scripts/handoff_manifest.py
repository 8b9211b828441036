#!/usr/bin/env python3
# ============================================================================
# handoff_manifest.py  Manifest of the hand-off views
# ============================================================================

# Each view's source is compared with the digest that the sign-off report
# of its level recorded for it, so a database rebuilt after sign-off cannot
# be handed off under the old verdict.
#
# Failure seen once on a bad input: with one byte appended to the flow's
# slow Liberty of the partition, it printed "FAIL hand-off manifest:
# vvp_lane/vvp_lane_slow.lib: its source
# build/flow/vvp_lane/abstract/vvp_lane_slow.lib is not the file that
# sign-off judged".

import csv
import datetime
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

TOP_RESULTS = "build/flow/vvp/results/ihp-sg13g2/vvp/base"
LANE_RESULTS = "build/flow/vvp_lane/results/ihp-sg13g2/vvp_lane/base"
CORNERS = ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C")
CHECKS = ("handoff-budgets", "handoff-readback-slow", "handoff-readback-typ",
          "handoff-readback-fast", "handoff-gds")


def views():
    """(file, view, made by, source, level whose sign-off judged the source)"""
    rows = [
        ("vvp/vvp.gds", "top GDS, partitions, SRAMs and PLL stand-in merged", "scripts/handoff_gds.py",
         f"{TOP_RESULTS}/6_final.gds", "vvp"),
        ("vvp/empty_cells.txt", "cells of the top GDS left without layout", "scripts/handoff_gds.py",
         f"{TOP_RESULTS}/6_final.gds", "vvp"),
        ("vvp/vvp.v", "top netlist", "scripts/handoff_netlist.tcl", f"{TOP_RESULTS}/6_final.odb", "vvp"),
        ("vvp/vvp.pg.v", "top netlist with supply pins", "scripts/handoff_netlist.tcl",
         f"{TOP_RESULTS}/6_final.odb", "vvp"),
        ("vvp/vvp_func.sdc", "top SDC, func mode", "flow/write_sdc.tcl", "constraints/vvp.sdc", "vvp"),
        ("vvp/vvp_shift.sdc", "top SDC, shift mode", "flow/write_sdc.tcl", "constraints/vvp.sdc", "vvp"),
        ("vvp_lane/vvp_lane.gds", "partition GDS", "copy", f"{LANE_RESULTS}/6_final.gds", "vvp_lane"),
        ("vvp_lane/vvp_lane.lef", "partition LEF abstract", "flow/abstract.tcl",
         f"{LANE_RESULTS}/vvp_lane.lef", "vvp"),
        ("vvp_lane/vvp_lane.v", "partition netlist", "scripts/handoff_netlist.tcl",
         f"{LANE_RESULTS}/6_final.odb", "vvp_lane"),
        ("vvp_lane/vvp_lane.pg.v", "partition netlist with supply pins", "scripts/handoff_netlist.tcl",
         f"{LANE_RESULTS}/6_final.odb", "vvp_lane"),
        ("vvp_lane/vvp_lane_func.sdc", "partition SDC, func mode", "flow/write_sdc.tcl",
         "constraints/vvp_lane.sdc", "vvp_lane"),
        ("vvp_lane/vvp_lane_shift.sdc", "partition SDC, shift mode", "flow/write_sdc.tcl",
         "constraints/vvp_lane.sdc", "vvp_lane"),
        ("vvp_lane/vvp_lane_budget.sdc", "partition port budgets from the top", "scripts/handoff_budgets.tcl",
         "vvp_lane/vvp_lane_func.sdc", ""),
        ("vvp_lane/vvp_lane_budget.txt", "partition budgets beside their flat figures",
         "scripts/handoff_budgets.tcl", "vvp_lane/vvp_lane_func.sdc", ""),
        ("vvp_pll/vvp_pll.lef", "PLL LEF", "copy", "views/pll/vvp_pll.lef", "vvp"),
        ("vvp_pll/vvp_pll_model.sv", "PLL behavioural model", "copy", "tb/models/vvp_pll_model.sv", "vvp"),
        ("vvp_pll/vvp_pll.gds", "PLL layout stand-in (outline and pins)", "scripts/handoff_pll.py",
         "views/pll/vvp_pll.lef", "vvp"),
        ("vvp_pll/vvp_pll.cdl", "PLL netlist stand-in (pins only)", "scripts/handoff_pll.py",
         "views/pll/vvp_pll.lef", "vvp"),
    ]
    for corner in ("slow", "typ", "fast"):
        rows.append((f"vvp_lane/vvp_lane_{corner}.lib", f"partition Liberty, {corner}", "flow/abstract.tcl",
                     f"build/flow/vvp_lane/abstract/vvp_lane_{corner}.lib", "vvp"))
        rows.append((f"vvp_pll/vvp_pll_{corner}.lib", f"PLL Liberty, {corner}", "copy",
                     f"views/pll/vvp_pll_{corner}.lib", "vvp"))
    for level in ("vvp", "vvp_lane"):
        for corner in CORNERS:
            rows.append((f"{level}/{level}_{corner}.spef", f"{level} SPEF, {corner}", "sign-off extraction",
                         f"build/signoff/{level}/parasitics/{corner}.spef", ""))
    return rows


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as source:
        for block in iter(lambda: source.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def commit(root):
    head = subprocess.run(["git", "-C", str(root), "rev-parse", "HEAD"], capture_output=True, text=True)
    if head.returncode != 0:
        raise RuntimeError(f"git rev-parse failed: {head.stderr.strip()}")
    status = subprocess.run(["git", "-C", str(root), "status", "--porcelain", "--untracked-files=no"],
                            capture_output=True, text=True)
    if status.returncode != 0:
        raise RuntimeError(f"git status failed: {status.stderr.strip()}")
    return head.stdout.strip() + ("-dirty" if status.stdout.strip() else "")


def main():
    if len(sys.argv) != 4:
        print("FAIL hand-off manifest: arguments are ROOT HANDOFF_DIR RUN")
        return 1
    root, handoff, run = Path(sys.argv[1]), Path(sys.argv[2]), sys.argv[3]
    problems = []

    reports = {}
    for level in ("vvp", "vvp_lane"):
        path = root / "build/signoff" / level / "report.json"
        try:
            reports[level] = json.loads(path.read_text())
            reports[level]["path"] = path
        except (OSError, ValueError) as problem:
            print(f"FAIL hand-off manifest: sign-off report of {level}: {problem}")
            return 1

    rows = []
    known = set()
    for name, view, maker, source, level in views():
        known.add(name)
        path = handoff / name
        if not path.is_file() or path.stat().st_size == 0:
            problems.append(f"{name}: missing or empty")
            continue
        source_path = root / source if not source.startswith("vvp_lane/") else handoff / source
        judged = "not a sign-off input"
        if level:
            inputs = reports[level]["inputs"]
            if source not in inputs:
                judged = f"not a sign-off input of {level}"
            elif not source_path.is_file() or digest(source_path) != inputs[source]:
                problems.append(f"{name}: its source {source} is not the file that sign-off judged")
                judged = "differs"
            else:
                judged = f"judged by sign-off of {level}"
        elif source.startswith("build/signoff/"):
            judged = f"written by sign-off of {source.split('/')[2]}"
        rows.append((name, view, digest(path), maker, source, judged))

    for path in sorted(handoff.rglob("*")):
        name = str(path.relative_to(handoff))
        if path.is_file() and name not in known and name != "MANIFEST" and not name.endswith(".log"):
            problems.append(f"{name}: no known source")

    checks = []
    for check in CHECKS:
        log = root / "build/checks" / f"{check}.log"
        verdicts = [line for line in log.read_text().splitlines()
                    if re.match(r"^(PASS|FAIL) ", line)] if log.is_file() else []
        if not verdicts:
            problems.append(f"read-back {check}: no verdict in {log}")
            continue
        checks.append((check, verdicts[-1]))
        if not verdicts[-1].startswith("PASS"):
            problems.append(f"read-back {check}: {verdicts[-1]}")

    try:
        head = commit(root)
    except RuntimeError as problem:
        problems.append(str(problem))
        head = "unknown"

    with open(handoff / "MANIFEST", "w") as manifest:
        manifest.write("# MANIFEST  Hand-off views of the VVP, written by scripts/handoff_manifest.py\n\n")
        manifest.write(f"commit    {head}\n")
        manifest.write(f"run       {run}\n")
        manifest.write(f"written   {datetime.datetime.now(datetime.timezone.utc):%Y-%m-%d %H:%M UTC}\n")
        for level, report in reports.items():
            stamp = datetime.datetime.fromtimestamp(report["path"].stat().st_mtime, datetime.timezone.utc)
            manifest.write(f"sign-off  {level:9s} {report['verdict']:5s} "
                           f"build/signoff/{level}/report.json, {stamp:%Y-%m-%d %H:%M UTC}\n")
        manifest.write("\n")
        table = csv.writer(manifest, lineterminator="\n")
        table.writerow(("file", "view", "sha256", "made by", "source", "source status"))
        table.writerows(rows)
        manifest.write("\n")
        table.writerow(("check", "verdict"))
        table.writerows(checks)

    if problems:
        for problem in problems:
            print(f"  {problem}")
        print(f"FAIL hand-off manifest: {problems[0]}")
        return 1
    print(f"PASS hand-off manifest: {len(rows)} views of commit {head}, run {run}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
