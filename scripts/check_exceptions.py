#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_exceptions.py : exception endpoints against their comments
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

# Endpoint groups, as flow/exception_cover.tcl names them, that each
# exception's comment allows. The key is the exception's file and line, so an
# exception that moves or is added fails here until its entry is written.
RESET_PINS = [
    "u_reset_ctrl.u_*_sync.stage[*]/RESETN",
    "u_reset_ctrl.*/D",
    "blocked:*",
]
APB_TO_DFE = [
    "u_apb_bridge.u_request_sync.stage1/D",
    "u_apb_bridge.reg_access/D",
    "u_apb_bridge.ack_rdata[*]/D",
    "u_apb_bridge.ack_error/D",
    "u_regfile.*/D",
    "u_coef_store.*/D",
    "u_broadcast.*/D",
    "u_sequencer.*/D",
]
# In shift mode the reset's test bypass is open.
RESET_PINS_SHIFT = RESET_PINS + [
    "u_coef_store.*/D",
    "u_coef_store.*/ENA",
    "u_regfile.*/D",
    "u_apb_bridge.*/D",
    "u_sequencer.*/D",
    "u_broadcast.*/D",
    "u_slice*/dfe_rst_n",
    "u_cal/dfe_rst_n",
]
DFE_TO_APB = [
    "u_apb_bridge.u_ack_sync.stage1/D",
    "u_apb_bridge.read_data[*]/D",
    "u_apb_bridge.error/D",
]
ALLOWED = {
    "constraints/gde_top.sdc:116": RESET_PINS,
    "constraints/gde_top.sdc:118": RESET_PINS,
    "constraints/gde_top.sdc:116@shift": RESET_PINS_SHIFT,
    "constraints/gde_top.sdc:118@shift": RESET_PINS_SHIFT,
    "constraints/gde_top.sdc:129": APB_TO_DFE,
    "constraints/gde_top.sdc:131": APB_TO_DFE,
    "constraints/gde_top.sdc:137": DFE_TO_APB,
    "constraints/gde_top.sdc:139": DFE_TO_APB,
}


def compile_pattern(pattern):
    """Only * is a wildcard, since endpoint names hold brackets."""
    return re.compile("^" + ".*".join(re.escape(part) for part in pattern.split("*")) + "$")


def main():
    parser = argparse.ArgumentParser(description="Checks exception endpoints against the groups that their comments name.")
    parser.add_argument("covers", nargs="+", type=Path, help="cover_LEVEL_MODE.tsv files")
    parser.add_argument("--pattern", action="append", default=[], metavar="FILE:LINE=GLOB[,GLOB]",
                        help="replace the allowed groups of one exception")
    args = parser.parse_args()

    allowed = dict(ALLOWED)
    for item in args.pattern:
        location, _, globs = item.partition("=")
        allowed[location] = globs.split(",")

    outside = defaultdict(Counter)
    counts = Counter()
    failures = []
    for cover in args.covers:
        if not cover.is_file() or cover.stat().st_size == 0:
            failures.append(f"{cover}: missing or empty")
            continue
        for number, line in enumerate(cover.read_text().splitlines(), 1):
            fields = line.split("\t")
            if len(fields) != 6:
                failures.append(f"{cover}:{number}: {len(fields)} fields, 6 expected")
                continue
            level, mode, location, command, group, endpoint = fields
            if command == "none":
                continue
            key = (level, mode, location, command)
            counts[key] += 1
            globs = allowed.get(f"{location}@{mode}", allowed.get(location))
            if globs is None:
                outside[key][f"(no pattern for {location})"] += 1
                continue
            if not any(compile_pattern(glob).match(group) for glob in globs):
                outside[key][group] += 1

    for key in sorted(counts):
        level, mode, location, command = key
        bad = sum(outside[key].values())
        verdict = "FAIL" if bad else "pass"
        print(f"{verdict}  {level:<9} {mode:<5} {location:<28} {command:<14} {counts[key]:6d} endpoints, {bad} outside")
        for group, count in outside[key].most_common():
            print(f"        {count:6d}  {group}")
    for failure in failures:
        print(f"FAIL  {failure}")

    if failures or any(outside.values()):
        print("exception endpoints: FAIL")
        return 1
    print("exception endpoints: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
