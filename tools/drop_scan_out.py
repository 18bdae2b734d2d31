"""Copy of a netlist with the scan_out port turned into an internal wire.

The equivalence check compares functional mode only, and the RTL drives
scan_out with zeros, so the port comes off both sides of the comparison.
"""
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
header_end = text.index(");")
opening = text.index("(")
ports = [port.strip() for port in text[opening + 1:header_end].split(",")]
if "scan_out" not in ports:
    sys.exit("no scan_out in the port list of " + source)
header = text[:opening + 1] + ",\n    ".join(port for port in ports if port != "scan_out")
body = text[header_end:]
if "output [7:0] scan_out;" not in body:
    sys.exit("no scan_out port in " + source)
body = body.replace("output [7:0] scan_out;", "wire [7:0] scan_out;", 1)
open(target, "w").write(header + body)
