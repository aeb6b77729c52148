#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_scan.py : netlist copy without its scan outputs
# ----------------------------------------------------------------------------
"""Copy a flat netlist with the scan_out port turned into an inner wire, so
that it can be compared with a reference whose tied scan outputs are removed."""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port != "scan_out")
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, flags=re.M)
    if count != 1:
        print("strip_scan: no scan_out port found")
        return 1
    open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
