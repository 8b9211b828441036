#!/usr/bin/env python3
# ============================================================================
# mode_sdc.py  SDC files of one mode, as a sign-off configuration lists them
# ============================================================================
"""Print the SDC files of one mode of a sign-off configuration, one a line,
in the order in which sign-off reads them.

Usage: mode_sdc.py CONFIG MODE

The hand-off writes each mode's constraints from this list, so that they are
the constraint set that sign-off timed. The script fails when the mode is
missing or listed twice, when it lists no SDC file or a file that is not
there, and when the mode sets a variable other than SIGNOFF_MODE (the
hand-off session sets only that one, to the mode's name).

Failure seen once on a bad input: with the lane's func mode renamed to
"funk" in a copy of its configuration, it printed "FAIL mode_sdc: mode func
is listed 0 times in ...".
"""

import pathlib
import sys
import tomllib


def fail(message):
    print(f"FAIL mode_sdc: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 3:
        fail("arguments are CONFIG MODE")
    config, mode = pathlib.Path(sys.argv[1]), sys.argv[2]
    try:
        data = tomllib.loads(config.read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {config}: {error}")
    entries = [entry for entry in data.get("mode", []) if entry.get("name") == mode]
    if len(entries) != 1:
        fail(f"mode {mode} is listed {len(entries)} times in {config}")
    entry = entries[0]
    variables = entry.get("vars", {})
    if variables != {"SIGNOFF_MODE": mode}:
        fail(f"mode {mode} sets {variables}, and the hand-off sets only SIGNOFF_MODE = {mode}")
    files = entry.get("sdc", [])
    if isinstance(files, str):
        files = [files]
    if not files:
        fail(f"mode {mode} lists no SDC file in {config}")
    # Paths count from the project's root, which holds signoff/
    root = config.resolve().parent.parent
    for name in files:
        if not (root / name).is_file():
            fail(f"mode {mode} lists {name}, which is not in {root}")
        print(root / name)


if __name__ == "__main__":
    main()
