#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# strip_scan.py : netlist copy without its scan outputs
# ----------------------------------------------------------------------------
"""Copy a netlist with the scan_out port turned into an inner wire, so that
it can be compared with a reference whose tied scan outputs are removed.
Of a hierarchical netlist, only the module whose header holds scan_out is
changed."""

import re
import sys


def main():
    source, target = sys.argv[1], sys.argv[2]
    text = open(source).read()
    headers = [header for header in re.finditer(r"module\s+\S+\s*\((.*?)\);", text, re.S)
               if "scan_out" in [port.strip() for port in header.group(1).split(",")]]
    if len(headers) != 1:
        print("strip_scan: %d modules with a scan_out port" % len(headers))
        return 1
    header = headers[0]
    ports = [port.strip() for port in header.group(1).split(",")]
    kept = ", ".join(port for port in ports if port != "scan_out")
    body_end = text.find("endmodule", header.end())
    body = text[header.end():body_end]
    body, count = re.subn(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", body, flags=re.M)
    if count != 1:
        print("strip_scan: no scan_out port found")
        return 1
    text = text[:header.start(1)] + kept + text[header.end(1):header.end()] + body + text[body_end:]
    open(target, "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
